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

6. Legal placement on the blocked floorplan
==========================================

The eleven cells that stopped run 26 were long-wire buffers on scan nets
between a south-edge port in a channel and a lane's scan pin on the lane's
north edge, for example ``wire26667`` on ``scan_in[65]`` at x = 481.9 um,
y = 104.0 um, inside the blocked channel of lanes 4 and 5. Global placement
had already buffered such nets (``wire16617`` at y = 226 um), and repair
inserted new buffers along the channel. The stitch stage now joins every
port whose net reaches only lane or SRAM pins through buffers straight to
those pins and keeps the net from repair:

.. code-block:: text

   1232 port nets to macro pins kept direct, 142 buffers removed from them

Detailed placement then placed every cell but failed its row check on
6,762 taps and endcaps (``DPL-0004``), which stand in the channels at the
lanes' edges. The channel blockages become soft after global placement,
so the legalizer accepts them, and run 27 placed legally at -449.70 ps with
ideal clocks (one path to ``scan_out[97]``, as in run 23).

7. Tree of run 27
=================

After the tree and its repair, run 27 reached -11.50 ps of setup and
-73.86 ps of hold, with 21,832 hold buffers at the 30% limit (9,909 hold
endpoints and -145.87 ps before repair). The worst hold path is a scan
shift between two lane port registers of lane 6:

.. code-block:: text

   gen_port[6].u_port.port_block[47]/CLK   370.74   gate tree, through u_block_gate
   gen_port[6].u_port.port_offset[5]/CLK   615.84   free-register tree
     clkbuf_3_5_1_core_clk_regs at (378, 156)   319.96
     wire26936, wire26935                       414.00, 523.79
     clkbuf_leaf_77_core_clk_regs at (695, 135) 610.12

The free-register tree is an H-tree over x = 180 to 390 um, and its east
leaves hang on 320 um of repeated wire. Two trials ran on the same placed
database and were not kept:

.. table:: Tree trials on run 27

   ====================================== ========= ========= =============
   Tree                                   Setup     Hold      Hold buffers
   ====================================== ========= ========= =============
   Run 27                                 -11.50    -73.86    21,832
   ``-no_insertion_delay``                -4.27     -157.82   5,107
   21 late leaves fed from the gate tree  -11.50    -64.69    not counted
   ====================================== ========= ========= =============

Without insertion delays the gates and free registers share one tree, the
register mean moves from 505 to 602 ps, and hold repair stops early. Feeding
late leaves from the nearest ungated net of the gate tree helped little,
because only 20 such nets exist and none lies near the far east and west
leaves.

8. Global route of run 27
=========================

The stock settings (0.25 on M3 to M7) overflowed in the band above lanes 2
and 3, on the horizontal layers only:

.. code-block:: text

   Layer    Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2       2132082    538541    25.26%       5 /  0 / 5714
   M4       3137455    755751    24.09%       6 /  1 / 5233
   M6       2295701    515480    22.45%      13 /  0 / 6924
   Total   17199128   2655188    15.44%      25 /  5 / 17990

The hot region spans x = 180 to 360 um and y = 120 to 200 um, where cell
density is only 20 to 40%. It is wiring demand: 3,606 nets cross the line
x = 250 um, and over the lanes only M7, which runs vertically, is free, so
all of them cross in the 87 um band between the lanes and the SRAM row.
The stage then spent most of each extra iteration turning off the tree's
double-spacing rules one net at a time (``GRT-0273``). The top now has its
own global route stage, with M4 and M6 at 0.10 and the rules taken off the
227 clock nets before routing:

.. code-block:: text

   Layer    Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M4       3527247    776957    22.03%       0 /  0 / 0
   M6       2978119    542579    18.22%       0 /  0 / 0
   Total   18271338   2648447    14.50%       0 /  0 / 0

On global-route parasitics setup read -107.24 ps and repair brought it to
-6.25 ps. Hold repair there had not finished 2,470 endpoints (-66.25 ps)
after 35 minutes and was stopped; the stage now leaves hold to the ECO.
Legalization and the incremental route after repair left the stage at
-42.34 ps of setup (TNS -675.47 ps) and -66.25 ps of hold, with no
overflow and 123,459 um2 of cells (run 27).

9. Detailed route of run 27
===========================

Detailed routing of run 27 ran on 12 threads with up to 26 GB of memory for
2 hours 20 minutes. The first pass took 35 minutes, and the violation count
fell quickly and then stopped falling:

.. table:: Violations after each iteration of run 27

   ========== ======= ======= ======= ===== ===== ============= =====
   Iteration  0       1       2       3     4     5 to 63       last
   ========== ======= ======= ======= ===== ===== ============= =====
   Violations 27,011  3,555   1,900   125   90    87, then 86   76
   ========== ======= ======= ======= ===== ===== ============= =====

All 76 remaining markers lie at y = 207.36 um, the notch's lower edge,
between x = 497 and 513 um, on the output pins of the trigger
(``trig_valid``, ``trig_fine``) against the obstruction of the notch:

.. code-block:: text

   20 Short, 20 Cut Short, 15 Metal Spacing, 14 Lef58CutSpacingTable,
    7 Lef58SpacingEndOfLine
   srcs: obstruction: ... net:trig_fine[14]
   bbox = (499.0610, 207.3600) - (499.1490, 207.3920) on Layer M6

The pins are M5 shapes on the notch's edge, and the vias that reach them
from M6 and M7 stand partly outside the L. The floorplan should set these
pins back from the edge or move them to an edge that the router reaches
from inside; that change reruns the whole top and was not made in this run.

10. ECO, fill and GDS of run 27
===============================

On extracted parasitics the routed top read -88.53 ps of setup at SS and
-82.63 ps of hold at FF. A flavour-swap repair crashed in the global
router's database callback (``grt::GlobalRouter::addDirtyNet`` under
``dbInst::swapMaster``); with an incremental route opened first it took
the wires off 1,210 nets and still sized two cells up and swapped pins on
eleven, so the ECO stage now only reports. Fill, the final database, the
netlist, SPEF and GDS followed:

.. code-block:: text

   worst slack max -88.53
   worst slack min -80.48
   tns max -2721.97
   _054757_/Y            320.00  466.71 -146.71 (VIOLATED)
   lane_trunk_0_buf/A    320.00  433.87 -113.87 (VIOLATED)
   CORE_CLK  639.19 source latency gen_port[7].u_port.port_ready/CLK
            -282.49 target latency u_deskew.g_slot[0].u_slot_gate.u_icg/CLK

The final report lists 275 slew and capacitance violators at SS, the worst
on nets that repair left long, and on the lane trunk once its
double-spacing rule was removed. The report's setup skew of 380 ps pairs an
east lane port register on the free-register tree with a clock gate's pin.

A trial of an incremental ECO on the routed lane, with the changed nets
rerouted over the kept wires, reached 509,277 violations and 15.6 GB at 30%
of its first pass and was stopped, so the top's ECO stage only swaps cells
to faster flavours.
