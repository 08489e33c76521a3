..
   ============================================================================
   top_route_repaired.rst  Top run 46 from global route on
   ============================================================================

==========================
Top Route on Repaired RTL
==========================

1. Changes
==========

Run 46 placed the top on lane run 44's final views (top RTL of commit
``1dbd88d``) and was stopped in its global-route stage (Top Trial on
Functional Reset Models, section 4). It goes on here from its saved
``4_1_shift_hold.odb``, with two changes to the flow.

- The global-route stage bounds its setup repair at 2,500 iterations
  (commit ``c7c9a7c``). Runs 41 and 46 had reached about -78 ps by the
  1,400th iteration, the worst endpoint then a lane scan output, and run
  46's repair had not ended 15 minutes later.
- Both ECO stages balance ``CORE_CLK`` on the routed clock nets before
  repair (commit ``dbf84fd``). Run 41's route read 186.1 ps of flat skew
  on a tree that its stage had estimated at 92.9 ps.

2. Global Route
===============

The stage ran at eight threads in 33.7 minutes and ended with no overflow
(14.13% of the routing resource used, 1,704,915 um of wire). Its setup
repair stopped at the bound with -78.32 ps on its own estimate, the worst
endpoint ``scan_out[62]``, and 20 of 620 endpoints still failing. The
report after the incremental route reads as follows.

.. table:: Run 46 global route, SS setup and FF hold on global-route parasitics (ps)

   ========================== ========== ============ ==========
   Step                       Setup WNS  Setup TNS    Hold WNS
   ========================== ========== ============ ==========
   Routed, before repair      -189.40    -32,121.14   -108.76
   After repair               -99.43     -10,473.94   -108.76
   ========================== ========== ============ ==========

Hold is left to the ECO stage, as before. Lane scan inputs and the port
buffers ahead of them stay over the 320 ps slew limit (up to 687.9 ps at
``gen_lane[3].u_lane/scan_in[4]``), since their nets are kept from repair
at this stage; the ECO stage's slew repeaters take them. The cell area is
123,270 um2 (47%).

3. Clock Balance Trial
======================

The balance step was first run on the tree stage's output
(``4_1_shift_hold.odb``) with placement estimates and clock wires on M5,
and measured with ``make -f flow/checks.mk clock-arrivals
CHECK_PARASITICS=estimated``. Each sink is taken at SS from the slow
scene's early and late arrival, since with both corners loaded a pin's
own minimum comes from the fast corner. A first version that read the late
arrival alone balanced to 65.9 ps by its own measure, while the arrival
report still read 86.8 ps; the early arrivals at SS lie up to 22 ps below
the late ones at the same pin.

.. table:: CORE_CLK on run 46's tree, placement estimates (ps)

   =========================== ================ =============== ======= ============= ============
   Sinks                       Earliest before  Earliest after  Latest  Spread before Spread after
   =========================== ================ =============== ======= ============= ============
   Top registers, rising edge  425.8            468.7           542.6   116.8         73.9
   Top registers, falling edge 456.5            504.5           578.4   121.9         73.8
   Port registers              460.5            495.4           528.9   68.3          33.5
   =========================== ================ =============== ======= ============= ============

The step put in 1,196 delay stages. The latest sink stays where it was, so
the insertion is unchanged. The flat skew of the arrival report fell from
121.9 ps to 73.9 ps. A version without the 15 um bound put each chunk of
eight pins on one stage wherever the pins lay, and a stage that drove the
eight lane ``core_clk`` pins across the die added about 100 ps to every
lane; the bound keeps each stage beside its pins.

4. Detailed Route
=================

The detailed route started with no overflow and -99.43 ps of setup on
global-route estimates. It went from 26,533 violations after its first
pass over the whole top (46 minutes) to 3,701, 1,964, 18 and 0, in 122.4
minutes at ten threads, with CI running beside it for 27 of them. It left
1,525,902 um of wire and 1,010,633 vias, at a peak of 26.7 GB.

5. ECO Stage
============

The route's extraction (``5_3_extract``) read 188.5 ps of flat ``CORE_CLK``
skew on the rising edge and 206.9 ps on the falling one, with an insertion
of 650.3 ps (``make -f flow/checks.mk clock-arrivals`` on the route and its
SPEF). The latest register, ``u_deskew.g_slot[4].block_q[113]``, hangs with
``block_q[114]`` on a leaf split buffer placed beside them at x = 214 um,
118 um from the slot's other leaf buffers, and is clocked 96 ps after its
slot's mean. The lanes follow at up to 583.4 ps (rising) on the model's
insertion, lanes 0 to 3 about 40 ps later than lanes 4 to 7 on their pins.

The first version of the balance, by leaf pins alone, was stopped in the
stage after it had put in 13,786 delay stages, since the late split lifted
nearly every register. The version by tree points (commit ``af64b64``)
took the skew to 86.2 ps on both edges in three rounds with 1,333 stages,
against 75 ps asked, and left the latest sink where it was.

.. table:: Run 46 ECO stage, SS setup and hold at both corners (ps)

   ====================================== ========== ============ ========= ========= ===========
   Step                                   Setup WNS  Setup TNS    Hold, SS  Hold, FF  Failing
   ====================================== ========== ============ ========= ========= ===========
   Routed and extracted                   -148.46    -21,090.43   -105.41   -111.01   561, 2,226
   Clock balance                          -148.46    -22,778.02   -39.71    -91.07    588, 3,014
   Electrical repair (150 buffers)        -124.30    -13,200.17   -39.71    -91.07    413, 3,020
   55 slew repeaters                      -92.85     -4,217.78    -39.71    -91.07    165, 3,018
   Setup repair by sizing                 -83.51     -2,905.37    -39.71    -91.07    122, 3,020
   Hold repair (4,774 buffers)            -83.51     -2,906.48    +10.01    +10.00    125, 0
   Extraction read again                  -84.61     -1,089.63    +10.01    -14.15    57, 40
   ====================================== ========== ============ ========= ========= ===========

Failing endpoints are given as setup, hold. The worst setup endpoints are
the enables of the deskew slot clock gates (``u_deskew.g_slot[3]`` -84.61
ps, ``g_slot[4]`` -67.80 ps, ``g_slot[0]`` -54.91 ps) and the lane ports'
offset registers (``gen_port[6].u_port.port_offset[14]`` -51.12 ps). The
slots' late leaves keep the balance's delay below their clock gates, so
the gates are clocked as before while the registers that drive their
enables were delayed. Hold repair took 4,774 buffers, where run 41's ECO
stage took 285, because the balance delayed the early capture registers.

The stage legalized 17,483 new cells with the 90,426 unchanged ones held
(14% more half-perimeter wire), then spent over 45 minutes at one thread in
the incremental global route that closes it, and was stopped there at 76
minutes to run it again with the change of section 6, so it saved no
database. The figures above come from its log.

6. Late Leaves
==============

The late end of the route's tree is a placement fault of the tree stage's
leaf splits, which a delay anywhere else can only follow. A leaf buffer
whose registers are clocked more than 15 ps after the 99.5th percentile of
the top's registers is now fed from the net of the first buffer below its
clock gate, so that it keeps its gate (commit ``d0ac99c``). In a session
on the route and its extraction, two passes moved four leaf buffers
(``clock_split_14`` and ``clock_split_13`` of slot 4, then
``clock_split_8`` of slot 3 and a leaf of slot 4), and the latest sink fell
from 606.5 ps to the lanes' 583.4 ps on the rising edge and from 650.3 ps
to 615.1 ps on the falling one. Lanes 0 to 3 are then the late end: their
``core_clk`` pins are clocked about 40 ps after those of lanes 4 to 7, and
with the lane model's insertion their registers reach 615.1 ps on the
falling edge, over the 600 ps insertion limit, which the balance cannot
lower. The ECO stage was started again with both changes.

7. ECO Stage Again
==================

Run again with the late leaves fed from higher up (one pass, two leaf
buffers of slot 4), the stage measured 201.4 ps on the rising edge from
382.0 ps (the moved registers, now early) to 583.4 ps, and its balance
took that to 86.2 ps on both edges in four rounds with 1,265 stages.

.. table:: Run 46 ECO stage, second start, SS setup and hold at both corners (ps)

   ====================================== ========== ============ ========= ========= ===========
   Step                                   Setup WNS  Setup TNS    Hold, SS  Hold, FF  Failing
   ====================================== ========== ============ ========= ========= ===========
   Routed and extracted                   -148.46    -21,090.43   -105.41   -111.01   561, 2,226
   Clock balance                          -148.46    -22,113.59   -36.84    -58.65    581, 2,957
   Electrical repair (150 buffers)        -124.30    -12,850.92   -36.84    -58.65    401, 2,961
   55 slew repeaters                      -80.14     -3,678.97    -36.84    -58.65    146, 2,959
   Setup repair by sizing                 -46.64     -180.99      -36.84    -58.65    7, 2,959
   Hold repair (2,394 buffers)            -46.61     -181.11      +10.18    +10.00    8, 0
   Extraction read again                  -49.71     -719.02      +10.18    -13.99    51, 22
   ====================================== ========== ============ ========= ========= ===========

Against the first start, setup is 34.9 ps better and the hold buffers are
half as many, since the balance lifted the bulk of the registers about
23 ps less. The worst setup endpoints left are ``status_data_q[8]``
(-49.71 ps), the deskew slot clock-gate enables (``g_slot[3]`` -47.73 ps,
``g_slot[0]`` -40.00 ps) and, against the 800 ps bound, the offset
registers of ``gen_port[7]`` (-31.47 ps).

The second start legalized 14,480 new cells (9% more half-perimeter wire)
and was stopped after 42 minutes in the same single-threaded incremental
global route, at the end of the session, so it too saved no database.
The stage adds about 10,600 cells more than its repairs and delay stages
report (14,480 against 3,864), on both starts; which cells they are has
not been traced, and they may be what slows that route.

Not run: the ECO route, the second repair and its route, GDS, views,
sign-off and the project's checks on this run.

