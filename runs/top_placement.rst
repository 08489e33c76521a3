..
   ============================================================================
   top_placement.rst  Top placement with 28 chains
   ============================================================================

==============================
Top Placement with 28 Chains
==============================

1. Run
======

The top was synthesized and placed at commit ``4aedb7b`` (28 top chains,
``hresetn`` registered on HCLK before the core's configuration reset) with
``make top-synth FLOW_THREADS=4`` and ``make top-placed FLOW_THREADS=8``.
It read the views of lane run 9, written from the lane's ``3_place``. The
whole placement took 29 min, of which global placement took 23 min. The
following table gives the stage reports at the slow corner with ideal
clocks.

.. table:: Top stages

   ==================== ========== ============ ============ ======== =======
   Stage                WNS (ps)   TNS (ps)     Area (um2)   Cells    SLVT
   ==================== ========== ============ ============ ======== =======
   synthesis            --         --           30,610.5     65,155   7.6%
   3_1_global_place     -532.64    -13,741.29   120,356      70,298   4.2%
   3_3_repair           -457.56    -12,525.50   120,399      70,456   4.3%
   3_place              -457.96    -12,499.05   120,399      70,456   4.3%
   ==================== ========== ============ ============ ======== =======

Repair ended with ``[WARNING RSZ-0062] Unable to repair all setup
violations.`` Area counts the SRAMs and the lane abstracts.

2. Worst Paths
==============

The paths were read from ``build/strg_top/3_place.odb`` with placement
parasitics. The following table gives the worst path of each kind.

.. table:: Worst top paths at 3_place

   ==================================================== ========== ========== ============
   Path                                                 Arrival    Slack      Run 6 (GP)
   ==================================================== ========== ========== ============
   ``scan_in[84]`` to lane 7 ``scan_in[0]``             819.41 ps  -457.96 ps -515 ps
   lane 7 ``scan_out[11]`` to ``scan_out[95]``          764.21 ps  -94.21 ps  --
   lane 7 ``eb_valid`` to lane 7 ``eb_pop``             705.23 ps  -84.57 ps  -103 ps
   ``status_data_q[13]``                                949.10 ps  -3.39 ps   --
   ``lane0_sample`` to lane 0                           452.77 ps  -10.56 ps  -10.4 ps
   lane 7 ``eb_lane_cycle[1]`` to ``gen_port[7]``       940.14 ps  +5.78 ps   --
   ``hresetn_q`` to ``u_cfg_reset.stage_q[0]``          96.20 ps   +720.34 ps -1,245 ps
   ``hrdata[7]``                                        1,606 ps   +363.91 ps +422 ps
   ==================================================== ========== ========== ============

The reset path of run 6 is gone. ``hresetn_q`` sits 2 um from the
synchroniser, and the 800 ps HCLK to CORE_CLK bound now covers it as a
recovery check.

Every lane's first chain misses in the functional mode, and the miss grows
with the distance from the west edge (``-72.15 ps`` on lane 0,
``-457.96 ps`` on lane 7). Chain 0 of a lane starts with its 128
falling-edge flops, so the lane model gives ``scan_in[0]`` a setup of
108.6 ps before the falling edge, and the 300 ps input delay leaves
61 ps for the wire from the west pin. The core-clock chain outputs of the
east lanes miss for the same distance. Repair cannot recover either, so the
scan pins of each lane's chains must move next to the lane. That is a
change of the pin plan, and it was not made in this run.

3. Crossing the Top
===================

The pop path of lane 7 crosses the top twice in one core cycle.
``eb_valid`` leaves lane 7 at (741.3, 131.9) um, 188.2 ps after the clock.
Three buffers carry it 360 um west to the pop logic in the band (two
``AND2x2`` cells near x = 380 um), and three more carry ``eb_pop`` back to
the lane pin at (736.9, 131.9) um. The 720 um of wire, six buffers and two
gates take 517 ps of the path, so a register stage beside the lane is needed,
either on ``eb_valid`` or on ``eb_pop``, with the pop decided one cycle
ahead.

The lane to band data path of the same lane has 5.78 ps to spare. It starts
at ``eb_lane_cycle[1]`` on lane 7 at (735.5, 131.9) um and ends at
``gen_port[7].u_port.port_offset[12]`` at (384.0, 142.2) um, about 362 um
away. Two buffers take 209.5 ps before the 15 cells of the offset logic.
The port of lane 7 is placed next to the deskew logic in the middle of the
band rather than above its lane, so an input register in the port, placed
near the lane, would remove the wire from this cycle.

4. Checks
=========

The following table gives the checks on this run.

.. table:: Top checks

   ======================================================= ======== ================================================
   Command                                                 Result   Line
   ======================================================= ======== ================================================
   ``make floorplan-check-top``                            pass     ``FLOORPLAN CHECK PASS``
   ``make slvt-share`` (top)                               pass     ``3_place.odb 70456 3052 4.3%``
   ======================================================= ======== ================================================

The floorplan check first failed on this database with
``FAIL  8752 of 15243 scan flops on chains``, because it still traced the
16 top chains of the old plan. It now traces chains 96 to 123, and all 28
reach their scan outputs with 530 to 547 flops each.

5. Not Checked
==============

Hold, skew, insertion delay, routing overflow and DRC were not measured,
because no clock tree was built. The figures rest on the lane's abstract
and slow timing model with ideal clocks, and on the typical SRAM model with
a doubled derate, so they are estimates.
