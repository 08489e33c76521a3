..
   ============================================================================
   rebuild_49_50.rst  Lane run 49 and top run 50, both from synthesis
   ============================================================================

============================
Lane Run 49 and Top Run 50
============================

1. Rebuild
==========

Both levels were built again from synthesis on a new machine with an empty
build folder, by the targets that ``make signoff`` runs: ``make
lane-final``, ``make lane-views LANE_VIEW_STAGE=final``, ``signoff run
signoff/strg_lane.toml`` and ``make top-final``. The lane ran at eight
threads and the top at twelve, with the lane's sign-off and checks beside
it. The flow is that of commit ``f13957b``, whose second repair stage
(``5_6_eco_fix``) keeps the hold delay cells out of its threshold swaps;
the RTL and every stage up to the top's ECO stage are those of runs 47
and 48 (lane RTL ``75821e8``, top RTL ``1dbd88d``).

2. Lane Run 49
==============

Run 49 repeats runs 44 and 47 exactly: 42,402 cells and 5,336.1 um2 at
synthesis, +4.37 ps setup and +11.24 ps hold after the tree, +3.89 ps and +12.00 ps
at global route, and +1.87 ps
setup at SS and +9.94 ps hold at FF on the extracted final database, with
6,121 um2 of cells. It took 69 minutes from synthesis to GDS, 28 of them
in the detailed route, and 2 for the three views, each written in a
session of its own.

``signoff run signoff/strg_lane.toml -j 2 --record --out
build/signoff/strg_lane`` on its final database reads ``SIGNOFF PASS
strg_lane: 27 passed`` (setup +1.875 ps, hold +8.184 ps, cell area
6,072.4 um2, 227,140 um of wire, 19.516 mW) in 35 minutes; the figures it
wrote to ``runs/signoff.csv`` equal those already there. The project's
checks on the same database pass with run 47's figures: ``make
scan-sim-lane`` (12 chains, all 5,593 scan flops, longest 471 cycles),
``make four-state-lane`` (control outputs known for 400 cycles after
reset), ``make gray-bus CHECK_GRAY_LEVEL=strg_lane`` (4 buses, at most
127.6 ps and a spread of 44.2 ps) and ``STRG_LEVELS=strg_lane make
slvt-share`` (12.8% at final).

3. Top Run 50 to Detailed Route
===============================

Run 50 repeats run 48 up to the detailed route: 66,692 cells and
30,772.3 um2 at synthesis, -268.18 ps setup at placement (-14,981.80 ps
TNS), -72.82 ps setup and -71.81 ps hold after the tree, -99.43 ps setup
and -108.76 ps hold at global route with no overflow, and 0 violations
after the detailed route with 1,525,902 um of wire and 1,010,633 vias. The stages took 83 minutes from floorplan to global route
and 51 for the detailed route, at twelve threads.

4. ECO Stage
============

The ECO stage (``5_4_eco``) repeats run 48's up to its hold repair: two of
the six lane trunk delay stages taken out, ``CORE_CLK`` balanced from
179.6 ps (rising) and 186.0 ps (falling) to the same figures, and setup
repair by sizing to -39.23 ps at SS. Its hold repair now takes the
library's RVT hold delay cell (``hold repair buffer: HB4xp67_ASAP7_75t_R``
in the log) in place of BUFx2.

.. table:: Run 50 ECO stage, SS setup and hold at both corners (ps)

   ====================================== ========== ============ ========= =========
   Step                                   Setup WNS  Setup TNS    Hold, SS  Hold, FF
   ====================================== ========== ============ ========= =========
   Routed and extracted                   -148.46    -21,090.43   -105.41   -111.01
   Clock balance                          -148.46    -22,355.50   -47.48    -64.92
   Electrical repair                      -124.30    -13,158.93   -47.48    -64.92
   55 slew repeaters                      -99.53     -4,242.08    -47.48    -64.92
   Setup repair by sizing                 -39.23     -205.58      -47.48    -64.92
   Hold repair (5,680 HB4xp67)            -39.23     -300.91      +10.03    +10.00
   Extraction read again                  -51.51     -1,137.38    +10.03    -11.90
   ====================================== ========== ============ ========= =========

The hold repair added 5,680 cells (instances 112,053 to 117,733, all
``holdN`` of HB4xp67_ASAP7_75t_R; its own message reads ``Inserted 219
hold buffers``), against run 48's 12,455 BUFx2. Legalized with every
unchanged cell held, the new cells raised the half-perimeter wire by 1.5%
(1,407,240 um to 1,428,362 um), against 9% in run 48, and the global route
of the 12,957 changed nets ended with no overflow in 5 minutes 48 seconds
(1,738,510 um). The stage took 23 minutes.

5. ECO Route, Second Repair and Its Route
=========================================

The ECO route (``5_5_eco_route``, every wire taken up and routed again
from the guides) ended with 0 violations, 1,551,362 um of wire and
1,067,331 vias, in 62 minutes. On its own extraction the second repair
stage (``5_6_eco_fix``) read -176.37 ps setup at SS and -61.80 ps hold at
FF (640 setup and 1,167 hold endpoints failing), with the worst setup
path the reset bound into ``gen_port[7].u_port.port_offset[1]``.

The stage ran through the threshold swaps that stopped it on commit
``45e33b4``: its log reads ``5680 instances of barred cells kept from
threshold swaps`` before each pass, the passes swapped 512 and 184 cells
between thresholds, and the footprint check after them passed. After the
clock balance, the swaps, the slew repeaters and 110 more hold delay
cells (HB4xp67_ASAP7_75t_R), it read -160.21 ps setup at SS (TNS
-10,314.95 ps, 269 endpoints) and +1.73 ps hold at FF (-1.15 ps at SS, one
endpoint), with no slew or capacitance miss, on the extraction read again.
The worst setup endpoints are ``gen_port[7].u_port.port_offset`` on the
reset bound (-160.21 ps) and the enables of the deskew slot clock gates
of slots 3, 0 and 4 (-121.69, -95.55 and -92.91 ps) in ``CORE_CLK``.

Its route (``5_7_fix_route``) ended with 0 violations, 1,563,100 um of wire
and 1,102,657 vias. The final stage reads -195.12 ps setup (TNS
-18,769.30 ps) and -61.09 ps hold, with 124,374 um2 of cells. The hold
figure is that of SS (sign-off reads -61.09 ps at SS, -33.66 ps at TT and
-31.41 ps at FF), at ``u_matcher.g_shadow[0].one_q[104]``'s scan input
from ``u_deskew.g_slot[3].block_q[111]``. The second repair's clock
balance (1,648 delay stages, 86.2 ps of spread on its estimates) had put
its new clock nets on placement estimates; on the routed final database
``CORE_CLK`` spreads over 180.4 ps with the latest register at 748.0 ps
(``make -f flow/checks.mk clock-arrivals``, extracted, SS), so the balance
did not survive its route. Its report lists pins over the 320 ps slew
limit, the worst ``place22512/A`` at 354.61 ps, and two lane scan inputs
(``gen_lane[1].u_lane/scan_in[7]`` at 328.21 ps).

6. GDS
======

``make top-final`` ended with status 0: the top's GDS was streamed with the
lane's GDS merged (``No orphan cells in the final layout``), 3 hours 40
minutes after the top's floorplan started. The top's views, its sign-off
and the project's checks on this database are given in the Top Run 50
Sign-off and Run 51 record.
