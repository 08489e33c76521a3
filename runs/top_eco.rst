..
   ============================================================================
   top_eco.rst  Top checks on run 29 and the ECO stage
   ============================================================================

==========================================
Top Routed Checks and ECO Repair
==========================================

1. Project Checks on Run 29
===========================

The project's own checks ran on the final netlist and extracted SPEF of run
29 (commit ``c1fcde2``) with ``make -f flow/checks.mk``, the lane's final
views of commit ``3d2df0c`` beside them.

.. table:: Project checks on the routed top of run 29

   ==================== ======== ==============================================================
   Target               Result   Line
   ==================== ======== ==============================================================
   ``scan-sim-top``     pass     ``PASS  124 chains shifted, longest delay 547 cycles``
   ``four-state-top``   pass     ``PASS  top control outputs known for 400 core cycles after reset``
   ``flat-timing``      fail     ``FAIL  11 clock group checks with negative slack at SS``
   ==================== ======== ==============================================================

Flat timing reads both netlists and each lane's SPEF by ``read_spef -path``.
It gave the following worst slacks by capturing clock.

.. table:: Flat timing of run 29, extracted (ps)

   ============ =========== =========== =========== ===========
   Group        Setup SS    Hold SS     Setup FF    Hold FF
   ============ =========== =========== =========== ===========
   CORE_CLK     -74.9       -81.3       +225.6      -107.2
   HCLK         +31.3       -42.3       +834.3      -53.9
   LANE_CLK0-7  -108.0 to   +31.4       -128.3 to   +11.6
                -282.2                  +2.8
   ============ =========== =========== =========== ===========

The ``CORE_CLK`` misses are the ones that sign-off reports through the lane
views. Every ``LANE_CLK`` setup miss starts at a ``scan_in`` port and ends
on a lane register's scan input, through the lane's own hold buffers on its
scan inputs (up to 14 ``BUFx2`` in a row) and the 210 um of top wire from
the port buffer under the lane to the lane's north edge:

::

   300.0  531.2 v input external delay
    25.2  558.9 v port_buffer_107727166/Y (BUFx6f_ASAP7_75t_L)
   350.8  909.7 v gen_lane[3].u_lane/hold6653/Y (BUFx2_ASAP7_75t_R)
   ...
          1387.1   data arrival time
          -237.7   slack (VIOLATED)

The lane's timing view hides these paths, so sign-off passes them at the
top. They are functional only with ``scan_en`` high, and shift mode times
them at 100 MHz, but the functional mode's budget on ``scan_in`` is not met
flat.

2. Wires Lost to Extraction
===========================

The routing group of run 29's sign-off had not ended after 90 minutes. Its
tile reports held 6,423 ``Min Area`` markers (5,428 on M2) and 206
``Corner Spacing`` markers in one tile alone, on wires of 18 by 28 nm. The
ECO stage of run 29 ran ``extract_parasitics`` and then saved its database,
and the extraction drops the router's patches. The wire encodings show it:

.. table:: Wire entries of run 29's databases

   ================== ============ ==========================================
   Database           Entries      One clock leaf net
   ================== ============ ==========================================
   ``5_2_route.odb``  4,528,894    254
   ``5_3_eco.odb``    845,463      42
   ``final.odb``      845,463      42
   ================== ============ ==========================================

The new ECO stage extracts, repairs and then takes every wire up, and the
next stage routes the whole top again and saves without extraction. The
final stage already writes its database before it extracts.
