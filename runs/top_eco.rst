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

3. ECO Stage, Run 30
====================

Run 30 starts from run 29's detailed route and runs the new ECO stage
(commit ``4d91026``). The stage reads the routed database, extracts it, and
edits it before repair:

- A ``BUFx12f`` at the lane's pin on each of the 96 lane outputs that leave
  the top, so that the lane no longer drives the 210 um wire to its port
  buffer.
- A copy of each of the 18 clock leaves whose clock pins read over 65 ps of
  slew at SS, placed at the centre of the half of the leaf's registers
  further from it and fed from the leaf's own input.
- The kept nets from the port buffers to lane input pins, 1,128 of them,
  are opened to repair, except those of clock pins. A lane's scan inputs
  had missed hold by 74 ps at FF with no net left to delay.

It then repairs slew, setup at SS and hold at FF with the extracted
parasitics, legalizes the new and resized cells with every other cell
locked, updates the global route and takes up every wire. The next stage
routes the whole top again from the guides.

.. table:: Run 30's ECO stage, extracted parasitics, changed nets estimated

   ================================== ============ ============ ============
   Step                               Setup (ps)   Hold (ps)    Slew pins
   ================================== ============ ============ ============
   Run 29 routed database             -104.66      -97.51       273
   Lane output buffers, leaves split  -74.91       -97.51       250
   Electrical repair                  -74.91       -97.51       16
   Setup repair                       -32.11       -97.51       16
   Hold repair (1,258 buffers)        -32.11       +5.01        16
   ================================== ============ ============ ============

The stage added 4,594 cells and moved or resized 140, in 16 minutes. The
detailed route of the whole top took 68 minutes at 14 threads with a peak
of 28.0 GB, and its violations fell from 27,896 to 0 in seven iterations.
The final stage read -48.94 ps of setup (TNS -2,334.03 ps) and -22.13 ps
of hold on the extracted parasitics of the new route, with 27 pins over the
slew limit at SS, against -104.66 ps, -97.51 ps and 273 pins on run 29.

The route changed every net a little, so the repaired margins did not all
survive it. The worst setup paths of the final database are lane status
outputs into the deskew slot clock gates (-47.95 ps), which the lanes
launch about 360 ps after the gates' clock, and matcher registers whose
clock leaves were split (-34.12 ps), which now receive their clock earlier:

::

   u_deskew.g_slot[0].u_slot_gate.u_icg/ENA   1260.71 1308.66  -47.95 (VIOLATED)
   u_matcher.differ_1_q[145]$_DFF_P_/D        1440.84 1474.96  -34.12 (VIOLATED)

The lane trunk's first branch still reads 578.85 ps of slew at
``lane_trunk_0_buf/A``, because the stage does not touch the designed trunk.

4. Sign-off of Run 30
=====================

A whole ``signoff`` run on run 30's final database, with ``--record``, ran
at commit ``22e0e19``. It passed lock, design, structure, crossings,
equivalence, coverage, bench, grid, placement, corners, gate simulation (24
of 24), power, macros, exceptions, constrained, sdc, rtl and IR drop. It
failed these items:

::

   fail slew/func/SS: 38 pins over; worst lane_trunk_0_buf/A 0.5789 ns (at most 0.32)
   fail SS: 3 of 96761 loaded nets have no or partial parasitics (unrouted or open?):
        clknet_leaf_10_core_clk_split, clknet_leaf_106_core_clk_regs_split,
        clknet_4_0_0_u_matcher.g_stage_1\[5\].lane_clk_split
   fail setup/func/SS: -0.047949 ns, gen_lane[7].u_lane/st_block_lock to
        u_deskew.g_slot[0].u_slot_gate.u_icg/ENA; 67 of 34314 endpoints miss
   fail output_setup/func/SS: -0.006502 ns, gen_lane[2].u_lane/scan_out[1] to scan_out[25]
   fail hold/func/FF: -0.02808 ns, haddr[13] to u_ahb.dp_addr_q[13]$_DFFE_PP_/D; 58 endpoints
   fail setup/shift/SS: -0.048275 ns, core_rst_n to gen_port[5].u_port.port_offset[8]$_SDFFE_PN0P_/D
   fail port_skew/func/SS/CORE_CLK: 0.06682 ns (at most 0.05); 3 of 86 port registers over
   fail slew/func/TT: 96.305 ps (at most 60), u_matcher.g_stage_1[5].block_q[32]$_DFF_P_/CLK; 10 of 15268 pins over
   fail opens: 3 of 96890 nets open: clknet_leaf_10_core_clk_split ...

It also passed DRC (3 of 3 items, on 36 of the die's 126 windows that the
tool draws) and goals, wrote 15 figures to ``runs/signoff.csv``, and failed
levels (``strg_lane: no run of its own has judged this GDS``). The top's run
had started while the lane's own whole run was under way, and that run
empties its report folder first. A levels-only run of the top afterwards
reads OPEN, because the lane's own verdict is OPEN on IR drop and slew at
FF. The verdict was ``SIGNOFF FAIL`` with 21
checks passed.

The three open nets are split clock leaves. The ECO stage made them before
it opened the incremental global route, so the global router never saw
them. Fifteen other split leaves got guides only because legalization moved
their new buffers. The stage now opens the incremental route before any
edit, and stops if a multi-pin net has no guides after it.

The split leaves brought the clock-pin slew down from 125 pins (112.2 ps)
to 10 pins (96.3 ps) at TT. They also clock half of each leaf's registers
earlier, which made matcher setup paths fail by up to 34 ps.

5. Second Round, Run 31
=======================

Run 31 ran the ECO stage of commit ``204f1cb`` a second time on run 30's
route, then the route and final stages. Before routing it reached -39.02 ps
setup and +5.00 ps hold with 268 new cells. Joining a pin again or stepping
a cell aside did not bring the three unguided nets of run 30 into the
incremental route, and the stage stopped on its guide check twice. Making
each of them again as a new net did. The detailed route took 97 minutes at
12 threads beside a sign-off run (27,698 violations to 0 in seven
iterations, 1,518,995 um, peak 27.0 GB); a first attempt beside CI was
killed for memory.

The final stage read -98.82 ps setup (TNS -5,832.76 ps) and -18.97 ps
hold, worse than run 30. The worst endpoints are matcher registers behind
split clock leaves:

::

   u_matcher.differ_1_q[115]$_DFF_P_/D   1447.02 1545.84  -98.82 (VIOLATED)
   u_matcher.differ_1_q[145]$_DFF_P_/D   1439.82 1523.80  -83.98 (VIOLATED)

A split leaf is timed during repair with a placement estimate on its new
net and the old leaf's extracted wire, so repair does not see how much
earlier the split registers are clocked once routed. The flow therefore
runs the ECO once, and the final database in the build is run 30's. Run 31
was not signed off. Leaf splitting before the tree's last repair, instead
of on the routed database, is the change that this points to, and it has
not been tried.

6. Lane Trunk Repeaters, Run 32
===============================

An OpenSTA session on run 30's final database and SS SPEF timed the
lanes' ``core_clk`` pins as follows. The lane trunk's first branch joins buffers 192 um apart, and its
west half read 196 ps of wire delay and 578.9 ps of slew at
``lane_trunk_0_buf/A``, against 87 ps on its east half:

::

   lane_trunk_buf/Y           arr 241.5  slew  73.5
   lane_trunk_0_buf/A         arr 437.2  slew 578.9
   lane_trunk_1_buf/A         arr 328.8  slew 290.1
   gen_lane[0].u_lane/core_clk arr 597.1
   gen_lane[3].u_lane/core_clk arr 628.2
   gen_lane[4].u_lane/core_clk arr 453.2

The tree stage had sized the trunk's delay line (five ``BUFx2`` stages) on
placement estimates. They put the lanes' mean pin arrival at 469.3 ps,
68 ps earlier than run 30's route gave it (537.3 ps), and the mean
``CORE_CLK`` register arrival at 556.0 ps, 23 ps later than routed
(533.1 ps). The ECO stage of
commit ``29393df`` now puts a ``BUFx12f`` repeater on every 50 um of lane
trunk wire (20 repeaters) and then sets the delay line again on the
extracted database: the lanes' mean pin arrival should equal the mean
``CORE_CLK`` register arrival less the lane's own insertion from its SS
model (96.3 ps). Leaf splitting is no longer done. Setup is repaired to
20 ps of margin and hold to 10 ps.

A trial of the edits on run 30's final database, before any repair, gave
eight pins within 8 ps of each other (494.3 to 502.0 ps) and 21 to 23 ps of
slew. On run 29's route, which run 32 starts from, the stage read:

::

   Lane core_clk pins at 406.6 ps for 437.8 ps (registers less 96.3 ps of lane insertion); delay stage 19.1 ps
   2 delay stages added to the lane trunk's line
   Lane core_clk pins now at 451.4 ps

.. table:: Run 32's ECO stage, extracted parasitics, changed nets estimated

   ================================== ============ ============ ============
   Step                               Setup (ps)   Hold (ps)    Slew pins
   ================================== ============ ============ ============
   Run 29 routed database             -104.66      -97.51       273
   Lane output buffers, repeaters     -74.91       -130.70      249
   Delay line, two stages added       -74.91       -109.53      249
   Electrical repair                  -74.91       -109.53      15
   Setup repair                       -19.97       -109.53      15
   Hold repair                        -19.97       +10.00       15
   ================================== ============ ============ ============

Moving the west lanes' clock about 150 ps earlier doubled the hold misses
at FF (TNS -25,592.70 to -59,799.28 ps), mostly on scan inputs of the
ports' registers. A first attempt with 25 ps of hold margin inserted
20,606 hold buffers and still ended at -74.39 ps, and was not routed. With
10 ps of margin the stage added 11,079 cells, 10,812 of them hold buffers
(RSZ-0032 reported 1,534 insertions), against 4,594 cells in run 30.

The detailed route took 78 minutes at 14 threads (30,212 violations after
the first pass, 0 after the sixth iteration, 1,527,712 um, peak 28.5 GB).
The final stage read -128.29 ps of setup (TNS -4,432.92 ps) and -30.03 ps
of hold, worse than run 30. The lane pins now lie within 11.3 ps of each
other with at most 21.8 ps of slew, but 80 ps later than the stage had
estimated:

::

   gen_lane[0].u_lane/core_clk   arr 536.8  slew 21.8
   gen_lane[4].u_lane/core_clk   arr 525.5  slew 20.4
   lane_trunk_0_buf/A            arr 393.6  slew 35.3
   lane_trunk_buf/A              arr 240.0  slew 49.5

Seven trunk stages each routed about 12 ps slower than their placement
estimate, and the line's two added stages then put the lanes late. Three
groups of paths fail:

- Lane status outputs into the deskew slot clock gates, whose clock
  arrives at 342 ps. Lane 7 launches at 531.7 ps, 65 ps later than in run
  30, and the gate misses by 104.6 ps.
- The port registers of lanes 5 to 7, whose leaves the tree stage hung on
  the lane trunk, are now clocked at 601 ps, and their paths to the status
  and time registers of the top miss by up to 128.3 ps.
- Four hold buffers in a row on each of those port registers' outputs,
  placed by hold repair on estimates, add about 136 ps to the same paths.

::

   status_data_q[12]$_SDFFCE_PP0P_/D               1428.91 1557.20 -128.29 (VIOLATED)
   gen_port[7].u_port.port_time[25]$_DFF_P_/D      1421.36 1533.29 -111.93 (VIOLATED)
   u_deskew.g_slot[6].u_slot_gate.u_icg/ENA        1251.80 1356.41 -104.61 (VIOLATED)

Run 32's final database passed parasitics and corners in a ``signoff``
run of those groups with slack, clocks, electrical and levels. Slack
failed at -128.3 ps setup (101 endpoints) and -30.0 ps hold at SS, -25.9 ps
at FF (``haddr[13]``); electrical failed on 45 pins at SS, worst the port
buffers that take lane outputs (422.9 ps); clocks failed on port skew
(67.9 ps) and on clock-pin slew at TT (123 pins, 114.6 ps), which the split
leaves had held to 10 pins. Measured flat, ``CORE_CLK`` arrives from
390.6 to 645.0 ps (238.5 ps of skew, against 344.2 ps in run 30).

7. Threshold Swaps, Run 33
==========================

Cell flavours share their layout, so a swap between them needs no new
wire. Two stages of commit ``47f35ee`` follow the ECO route. The first
extracts the routed top and runs ``repair_timing -setup -sequence
vt_swap`` with every other move skipped, and writes the swaps to a list;
it never saves its database, because the extraction drops the router's
patches. The second applies the list to the routed database with
``swapMaster``. Repair crashed in ``grt::GlobalRouter::addDirtyNet`` until
the first stage opened an incremental global route before it.

::

   [INFO RSZ-0051] Resized 273 instances: 0 up, 0 up match, 0 down, 273 VT
   ---- after flavour swaps
   slow  max   worst   -104.76  tns    -1268.30
   failing endpoints   setup 43 hold 24

The final stage of run 33 read -104.76 ps of setup (TNS -1,268.30 ps) and
-29.70 ps of hold. A ``signoff`` run of the slack, clocks, electrical,
parasitics, corners and levels groups on it (and one of routing and LVS)
gave the following, beside run 30's whole run. Routing (6 of 6) and LVS
(7 of 7) passed on run 33, and levels stayed open on the lane's own
verdict. The other groups were not run on runs 32 and 33. The project's
Gray-bus, scan shift (124 chains, longest 547 cycles) and four-state checks
passed on run 33's final netlist.

A third ``signoff`` run on run 33 passed equivalence (6 of 6) and power
(12 of 12) and failed IR drop: 1.94% on VSS at ``gen_lane[4]`` against
1.7%, with 1.49% on VDD. The top now draws 207.6 mW, because each lane
counts with the 19.0 mW of its own sign-off run. Run 30's sign-off had
found no lane run and counted 55.4 mW, so its pass at 1.49% does not
carry over; the lane's power against its 10 mW budget is the cause.

.. table:: Sign-off groups of runs 30, 32 and 33

   ============================ ===================== ===================== =====================
   Item                         Run 30                Run 32                Run 33
   ============================ ===================== ===================== =====================
   Setup, func, SS              -47.9 ps, 67 ends     -128.3 ps, 101 ends   -104.8 ps, 27 ends
   Hold, func, SS               passed                -30.0 ps, 22 ends     -29.7 ps, 22 ends
   Hold, func, FF               -28.1 ps, 58 ends     -25.9 ps, 15 ends     -25.9 ps, 15 ends
   Setup, shift, SS             -48.3 ps              -41.9 ps, 42 ends     -18.4 ps, 15 ends
   Slew pins over, SS           38 (578.9 ps)         45 (422.9 ps)         45 (422.9 ps)
   Clock-pin slew at TT         10 pins (96.3 ps)     123 pins (114.6 ps)   123 pins (114.6 ps)
   ``CORE_CLK`` port skew, SS   66.8 ps               67.9 ps               67.9 ps 
   Parasitics                   3 unrouted nets       pass                  pass
   Corners                      pass                  pass                  pass
   ============================ ===================== ===================== =====================

The worst setup path of run 33 is a lane status output into a deskew slot
clock gate, whose clock arrives at 342 ps while the lane launches at
531.7 ps. The flat ``CORE_CLK`` figures of run 33 equal run 32's, since the
swaps touch no clock net. What this run points to, untried: size the lane
trunk's delay line to the routed arrival (the repeaters now make the
estimate about 12 ps a stage short), take the port registers of lanes 5 to
7 off the lane trunk, place hold buffers at the failing loads rather than
on shared drivers, and split the clock leaves before the tree's last repair
instead of on the routed database.

8. Fix Stages, Run 34
=====================

Two stages follow the threshold swaps (``flow/strg_top/fix.tcl`` and
``fix_route.tcl``). The fix stage reads the routed database with the
parasitics that the swap stage extracted from the same wires, and makes
three edits before it repairs.

The lane trunk's delay line is timed at each stage count, one BUFx2 stage
taken out at a time at the launch buffer's end, and set to the count with
the best worst setup slack at SS whose hold slack stays within 20 ps of
the routed top's. The trials of run 34:

::

   delay line less 0 stages: lane pins 531.8 ps, setup -104.76 ps, hold -29.70 ps
   delay line less 1 stages: lane pins 512.4 ps, setup -85.29 ps, hold -10.24 ps
   delay line less 2 stages: lane pins 493.0 ps, setup -65.87 ps, hold -1.18 ps
   delay line less 3 stages: lane pins 473.8 ps, setup -46.69 ps, hold -1.18 ps
   delay line less 4 stages: lane pins 454.6 ps, setup -37.74 ps, hold -1.18 ps
   delay line less 5 stages: lane pins 435.5 ps, setup -42.78 ps, hold -1.18 ps
   delay line less 6 stages: lane pins 416.7 ps, setup -59.18 ps, hold -1.18 ps
   delay line less 7 stages: lane pins 384.5 ps, setup -84.21 ps, hold -9.78 ps
   delay line set to 4 stages fewer; lane core_clk pins at 448.7 ps

Each stage moves the lanes by about 19.3 ps. Up to three stages, setup
gains what the lanes move, since the worst paths run from the lane status
outputs into the deskew slot clock gates; from five stages on, paths into
the lanes and into the port registers on the lane trunk set the worst
slack. The hold misses on the scan inputs of the port registers of lanes 6
and 7 went with the first two stages.

Clock nets whose register clock pins read more than 55 ps of slew at SS
are split: their sinks are parted in two by distance, and the far group
gets a BUFx12f of its own at its centre. At TT such a pin reads within 3%
of its SS slew (114.5 against 118.0 ps on ``u_matcher.differ_1_q[13]``),
because the wire sets it. Run 34 split 27 nets; the estimate then still
counted 186 pins over 55 ps, since a split net keeps its old extraction
until it is routed again.

Kept nets between two standard cells, with no port and no lane pin on
them, are opened to repair (96 in run 34): the lane output nets that leave
the top ran from the buffer at the lane's pin to the port buffer over such
a net, with up to 0.42 ns of slew. Repair then resized 11 cells and put 21
buffers on 113 nets for slew (45 pins over to 26, estimated), then 8
buffers, 16 upsizes, 111 flavour swaps and 34 pin swaps for setup, and 20
hold buffers:

::

   ---- after hold repair, changed nets estimated
   slow  max   worst    -24.45  tns     -150.66
   slow  min   worst      6.38  tns        0.00
   fast  max   worst     64.38  tns        0.00
   fast  min   worst      5.00  tns        0.00
   failing endpoints   setup 12 hold 0

Buffer removal is left out of setup repair: merging the two nets' global
routes stopped the first attempt with ``GRT-0703``. New and resized cells
(114 new, 27 resized or moved) are legalized with every other cell locked,
the global route is brought up to date, and the 344 nets whose pins
changed lose their wires; the route stage keeps every other wire. Its
first iteration met 3,357 violations, against 30,212 when the ECO route of
run 32 rerouted the whole top from its guides.

The route stage ended with 0 violations after 40 minutes at 14 threads,
against 78 for the ECO route of run 32, and its final stage read
-53.66 ps of setup (TNS -624.52 ps) and -10.62 ps of hold on the extracted
top: the routed changed nets cost about 29 ps of setup against the fix
stage's estimate. ``signoff`` runs of run 34's final database gave the
following, beside run 33.

.. table:: Sign-off groups of runs 33 and 34

   ============================ ===================== =====================
   Item                         Run 33                Run 34
   ============================ ===================== =====================
   Setup, func, SS              -104.8 ps, 27 ends    -27.6 ps, 54 ends
   Output setup, func, SS       -16.4 ps              -53.7 ps (``scan_out[12]``)
   Hold, func, SS               -29.7 ps, 22 ends     passed
   Hold, func, TT               -14.6 ps, 11 ends     -3.7 ps, 2 ends
   Hold, func, FF               -25.9 ps, 15 ends     -14.1 ps, 27 ends
   Setup, shift, SS             -18.4 ps, 15 ends     -0.3 ps, 1 end
   Slew pins over, SS           45 (422.9 ps)         28 (369.1 ps)
   Clock-pin slew at TT         123 pins (114.6 ps)   16 pins (91.0 ps)
   ``CORE_CLK`` port skew, SS   67.9 ps               67.8 ps
   Parasitics, corners          pass                  pass
   Routing                      6 of 6                6 of 6
   LVS                          7 of 7                7 of 7
   Equivalence, power           pass                  pass
   Gate simulation              not run               24 of 24
   IR drop, VSS and VDD         1.94%, 1.49%          1.94%, 1.49%
   DRC                          not run               3 of 3 (555 windows)
   ============================ ===================== =====================

The worst setup paths of run 34 still run from lane 7's ``st_block_lock``
into the deskew slot clock gates (-27.6 ps), beside a matcher register
(-23.1 ps) and the port offset registers of lane 6 from the timebase
(-19.6 ps). The hold misses at FF are all on AHB inputs (``haddr`` into
``u_ahb``), where the fix stage estimated +5.00 ps. The slew misses are
lane output nets into the port buffers and gates fed by lane outputs,
which repair reached only in part. The scan output ``scan_out[12]`` lost
37 ps: electrical repair put a buffer at the lane end of its long wire to
the port buffer, whose input still reads 369 ps of slew, the worst of the
top.

The first sign-off runs of the clocks, routing, IR drop (VDD) and DRC
groups on run 34, and the SS session of the top's views, stopped when the
disk filled; old scratch folders were removed and each was run again, with
the figures above. The views' marker, written by every corner's session,
had survived the failed SS session, so the flow now deletes the target of
any recipe that fails. The split clock nets took the clock-pin slew misses
at TT from 123 pins to 16; the worst left are the gated sequencer entry
trees. Port skew is unchanged: its worst register,
``gen_history[2].u_history.hist_next_entry[5]`` at 431.1 ps against a
mean of 498.9 ps, hangs on the register tree, which the fix stage left
alone.

The project's checks on run 34's final netlist: Gray-bus, scan shift (124
chains, longest 547 cycles) and four-state pass; flat ``CORE_CLK`` skew is
257.8 ps (382.4 to 658.6 ps, 238.5 ps on run 33); the split clock nets put
a buffer ahead of their far sinks and the lanes' ``core_clk`` pins moved
about 83 ps earlier (the fix stage's estimate), but which registers set the
new extremes was not read; flat timing reads -34.0 ps of
``CORE_CLK`` setup at SS (-111.5 ps on run 33), +6.1 ps of hold at SS, and
-11.9 ps (``CORE_CLK``) and -14.1 ps (HCLK) of hold at FF; the lane scan
input paths still read up to -278.7 ps at SS.

9. Second Fix Round, Run 35
===========================

A second round works on run 34's route (``flow/strg_top/extract.tcl``,
``fix2.tcl`` and ``fix2_route.tcl``). The extraction stage writes the
route's SPEF in a session of its own, and the fix stage reads the routed
database with it, so that only the nets it changes are estimated. The
first round gave a changed net its old wires' values, because the SPEF
annotates a net by name: a split clock net kept the load of all its old
sinks. The second round renames every net whose pins changed before the
SPEF is read. The routed database of run 34, as the stage read it:

::

   ---- routed database
   slow  max   worst    -53.66  tns     -624.52
   slow  min   worst      6.09  tns        0.00
   fast  max   worst     64.28  tns        0.00
   fast  min   worst    -11.87  tns      -32.41
   failing endpoints   setup 55 hold 17
   electrical          slew 28 capacitance 0

The round made four edits before it repaired:

- 19 clock nets whose register clock pins read over 52 ps of slew at SS
  were split again, as in the first round. The new clock nets are
  estimated on M5 (``set_wire_rc -clock -layer M5``), since the platform's
  default of 51 ohm/um is well above the routed clock wires.
- The 88 ``CORE_CLK`` port registers (launching to an output or capturing
  from an input, with the scan enables held as in functional mode) had a
  mean clock arrival of 534.9 ps at SS. The three more than 35 ps early
  got five BUFx2 stages on their own clock pins
  (``gen_history[2].u_history.hist_next_entry[5]`` at -75.0 ps took three),
  and the leaf clock buffers of the late ones went a size up (four
  buffers; ``u_matcher.g_stage_1[4].block_q[14]`` read +53.6 ps). A first
  attempt moved the late registers one level up their tree, which changed
  the trunk nets and the arrival of every register below them (hold TNS at
  FF to -3,198 ps in the estimate), and was dropped. The estimate then read
  the registers within 52.2 ps of their mean.
- Ten port nets from lane output buffers to port buffers whose inputs read
  over 250 ps of slew got a BUFx12f half way down the channel, at the
  port buffer's x (``scan_out[12]``: input slew 370 ps, output setup
  -53.66 ps to +2.83 ps in the estimate).
- Repair with margins of 10 ps (setup) and 8 ps (hold): 57 buffers and 36
  resizes for slew, 7 buffers, 26 resizes and 55 pin swaps for setup, and
  hold buffers, which leave 573 new cells named ``hold`` (the repair's
  message counts 20).

::

   ---- after hold repair, changed nets estimated
   slow  max   worst    -29.33  tns     -159.78
   slow  min   worst      8.33  tns        0.00
   fast  max   worst     64.28  tns        0.00
   fast  min   worst      8.02  tns        0.00
   failing endpoints   setup 12 hold 0
   electrical          slew 0 capacitance 0

Legalization moved no unchanged cell (671 new, 48 resized or moved), and
1,537 nets lost their wires. The first route stopped in its third
iteration with ``DRT-1231`` on the scan enable pin of
``u_deskew.g_hold[1].time_q[1]``, whose nets the round had not touched
and the router had taken up near a violation. The route stage now takes
up that register's nets as well; the second attempt went from 4,568
violations after its first iteration to 0, in 39 minutes at 14 threads
(peak 30.9 GB).

The final stage of run 35 reads -49.42 ps of setup (TNS -741.98 ps) and
-15.29 ps of hold on the extracted top, against -53.66 ps and -10.62 ps
on run 34. ``scan_out[12]`` now meets, and one pin is left over the slew
limit at SS (``place23760/A``, 324.2 ps, against 28 pins). The worst setup
paths are again lane 7's ``st_block_lock`` into the deskew slot clock
gates: the setup repair resized cells on the path, whose nets were routed
again and longer (``place25300`` from 89.6 to 120.3 ps). The worst hold
misses at FF are scan paths into the matcher trees that the round split
(``u_matcher.g_stage_1[5].block_q[30]/SI``, -14.83 ps, with its capture
clock 119 ps after the launch), where the fix stage's estimate had read at
least +8.02 ps, and the AHB inputs
(``haddr`` into ``u_ahb``, -12.55 ps), which neither round repaired.
The fix stages read the constraints before the SPEF, and the AHB inputs'
budget is taken at the mean HCLK arrival when the constraints are read. A
probe of run 35's final database that read the SDC before the SPEF put
the inputs' reference at 299.45 ps at FF and read +10.42 ps from
``haddr[5]`` into ``u_ahb.state_q[1]``, against 276.49 ps and -12.55 ps
with the SDC read after the SPEF, as sign-off reads it; freeing
``scan_en`` and ``test_mode`` changed neither figure. A fix stage must
read the constraints again once the SPEF is read, and no round has done
so yet.

``signoff`` runs of run 35's final database gave the following, beside
run 34. A first DRC run, beside the other groups at six jobs, was stopped
for time after 123 of its 555 windows; a second at 14 jobs took 55
minutes.

.. table:: Sign-off groups of runs 34 and 35

   ============================ ======================= =====================
   Item                         Run 34                  Run 35
   ============================ ======================= =====================
   Setup, func, SS              -27.6 ps, 54 ends       -49.4 ps, 53 ends
   Output setup, func, SS       -53.7 ps                met
   Hold, func, SS               met                     met
   Hold, func, TT               -3.7 ps, 2 ends         -3.4 ps, 2 ends
   Hold, func, FF               -14.1 ps, 27 ends       -14.8 ps, 27 ends
   Setup, shift, SS             -0.3 ps, 1 end          -0.03 ps, 1 end
   Slew pins over, SS           28 (369.1 ps)           1 (324.2 ps)
   Clock-pin slew at TT         16 pins (91.0 ps)       17 pins (77.2 ps)
   ``CORE_CLK`` port skew, SS   67.8 ps, 3 registers    50.5 ps, 1 register
   Parasitics, corners          pass                    pass
   Routing                      6 of 6                  6 of 6
   LVS                          7 of 7                  7 of 7
   Equivalence, power           pass                    pass
   Gate simulation              24 of 24                24 of 24
   IR drop, VSS                 1.94%                   1.94%
   DRC                          3 of 3 (555 windows)    3 of 3 (555 windows)
   ============================ ======================= =====================

The round traded: the electrical misses, ``scan_out[12]`` and most of the
port skew went, and the setup paths from lane 7's status output got worse
by 22 ps where repair resized their cells and the route lengthened their
nets. The port register left over the skew limit is
``u_matcher.match_valid[0]``, 50.5 ps after the mean, whose leaf clock
buffer the round had upsized. The clock pins over the TT slew limit are
the gated sequencer entry trees again (worst
``u_sequencer.g_entry[0].block_q[25]`` at 77.2 ps, 91.0 ps on run 34).

The project's checks on run 35's final netlists: Gray-bus, scan shift (124
chains, longest 547 cycles) and four-state pass; flat
``CORE_CLK`` skew is 271.5 ps (382.3 to 672.2 ps). Flat timing now reads
the constraints of each mode on the lane models first, as sign-off does,
and times the flat netlist against them: a port budget taken at a clock's
mean arrival had averaged every lane register in the flat session, about
200 ps later than the lane model's clock pin that sign-off takes, which
made up most of the lane scan-input misses of run 34 (-278.7 ps). A bad
input that gives lane 0's scan inputs 700 ps of input delay
(``tests/cases/scripts_flat_timing_lane_scan.sdc``) fails the check on
run 34's netlists at -303.7 ps (SS) and -305.2 ps (FF). On run 35, flat timing fails in
functional mode at SS on ``CORE_CLK`` setup (-56.3 ps) and the scan
inputs of lanes 3 and 5 (-57.4 and -89.2 ps), at FF on ``CORE_CLK`` hold
(-14.8 ps), HCLK hold (-14.2 ps) and lane 5 setup (-14.4 ps), and in shift
mode at SS on ``SCAN_CLK_CORE`` setup (-271.2 ps). The lane 5 scan input
``scan_in[63]`` reaches the lane through 50.2 fF and 7.35 kohm of top wire
with 824 ps of slew, which the lane models, with no slew limit on their
pins, hide from repair and sign-off. The shift miss is the reset path from
``core_rst_n``, which bypasses the synchronisers with ``test_mode`` set,
to ``gen_lane[0].u_elastic_buffer.present_q[72]``: 1052.3 ps, where the
top's and the lane's shift constraints each give their own part 800 ps.

10. Third Fix Round, Run 36
===========================

A third round on run 35's route (``fix3.tcl`` and ``fix3_route.tcl`` of
commit ``3262298``, after its own extraction) read the constraints after
the SPEF, so that the port budgets' mean clock arrivals came from routed
clocks as in sign-off. The stage then read the routed database exactly as
sign-off had (setup -49.42 ps, hold -14.83 ps at FF, the AHB inputs at
-12.55 ps, one slew pin). It split 18 clock nets whose register clock pins
read over 48 ps of slew at SS, upsized three late port register leaves
(``u_matcher.match_valid[0]`` to BUFx24), put a BUFx6f beside the driver
of six deskew slot gate enables (up to 173.4 ps of slew at the enable),
and applied the library's 320 ps slew limit to every pin, the lane models'
inputs among them (245 over 305 ps), before repairing with margins of
15 ps (setup) and 10 ps (hold). A first version moved the late port
registers one level up their tree instead, and the stage's estimate put
one of them 88.7 ps from the mean, so that version was not routed.

.. code-block:: text

   ---- after hold repair, changed nets estimated
   slow  max   worst    -15.97  tns      -81.37
   slow  min   worst     10.63  tns        0.00
   fast  max   worst    110.66  tns        0.00
   fast  min   worst     10.00  tns        0.00
   failing endpoints   setup 11 hold 0
   electrical          slew 0 capacitance 0

Slew repair put 482 buffers on 292 nets. The round added 1,095 cells and
changed 2,123 nets. The first route stopped with ``DRT-1231`` on the scan
enable pin of ``u_sequencer.hist_wr_valid[1]``, a register that the round
had not touched, after 31 minutes; with that register's nets taken up,
the second went from 13,013 violations to 0 in four iterations and 40
minutes at 14 threads (peak 28.8 GB).

.. table:: Final stage of runs 35 and 36, extracted, worst of SS and FF

   ============================ =============== ===============
   Item                         Run 35          Run 36
   ============================ =============== ===============
   Setup WNS                    -49.42 ps       -85.48 ps
   Setup TNS                    -741.98 ps      -936.70 ps
   Hold WNS                     -15.29 ps       -33.58 ps
   Worst AHB input hold, FF     -12.55 ps       -4.21 ps
   Slew pins over 320 ps, SS    1               0
   ============================ =============== ===============

The slot gate enables got worse. The new buffer, upsized to BUFx12f by
repair, drives the same 24.9 fF of wire to the gate, which still arrives
with 151.8 ps of slew after 50.5 ps of wire, and the routed wires from
lane 7's ``st_block_lock`` to the deskew logic take 38.3, 89.1, 112.0 and
82.0 ps in four stages. Hold failed at FF on scan and data inputs behind
the clock nets split again (``u_matcher.g_stage_1[5].block_q[32]/SI``,
-34.08 ps, read with the SPEF before the constraints), as in every round
that split clock nets on estimates. The reset bound from ``core_rst_n``
into ``gen_port[7]``'s offset registers went from -0.67 to -15.6 ps. Run 36 was not signed off, and the
final database stays on run 35's route. What the round showed stands for
a later run: the constraints must follow the SPEF, the lane pins' slew is
repaired with the limit applied to the design, and clock nets must not be
split on estimates in a round that repairs hold.

11. Hold and Slew Repair, Run 37
================================

Run 36 showed two ways in which every round had lost at its route: clock
nets split on estimates came out with other arrivals once routed, and the
constraints, read before the SPEF, took the port budgets' references
from estimated clocks. A repair stage on run 35's route
(``flow/strg_top/hold_fix.tcl`` and ``hold_route.tcl``) therefore leaves
every clock net as routed, reads the constraints after the SPEF, and
changes only data nets. It reads the routed database as sign-off does
(hold -14.83 ps at FF on 26 endpoints, the AHB inputs at -12.55 ps, one
slew pin). ``repair_design`` judged the one wire over the slew limit by
its estimate and left it, so the stage puts a BUFx12f half way along it:

.. code-block:: text

   place23760/A at 324.19 ps, repeater half way from wire41079
   ---- after hold repair, changed nets estimated
   slow  max   worst    -49.42  tns     -741.98
   slow  min   worst     10.64  tns        0.00
   fast  max   worst     71.30  tns        0.00
   fast  min   worst     10.00  tns        0.00
   failing endpoints   setup 53 hold 0
   electrical          slew 0 capacitance 0

Hold repair at a margin of 10 ps left 540 new cells and changed 1,082
nets. The route stage takes up the nets of the two registers on which the
earlier rounds' first routes had stopped with ``DRT-1231``, and went from
1,010 violations to 0 in four iterations and 38 minutes at 14 threads
(peak 28.3 GB). Its final stage reads -49.44 ps of setup (TNS
-667.81 ps, against -741.98 ps) and +3.21 ps of hold, against -49.42 ps
and -15.29 ps on run 35. Setup is left as it was: the worst paths are
still lane 7's ``st_block_lock`` into the deskew slot clock gates, which
no round has repaired.

``signoff`` runs of run 37's final database gave the following, beside
run 35. DRC was not run on run 37.

.. table:: Sign-off groups of runs 35 and 37

   ============================ ======================= =====================
   Item                         Run 35                  Run 37
   ============================ ======================= =====================
   Setup, func, SS              -49.4 ps, 53 ends       -49.4 ps, 49 ends
   Hold, func, TT               -3.4 ps, 2 ends         met
   Hold, func, FF               -14.8 ps, 27 ends       -5.6 ps, 1 end
   Setup, shift, SS             -0.03 ps, 1 end         met
   Slew pins over, SS           1 (324.2 ps)            none
   Clock-pin slew at TT         17 pins (77.2 ps)       17 pins (77.2 ps)
   ``CORE_CLK`` port skew, SS   50.5 ps, 1 register     50.5 ps, 1 register
   Parasitics, corners          pass                    pass
   LVS                          7 of 7                  7 of 7
   Equivalence, power           pass                    pass
   Gate simulation              24 of 24                24 of 24
   Routing                      6 of 6                  6 of 6
   IR drop, VSS                 1.94%                   1.94%
   ============================ ======================= =====================

The hold miss left is ``haddr[15]`` into ``u_ahb.dp_addr_q[15]``
(-5.6 ps), whose new hold buffer drives a routed wire faster than its
estimate. The clock figures are run 35's, since the stage changed no
clock net.

The project's checks on run 37's final netlists: Gray-bus, scan shift (124
chains, longest 547 cycles) and four-state pass, and flat ``CORE_CLK`` skew is 271.4 ps (382.3 to 672.1 ps). Flat
timing fails in functional mode at SS as on run 35 (``CORE_CLK`` setup
-56.3 ps, the scan inputs of lanes 3 and 5 at -57.4 and -89.2 ps), at FF
on HCLK hold (-5.6 ps, the same ``haddr[15]`` path) and lane 5 setup
(-14.4 ps), where ``CORE_CLK`` hold now meets, and in shift mode at SS on
``SCAN_CLK_CORE`` setup (-271.2 ps).
