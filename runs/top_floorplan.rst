..
   ============================================================================
   top_floorplan.rst  Top L outline, macros and pins
   ============================================================================

==========================
Top Floorplan
==========================

1. Outline
==========

The top's die is the L polygon itself. ``initialize_floorplan`` accepts six
vertices and builds rows only inside the L::

    [INFO IFP-0005] Added 6 die polygon vertices to the list.
    [INFO IFP-0106] Initializing floorplan in polygon mode.

The lane row sets the width: eight lanes of 86.994 um with channels of
11.988 um (222 sites) and a 2.16 um ring give 793.26 um. The band above the
lanes is 63 um high, and the notch takes the northeast 35% of the width and
40% of the height. The following table gives the resulting plan for the
fourth lane snapshot.

.. table:: Top floorplan

   ================== ===================================== =====================
   Item               Value                                 First plan
   ================== ===================================== =====================
   Bounding box       793.26 x 355.86 um                    620 x 271 um
   Notch              x from 515.65 um, y from 213.57 um    x 403, y 163 um
   Lane row           y from 2.16 um, lane 0 at the west    same
   Band               63 um above the lanes, full width     y 100 to 163 um
   SRAM row           12 um above the band, 30 um from the  northwest, pins west
                      west edge, 12 um channels, R0
   ================== ===================================== =====================

2. Pins
=======

``place_pins`` stops on the polygon die with an internal range error::

    Error: floorplan.tcl, 158 vector::_M_range_check: __n (which is 15544) >= this->size() (which is 15544)

Every pin is therefore placed by ``place_pin``. Each ``lane<i>_*`` pin sits
straight below the matching pin of lane i, so samples, reset and clock are
short vertical wires on M5. The core clock and reset are on the notch's
west edge beside its inner corner and the trigger on its south edge. AHB
and test pins are spread evenly over the west edge.

3. Grid
=======

The first grid run failed its connection check on 286 tie cells, which
``repair_tie_fanout`` leaves unplaced at the core's corner, under lane 0::

    [ERROR PSM-0069] Check connectivity failed on VDD.

The grid stages of both levels now check only the grid's own shapes
(``-floorplanning``), and every stage connects cell supply pins before it
writes its database.

4. Not Checked
==============

IR drop, the top's M7 to M9 via spacing against the deck, and routing over
the band were not run. Figures at the top rest on the lane's abstract and a
slow timing model written at placement with ideal clocks, and are estimates.

5. Global Placement
===================

Timing-driven global placement of the top (``make top-place``) ended with
``wns max -1244.86`` and ``tns max -15198.81`` at the slow corner, with
ideal clocks and the lane's slow model. The following table gives the
worst path of each kind, read from ``build/strg_top/3_1_global_place.odb``.

.. table:: Worst top paths after global placement

   ========================================= ============ ========= ==========================================
   Path                                      Arrival      Slack     Cause
   ========================================= ============ ========= ==========================================
   ``hresetn`` to ``u_cfg_reset.stage_q``    2,062 ps     -1,245 ps The 2.0 ns AHB input delay counts against
                                                                    the 800 ps bound of the HCLK to CORE_CLK
                                                                    crossing
   ``scan_in[84]`` to lane 7 ``scan_in[0]``  871 ps       -515 ps   West scan pins, 800 um from lane 7, held
                                                                    to 300 ps in the functional mode
   core logic to lane 7 ``eb_pop``           731 ps       -103 ps   The lane's 500 ps budget for ``eb_pop``
                                                                    leaves the top too little for the far lane
   ``lane7_sample`` to lane 7                452.7 ps     -10.4 ps  Falling-edge capture with ideal clocks
   ========================================= ============ ========= ==========================================

HCLK paths met with 422 ps to spare (``hrdata[14]``). The first three rows
need a change of the plan or the constraints before repair can close them,
so repair, scan stitching and detailed placement of the top were not run.
