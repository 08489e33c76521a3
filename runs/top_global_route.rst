..
   ============================================================================
   top_global_route.rst  Top clock tree and global route trials
   ============================================================================

==========================================
Top Clock Tree and Global Route
==========================================

1. Placement estimate and the real route
========================================

The routability-driven placement of run 22 estimated overflow in 36% of the
routing tiles. A global route of that placement with congestion allowed (20
extra iterations, 48 minutes at four threads) told a different story:

.. code-block:: text

   Layer    Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2       2140300    497437    23.24%      1 /  0 /  32
   M4       3137455    712567    22.71%      1 /  0 /  14
   M6       2295701    462346    20.14%      9 /  0 / 317
   M7       2297930     47003     2.05%      0 /  0 /   0
   Total   17207346   2766728    16.08%     11 /  2 / 410

Of its 98 congested tiles, 90 had no capacity at all and lay inside the
lanes. Before legalization the placer leaves cells on top of the lane
macros, and their wires were routed through tiles where only M7 is free.
The placer's own estimate is taken on that unlegalized placement, so it
counts the same tiles and could not show any gain from spreading the band.

2. Scan outputs with two drivers
================================

A trial of the top's crossing list on that placement found four crossings
that do not exist in the RTL. Global placement had buffered 24 scan outputs
of the swap's first chains. After the stitch moved each port to its new
last flop, those buffers drove nothing while their net kept the port's
name, so a written netlist gave each of these ports a second driver. The
stitch stage now removes the dead buffers (72 on that placement, 84 on the
run below) and fails if a port-named net is left behind. The crossing list
then passed 13 of 13 items on a copy of the placement with the leftover
nets renamed.

3. Clock tree
=============

Port nets that run straight from a top port to a lane pin (samples, lane
clocks, resets and the lanes' scan ports, 1,120 nets) are now left
unbuffered, and the other 152 ports get their buffers before the tree, so
the routed top needs no port ECO. Two placements with the flow of commit ``f22a964`` were
taken through the tree stage side by side at six and eight threads.

.. table:: Top after the tree stage

   ============================================ ============ ============
   Figure                                        Density 0.45 Density 0.50,
                                                              routability
   ============================================ ============ ============
   WNS at 3_place, ideal clocks                  -236.88 ps   -356.76 ps
   Setup WNS after the tree (SS)                 -75.80 ps    -36.97 ps
   Hold WNS after the tree (FF)                  -76.86 ps    -66.75 ps
   Hold buffers                                  21,789       14,812
   ============================================ ============ ============

The routability-driven placement stayed in the flow. The ideal-clock WNS of
its placement is one path, a top-level chain's last flop beside lane 5,
about 500 um from its ``scan_out`` pin on the west edge, which the port buffer of the tree stage shortens.

Hold repair stopped at its buffer limit in both runs. The register tree
spreads ``CORE_CLK`` over 462 to 685 ps at the top's registers (with M5
clock wires, density 0.45 run), and the lane port registers span 485 to
685 ps, so a scan path between two of them can need about 200 ps of hold
delay. Section 5 traces the cause. ``-balance_levels`` gave exactly the
same arrivals, and a tree without sink clustering was later by about 100 ps
everywhere.

4. Global route of the tree stage
=================================

The global route of the 0.50 placement (run 23) still had not converged
after 23 of its 50 extra iterations (80 minutes at ten threads) and was
stopped. A shorter route with congestion allowed gave the cause:

.. code-block:: text

   Layer    Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2       2132144    552900    25.93%      3 /  0 / 5432
   M4       3137455    750592    23.92%      5 /  0 / 1255
   M6       2295701    477331    20.79%      5 /  0 /  652
   Total   17199190   2780317    16.17%     14 /  3 / 7348

Of 6,158 congested tiles, 5,162 had no capacity and lay inside lanes 0 and
2. The placer had put logic into the channels between lanes (for example a
synchroniser of ``u_ahb`` at x = 186 um and its load at x = 283 um, both
110 um down the channels), and the AHB pins started at the south end of
the west edge, beside lane 0. Both kinds of net could only cross a lane.
The floorplan now puts a placement blockage over every channel between
lanes and starts the west-edge pins above the lane row.

5. Placement with blocked channels
==================================

The placement with blocked channels and moved pins (run 26) passed global
placement and repair (-453.51 ps with ideal clocks) but stopped in detailed
placement:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 11 instances:
   [INFO DPL-0035]  wire26667
   [ERROR DPL-0036] Detailed placement failed.

The eleven cells are long-wire buffers that repair inserted. Which nets they
serve was not traced. Its clock tree and global route have not run.

A trial on the density 0.45 placement showed that the gated registers are
not late as a group: 10,888 of the 12,587 ``CORE_CLK`` registers sit behind
clock gates, and their mean arrival (524.7 ps) lies only 25 ps ahead of the
free registers' (550.0 ps). The skew that hold repair cannot absorb is
local. The free registers are few and spread over the die, so their tree
reaches the lane ports through long-wire buffers, and a free port register
was clocked at 459 ps at FF beside a gated one at 297 ps. Delaying the
gates' tree at its root does not mend that, and the trial was not kept.

6. Not run
==========

Detailed routing, the ECO, fill, GDS and sign-off of the top have not run
on any of these placements.
