..
   ============================================================================
   rebuild_47_48.rst  Lane run 47 and top run 48, both from synthesis
   ============================================================================

=====================================
Lane Run 47 and Top Run 48 Rebuilt
=====================================

1. Rebuild
==========

Both levels were built again from synthesis on a new machine with an empty
build folder, by the targets that ``make signoff`` runs: ``make
lane-final``, ``make lane-views LANE_VIEW_STAGE=final`` and ``make
top-final``. No input of the lane has changed since lane run 44 (lane RTL
and flow of commit ``75821e8``), and no input of the top up to its ECO
stage has changed since top run 46 (commit ``1dbd88d``). The lane ran at
eight threads and the top at thirteen, with the lane's sign-off and
checks beside it.

2. Lane Run 47
==============

Run 47 repeats run 44 exactly: 42,402 cells and 5,336.1 um2 at synthesis,
+4.37 ps setup and +11.24 ps hold after the tree, +3.89 ps and +12.00 ps
at global route, 0 violations after the route and the ECO route, and
+1.87 ps setup at SS and +9.94 ps hold at FF on the extracted final
database, with 6,121 um2 of cells and 44,171 standard cells. It took 70
minutes from synthesis to the three views, the top's placement running
beside it.

``signoff run signoff/strg_lane.toml -j 2 --out build/signoff/strg_lane``
on its final database reads ``SIGNOFF PASS strg_lane: 27 passed``
(setup +1.875 ps, hold +8.184 ps, cell area 6,072.4 um2, 227,140 um of
wire, 19.516 mW), in 35 minutes. The project's checks on the same
database pass: ``make scan-sim-lane`` (12 chains, all 5,593 scan flops,
longest 471 cycles), ``make four-state-lane`` (control outputs known for
400 cycles after reset), ``make gray-bus CHECK_GRAY_LEVEL=strg_lane``
(4 buses, at most 127.6 ps and a spread of 44.2 ps) and
``STRG_LEVELS=strg_lane make slvt-share`` (12.8% at final, 18.9% at most).

3. Top Placed on the Lane's Tree Views
======================================

To start the top before the lane was routed, the top was first placed on
lane views written from the lane's ``4_cts.odb`` and taken to the tree on
the final views. That start reached -234.51 ps setup at placement
(-6,535.62 ps TNS) and -25.02 ps setup and -45.13 ps hold after its
tree, and was stopped in its global route: the abstract written from the
final database differs from the tree stage's in the obstruction's west
edge (1.039 um from the lane's edge against 1.080 um), because the lane's
route puts M3 wires of two nets (``_02323_`` and ``_04377_``) just west of
the core. The top's floorplan reads the abstract into its database, which
keeps it to the end, so a top placed on the earlier views would be routed
against an obstruction that leaves those wires open. The top was started
again from its floorplan on the final views, and the flow's comment now
says that the top is placed on them.

4. Top Run 48 to Detailed Route
===============================

Run 48 repeats run 46 up to the detailed route: 66,692 cells at
synthesis, -268.18 ps setup at placement (-14,981.80 ps TNS), -72.82 ps
setup and -71.81 ps hold after the tree, -99.43 ps setup and -108.76 ps
hold at global route with no overflow and 1,704,915 um estimated, and 0
violations after the detailed route with 1,525,902 um of wire and
1,010,633 vias. The stages took 44 minutes from floorplan to detailed
placement, 19 for the tree and the shift-mode hold, 16 for the global
route and 40 for the detailed route, at thirteen threads.

5. ECO Stage
============

The ECO stage (``5_4_eco``) ran on the route and its extraction with the
lane trunk shortened and the whole global route of commits ``1e0ec34``,
``b0ff152`` and ``7b4db8d``. Its first start stopped with ``ODB-0372``
when the trunk step tried to move a load of a kept net (the tree stage
keeps every trunk net from repair); the step now lifts the keep for the
edit. The second start took two of the six lane trunk delay stages out
(21.7 ps each, the lanes' latest register at 615.1 ps on the falling
edge against 585 ps asked), fed two late leaf buffers from higher up,
and balanced ``CORE_CLK`` from 179.6 ps (rising) and 186.0 ps (falling)
to 86.2 ps on both edges with 803 delay stages, the latest sink then at
599.4 ps on the falling edge.

.. table:: Run 48 ECO stage, SS setup and hold at both corners (ps)

   ====================================== ========== ============ ========= =========
   Step                                   Setup WNS  Setup TNS    Hold, SS  Hold, FF
   ====================================== ========== ============ ========= =========
   Routed and extracted                   -148.46    -21,090.43   -105.41   -111.01
   Clock balance                          -148.46    -22,355.50   -47.48    -64.92
   Electrical repair (150 buffers)        -124.30    -13,158.93   -47.48    -64.92
   55 slew repeaters                      -99.53     -4,242.08    -47.48    -64.92
   Setup repair by sizing                 -39.23     -205.58      -47.48    -64.92
   Hold repair                            -39.23     -205.38      +10.03    +10.00
   Extraction read again                  -51.51     -1,029.69    +10.03    -9.58
   ====================================== ========== ============ ========= =========

The worst setup endpoints are ``status_data_q[8]`` (-51.51 ps), the
offset registers of ``gen_port[6]`` and ``gen_port[0]`` (-50.88 and
-46.29 ps) and the enable of the deskew slot 0 clock gate (-38.54 ps).

The stage's instance count rose from 112,053 to 124,508. By name and
master, the new cells are 12,455 hold buffers (``holdN``, all
BUFx2_ASAP7_75t_R), 803 balance stages, 144 ``wireN`` and 6 ``load_slewN``
buffers of the electrical repair and 55 slew repeaters. Hold repair
reports ``Inserted 2490 hold buffers``, a fifth of the cells that it
adds; what that message counts was not traced. The hold buffers are the cells that the earlier starts left
untraced.

Legalized with every unchanged cell held, the new cells raised the
half-perimeter wire by 9% (1,407,596 um to 1,537,168 um). With the wires
of all 94,338 routed nets taken up, the global route still had overflow
after its first pass and was on its 37th of 50 extra iterations, each
slower than the last, after 56 minutes, where the placed top's global
route needed 10 extra iterations and 16 minutes in all. It was stopped there to land, so no ECO database is
saved.

The hold buffers are the likely cause: each is a BUFx2, and after the
balance 2,879 endpoints missed hold at FF by up to 64.92 ps (-75,940 ps
TNS), which took 12,455 buffers, about four an endpoint.
The library's hold delay cells (HB1xp67 to HB4xp67) are barred by the
flow's ``*xp*`` rule, which keeps the weak cells out of synthesis and
repair; freeing them for the ECO stage's hold repair alone would give the
same delay with fewer cells. That change is neither made nor run.

6. Not Run
==========

The ECO route, the second repair and its route, GDS, views, the top's
sign-off and the project's checks on the top.
