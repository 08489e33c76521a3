..
   ============================================================================
   top_port_rows.rst  Top port buffers, taps and tree leaves
   ============================================================================

==========================================
Top Port Buffers, Taps and Tree Leaves
==========================================

1. Faults of run 27
===================

The sign-off run of run 27 (all groups but drc, bench, coverage and mutants)
found five faults that the flow had to fix before the next top run:

.. table:: Sign-off faults of run 27 and their fixes

   ============ ============================================== ==========================================
   Group        Fault                                          Fix
   ============ ============================================== ==========================================
   electrical   1,224 ports meet a lane pin with no buffer     Rows under the lanes hold a buffer per port
   placement    804 cells up to 187 um from a tap              Taps added after global placement
   lvs          17 M2 wire ends missing from the GDS           DEF copy with short end segments split off
   clocks       CORE_CLK port skew 70.6 ps at SS               Late register leaves fed from the lane trunk
   route        76 violations on the trigger pins              Pins wholly inside the notch edge
   ============ ============================================== ==========================================

The gate-level simulation, power and drop groups failed on checks that
judged the design before any reset had acted. They are described in
section 6.

2. Port rows under the lanes
============================

The lanes stood on the core's south edge, so a lane port could only run
straight from its pin to the lane's pin. The lane row now stands twelve rows
(3.24 um) higher. Tapcell cuts the 2 um next to a lane, which leaves four
rows under each lane for the buffers of its clock, reset, sample and scan
ports, each at its port's x. The die grows from 345.60 to 351.00 um.

Run 28 kept the buffers that global placement had put on the long scan
nets between the channel ports and the lanes' north edges. Legalization
scattered them, and after the tree the worst setup path was a lane scan
output:

.. code-block:: text

   lane5_clk (in)                              1.8
   port_buffer_527330/Y (BUFx4)               48.5    lane clock port buffer
   gen_lane[5].u_lane/scan_out[0]            533.2
   place25344/Y, wire16285/Y, wire27392/Y    698.5
   output27264/Y (BUFx12f)                   820.1
   slack                                    -150.7

Run 29 joins each port net to its lane pins again, as run 27 did, and keeps
it from repair. The tree stage then inserts one buffer per port under the
lanes (BUFx12f on the eight lane clocks, BUFx6f elsewhere) and keeps both
nets. The lane clock's buffer costs 25 ps instead of 47 ps.

The scan outputs are still the worst setup paths of run 29. The lane's
``scan_out`` pin drives about 220 um of wire down the channel to its port
buffer (39 fF), which slows the lane's own output to 508 ps:

.. code-block:: text

   lane1_clk (in)                              4.9
   port_buffer_13026219/Y (BUFx12f)           29.9
   gen_lane[1].u_lane/scan_out[0]            540.3    39.1 fF, 162 ps slew
   port_buffer_113927228/Y (BUFx6f)          714.4
   slack (placement estimate)                -44.9

A buffer at the lane's pin, driving the long wire, would take most of the
load off the lane. It is not in run 29.

3. Taps
=======

Tapcell leaves the rows in the halo along a lane's north edge uncut, with
taps only at their ends. Run 27 placed lane port registers and filler
there, up to 187 um from a tap. Each well is shared by two rows whose taps
alternate 25 um apart, so after global placement a tap is now added
wherever a well runs more than 40 um without a tap in either row. Runs 28
and 29 added 53 taps, all in the three halo rows above the lanes. A first
version that looked at one row alone added 6,044 taps on run 27's
placement and was not kept. The floorplan stage also removes rows that hold
no tap at all, which removed none.

4. Tree leaves
==============

On run 27's placement, grouping the clock gates over at most 60 um (from up
to 261 um) and balancing levels took the latest register arrival from 637
to 616 ps with placement parasitics. Feeding each register leaf that is
40 ps or more late from the lane trunk beside it, through two BUFx4f, then
brought the lane port registers to 469 to 521 ps, against 456 to 637 ps.

.. table:: CORE_CLK register arrivals after the tree stage, placement parasitics at SS (ps)

   ========================= ========== ========== ========== ===========
   Database                  p1         p99        Max        Lane ports
   ========================= ========== ========== ========== ===========
   Run 27                    454.9      562.0      637.1      456 to 637
   Run 27, new tree trial    457.1      539.2      577.3      469 to 521
   Run 29, after repair      497.1      612.9      630.4      525 to 592
   ========================= ========== ========== ========== ===========

On run 29's own placement the register tree came out deeper, with a mean of
556 ps against 499 ps in the trial, and 19 west and band leaves 40 to 71 ps
late had no lane trunk within 60 um. Only four east leaves were moved. The
flat insertion delay is therefore not expected to fall below run 27's.

5. Global route
===============

.. table:: Top runs 27 to 29 at the tree and global route stages

   ====== ======================== ========= =========== ======== ============== ========
   Run    Stage                    WNS (ps)  TNS (ps)    Hold     Hold buffers   Overflow
   ====== ======================== ========= =========== ======== ============== ========
   27     4_cts                    -11.50    --          -73.86   21,832         --
   28     4_cts                    -150.67   -1,653.36   -87.18   12,991         --
   29     4_cts                    -44.93    -491.53     -87.18   12,995         --
   27     5_1_grt                  -42.34    -675.47     -66.25   --             0
   28     5_1_grt                  -162.39   -1,330.20   -83.96   --             0
   29     5_1_grt                  -98.70    -750.41     -89.97   --             0
   ====== ======================== ========= =========== ======== ============== ========

Run 28 was stopped at the start of detailed routing. Run 29 went on to
detailed routing with -98.70 ps on global-route parasitics. Read on its
global-route database with placement parasitics, the worst paths are the
lane scan outputs (-44.9 ps), the lane 7 status output into the deskew clock
gates (-43.0 ps) and ``core_rst_n`` into lane port registers (-34.5 ps).
Moving the scan outputs' buffers needs another tree stage, which the time
left for run 29 did not allow.

6. Detailed route and final stage of run 29
===========================================

Detailed routing of run 29 ran on 10 threads with up to 26.5 GB of memory
for 1 hour 53 minutes and ended clean, where run 27 had stopped at 76
violations on the trigger pins:

.. table:: Violations after each iteration of run 29

   ========== ======= ======= ======= ===== ===== ===== =====
   Iteration  0       1       2       3     4     5     6
   ========== ======= ======= ======= ===== ===== ===== =====
   Violations 26,894  3,406   1,841   22    2     2     0
   ========== ======= ======= ======= ===== ===== ===== =====

On extracted parasitics the final stage reads -104.66 ps of setup (TNS
-3,167.35 ps) at SS and -97.51 ps of hold at FF, with no ECO repair. Slew
is worst at the inputs of the scan output port buffers, up to 791.55 ps
against 320 ps, because each lane's ``scan_out`` pin drives the whole wire
down the channel:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   port_buffer_119927288/A               320.00  791.55 -471.55 (VIOLATED)
   port_buffer_120327292/A               320.00  767.64 -447.64 (VIOLATED)
   lane_trunk_0_buf/A                    320.00  581.64 -261.64 (VIOLATED)

The GDS stream first stopped on a duplicate ``strg_top`` macro, because
KLayout's DEF reader also loads every LEF beside the DEF and the top's view
LEFs of run 27 lay in the build folder. The stream now runs in a folder of
its own, and the GDS was written with 18 short wire ends split off.

7. Simulation and drop checks
=============================

In the top's gate-level simulation the lanes are simulated from their RTL,
whose reset synchronisers start from random values. The elastic buffer's
Gray-pointer assertions were enabled before their reset had been sampled
low and compared the random pointer with a ``$past`` value from before the
first edge, so all 24 runs stopped at 1 ns. Each check now waits until its
domain reset has been sampled low. The lane's synthesised netlist is
byte-identical with the change. The AHB master judged ``hreadyout`` at the
first ``HCLK`` edge of the reset, before the synchronous reset had acted,
and now judges it from the second. On run 27's netlists the gatesim group
then passed 24 of 24 and the power group 12 of 12. The drop group still
rejected the VSS sources, because the source generator truncated strap
edges to whole microns. It now uses real microns.

8. Sign-off of run 29
=====================

A sign-off run of run 29 (all groups but drc, bench, coverage and mutants,
12 jobs) gave:

.. table:: Sign-off groups of runs 27 and 29

   ============ ================================== ==================================================
   Group        Run 27                             Run 29
   ============ ================================== ==================================================
   structure    fail, unread input                 pass
   placement    fail, 804 cells far from a tap     pass
   gatesim      fail, 0 of 24                      pass, 24 of 24
   lvs          fail, 17 M2 wire ends missing      pass
   power        error, workload failed             pass, 12 of 12
   electrical   fail, 1,224 unbuffered ports,      fail, 273 slew violators at SS (ports pass)
                275 slew violators at SS
   slack        setup -88.5 ps, hold -82.6 ps      setup -74.9 ps, output -104.7 ps, hold -97.5 ps
   clocks       port skew 70.6 ps, slew 113.4 ps   port skew 68.0 ps, slew 112.2 ps on 125 pins
   ============ ================================== ==================================================

Lock, design, equivalence, crossings, grid, macros, parasitics, corners,
exceptions, constrained and sdc passed in both. Size stays open on the cell
count. The ir group passed with a static drop of 1.33% on VDD and 1.46% on
VSS, each fed at its bump points on the M9 straps. The routing group had
not finished when this record was written, and drc was not run.

9. Placed setup of run 29
=========================

The placed top is judged at SS with scan, clock gates, OCV and the 30 ps
uncertainty in. The placement stage (``3_place``) times ideal clocks, and
its stage report of run 29 gives the worst endpoint of each group:

.. table:: Worst setup endpoint of each group at 3_place, run 29, ideal clocks

   ======== ====================================== ================ ==============================================
   Group    Endpoint                               Slack (ps)       Cause
   ======== ====================================== ================ ==============================================
   CORE_CLK ``scan_out[96]``                       -271.68          port buffered only in the tree stage
   CORE_CLK ``gen_port[6].u_port.port_offset[15]`` -9.44            worst register endpoint of the top's own logic
   LANE_CLK lanes 1, 3, 5 and 7 ``scan_in[0]``     -84.79 to -84.84 lane tree subtracted from the capture edge
   LANE_CLK lanes 0, 2, 4 and 6 ``scan_in[0]``     -30.38 to -30.42 same
   HCLK     ``hrdata[5]``                          +319.71          --
   ======== ====================================== ================ ==============================================

Neither miss of more than 50 ps lies in the top's logic. The top's ports
get their buffers in the tree stage (one under the lanes for each lane
port, ``buffer_ports`` for the rest), so at placement ``scan_out[96]`` is
still driven over 112.7 fF of wire (861.5 ps). With ideal clocks OpenSTA subtracts the
lane's own clock tree (``-175.5 macro clock tree delay``) from the capture
edge of a lane input, while the lane's model already holds the capture
registers that far behind the pin. The next stage builds the tree on the
same placement and still times placement parasitics, with the trunk plan
holding the lanes' ``core_clk`` pins one lane insertion delay ahead of the
top's registers. Its report of run 29 reads:

.. code-block:: text

   worst slack max -44.93
   worst slack min -87.18
   tns max -491.53

The placed top therefore meets the placement target of -50 ps (5% of the
period) once its clocks are built, at -44.93 ps on run 29's ``4_cts``
database, and its own register paths met -9.44 ps before the tree. Hold
after the tree (-87.18 ps) was left to the repair of the later stages.
