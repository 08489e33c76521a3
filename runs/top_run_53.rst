..
   ============================================================================
   top_run_53.rst  Deskew slot register, lane run 52 and top run 53
   ============================================================================

=====================================
Lane Run 52 and Top Run 53
=====================================

1. Deskew Slot Register
=======================

The sign-off of top run 50 (RTL ``1dbd88d``) failed setup at SS by
-195.12 ps on 143 endpoints, the worst from ``u_deskew.link_shadow_q[9]``
into the enable of ``u_deskew.g_slot[3].u_slot_gate``, and run 51's
sign-off read -154.05 ps from ``u_deskew.g_hold[4].type_q[0]`` into the
same enable. The slot decision ``take`` was the enable of the slot clock
gates, which the tree clocks ahead of the registers that launch the
decision, and the start-up mends of commits ``f556492`` and ``2d54ecc``
lengthened it.

Commit ``1dc0a62`` opens each slot clock gate on its lane's held-block
flag, a register output, and lets ``take`` select the load at the slot
registers' data inputs. Every take has a held block, so the registers load
the same blocks in the same cycles. The compares of the discard count at
the deskew range, the hunt's cycle count at 16,383 and that count at each
coding's lock wait are registered with their counts, one cycle ahead of
their use (Arenite-STRG Specification, section 5.2).

The change was checked by the deskew unit test and the other tests of
``tests/unit/run_topb.sh``, by a co-simulation of the new module against
the previous one outside the project (Verilator, random link loads, lock
and readiness changes, resets, and marker phases with one member absent;
six seeds, 12.3 million cycles, identical outputs in every cycle once the
unreset slot data was first loaded), and by the top bench (24 of 24) with
mutants and coverage. The mutant run left one new control survivor, the
inverted 128b/130b lock-wait compare (106). The top bench's ``lock_wait``
step, at the end of the ``two_links`` run, now catches it (commit
``4414a69``: 28 of 30 and 19 of 20).

2. Lane Run 52
==============

The lane was built again from synthesis with an empty build folder (flow
of commit ``f13957b``, lane RTL ``75821e8``) at eight threads, and repeats
runs 44, 47 and 49 exactly: 42,402 cells and 5,336.1 um2 at synthesis,
+4.37 ps setup and +11.24 ps hold after the tree, +3.89 ps and +12.00 ps
at global route, and +1.87 ps setup and +9.94 ps hold on the final
database with 6,121 um2 of cells. Its views were written one corner a
session, and ``signoff run signoff/strg_lane.toml -j 3`` read ``SIGNOFF PASS
strg_lane: 28 passed``.

3. Top Run 53 to Detailed Route
===============================

Run 53 takes RTL ``1dc0a62`` and lane run 52's views through the flow of
commit ``fa83ea7`` at twelve threads. That flow is run 50's with one change
in the tree stage: every lane scan port gets a BUFx6f beside its lane pin
as well as its port buffer, because run 50's sign-off missed output setup
by 64.3 ps where lane 3's ``scan_out[1]`` drove its whole channel wire.

.. table:: Run 50 and run 53 by stage, setup at SS and hold at FF (ps)

   ================ ======================== ========================
   Stage            Run 50 (RTL ``1dbd88d``) Run 53 (RTL ``1dc0a62``)
   ================ ======================== ========================
   Synthesis        66,692 cells, 30,772 um2 67,247 cells, 30,890 um2
   ``3_place``      -268.18                  -271.32
   ``4_cts``        -72.82, hold -71.81      -26.28, hold -10.07
   ``5_1_grt``      -99.43, hold -108.76     -47.27, hold -34.81
   ``5_2_route``    0 violations             0 violations
   ================ ======================== ========================

After the tree the deskew's slot registers take the place of the slot
clock-gate enables: on the shift-hold stage's database the worst of them
reads -20.3 ps (``u_deskew.g_slot[5].block_q[72]`` at its data input) on
placement estimates, and no slot clock-gate enable is among the 25 worst
endpoints. Global route ended with no overflow (1,699,122 um), and the
detailed route with 0 violations, 1,517,836 um of wire and 1,032,582 vias
in 47 minutes (27.2 GB at its peak).

4. Lane Scan Wires
==================

At run 53's global route the scan ports still missed output setup
(-48.1 ps at ``scan_out[63]``), and all 53 of the stage's slew misses were
inputs of port and lane-pin buffers. The wire from the lane-pin buffer
along the lane's north edge and down the channel to the port buffer is up
to 215 um long: at ``scan_out[63]`` it carried 40.7 fF and took 147 ps, with
441 ps of slew at the port buffer.

.. code-block:: text

   lane_pin_buffer_15526600/Y (BUFx6f_ASAP7_75t_SL)   40.7 fF  27.5   502.7
   port_buffer_119526599/A                           441.5   147.0   649.7
   scan_out[63] (out)                                          718.1
                                                   slack (VIOLATED) -48.1

Commit ``c21dcfa`` puts a BUFx6f half way along each such wire. It was
judged on run 53's placement with the tree, shift-hold and global-route
stages run again at three threads in a separate build (run 53t): the stage reads
-44.59 ps setup and -34.24 ps hold against -47.27 and -34.81 ps, 1 slew
miss against 53, and on a fresh global route every ``scan_out`` port meets
output setup (``scan_out[63]`` arrives at 663.3 ps against 670.0 ps
required). Run 53 itself goes on without it.

5. ECO Stages
=============

The ECO stage (``5_4_eco``) is run 50's. On the route's extraction it read
-142.46 ps setup at SS on 155 endpoints (TNS -2,585.66 ps, against
-21,090.43 ps on run 50) and -51.13 ps hold at FF. Its clock balance found
``CORE_CLK`` spread from 342.3 to 533.9 ps on the rising edge (191.6 ps)
and brought it to 86.2 ps with 1,131 delay stages on estimated nets.

.. table:: Run 53 ECO stage, SS setup and hold at both corners (ps)

   ====================================== ========== ============ ========= =========
   Step                                   Setup WNS  Setup TNS    Hold, SS  Hold, FF
   ====================================== ========== ============ ========= =========
   Routed and extracted                   -142.46    -2,585.66    -50.92    -51.13
   Clock balance                          -142.46    -11,378.46   -27.38    -57.82
   Electrical repair                      -142.46    -11,341.24   -27.38    -57.82
   Slew repeaters                         -73.50     -10,786.84   -27.38    -57.82
   Setup repair by sizing                 -16.39     -37.75       -27.38    -57.82
   Hold repair (108 HB4xp67)              -16.39     -37.75       +10.42    +10.00
   Extraction read again                  -36.94     -625.45      +10.42    -17.47
   ====================================== ========== ============ ========= =========

The worst setup endpoint after it, the lane port offsets of lane 7 at
-36.94 ps, lies on the 800 ps reset bound through the core reset
synchroniser's test bypass, which the flow times because it frees
``test_mode``, and which sign-off's ``func`` mode holds off. The ECO route
(``5_5_eco_route``, every wire taken up) ended with 0 violations,
1,556,322 um of wire and 1,088,013 vias in 52 minutes. On its own
extraction, in ``func`` mode with ``scan_en`` and ``test_mode`` held at 0
as sign-off holds them, the top reads -103.02 ps setup at SS (TNS
-14,286.39 ps, 582 endpoints) and -46.48 ps hold at FF (-54.41 ps at SS,
1,426 endpoints). The worst setup paths are launched late and captured
early by the routed tree:

.. code-block:: text

   u_matcher.differ_1_q[140]/D        launch 566.5 ps (g_slot[0])  capture 443.2 ps  -103.0
   u_deskew.g_slot[3].time_q[4]/D     launch 582.3 ps (port_lock)  capture 422.0 ps   -96.2
   u_sequencer.pair_time_q[5]/D       launch 587.7 ps (g_slot[1])                     -82.6

The slot decision into the slot register's data input (``take`` through
its load select) takes 904 ps from ``gen_port[0].u_port.port_lock`` and
would meet with the launch and capture clocked together. The misses left
on the current RTL are therefore those of the routed ``CORE_CLK`` tree,
whose registers the clock balance put within 86.2 ps on placement
estimates and which spread again once routed, as in runs 41 and 50
(flat skew 186.1 ps and 180.4 ps).

The second repair (``5_6_eco_fix``) started from those figures. Its clock
balance found ``CORE_CLK`` spread from 433.9 to 575.4 ps rising (141.5 ps)
and 449.2 to 610.3 ps falling, and brought the spread to 90.4 and 96.9 ps
with 1,324 delay stages on estimated nets, the latest falling arrival
already past the 600 ps insertion limit.

.. table:: Run 53 second repair, SS setup and hold at both corners (ps)

   ====================================== ========== ============ ========= =========
   Step                                   Setup WNS  Setup TNS    Hold, SS  Hold, FF
   ====================================== ========== ============ ========= =========
   ECO route, extracted                   -103.02    -14,286.39   -54.41    -46.48
   Clock balance                          -91.17     -3,178.58    -16.30    -37.99
   Threshold swaps, two passes            -59.81     -1,386.38    -16.30    -37.99
   Slew repeaters                         -59.81     -1,384.41    -16.30    -37.99
   Hold repair                            -59.81     -1,616.40    +11.89    +10.00
   Extraction read again                  -59.81     -1,653.38    +11.89    -19.66
   ====================================== ========== ============ ========= =========

Its route (``5_7_fix_route``, the changed nets only) ended with 0
violations, 1,562,962 um of wire and 1,117,214 vias in 38 minutes. On its
extraction, in ``func`` mode with ``scan_en`` and ``test_mode`` held at 0,
the top reads -62.23 ps setup at SS (``status_data_q[8]``, then the
sequencer's ``pair_time_q`` at -60.15 ps and ``u_matcher.differ_1_q[140]``
at -55.87 ps) and -25.93 ps hold at FF (-37.76 ps at SS), with 4 pins over
the slew limit; every bounded path meets there (the lane reset pins by
29.7 ps), and ``gen_port[7].u_port.port_offset[1]`` meets by 248.8 ps.

The third repair (``5_8_eco_hold``) held the 7,173 barred cells during
sizing, resized 164 cells, put in 4 slew repeaters and HB4xp67 hold cells,
and left the barred cells unchanged. With its changed nets estimated and
every other net extracted, it reads +7.78 ps hold at FF and +11.40 ps at
SS, no slew or capacitance miss, and -60.82 ps setup at SS on the flow's
constraints, where ``test_mode`` is free; that worst endpoint is the
reset bound into ``gen_port[7].u_port.port_offset[1]`` through the test
bypass, and the worst ``CORE_CLK`` endpoint reads -9.23 ps
(``gen_port[6].u_port.port_offset[15]``).

.. table:: Run 53 second route and third repair, SS setup and hold at both corners (ps)

   ====================================== ========== ============ ========= =========
   Step                                   Setup WNS  Setup TNS    Hold, SS  Hold, FF
   ====================================== ========== ============ ========= =========
   Second repair's route, extracted       -62.23     -2,929.33    -37.76    -25.93
   Sizing, barred cells held              -60.82     -1,333.08    -37.76    -25.93
   Hold repair, extraction read again     -60.82     -1,333.08    +11.40    +7.78
   ====================================== ========== ============ ========= =========

Its route (``5_9_hold_route``) was still running when this record was
written, and the run was stopped there. Run 53 has no final database,
GDS, views or sign-off.

6. Not Run
==========

Nothing of run 53 after its third repair was run: that repair's route,
the final stage and GDS, the views, ``signoff run``
and ``make -k checks`` (flat timing, ``CORE_CLK`` skew and insertion, scan
shift, four-state and Gray buses at the top). Clock-pin slew was read at
SS only, on the detailed route's extraction (74.7 ps at worst, at
``u_sequencer.g_entry[4].time_q``), and not at TT, where sign-off reads
it. The Gray pointer bus report and the layout pictures still show run 41,
since their generators read a top final database. The tree with the
channel repeaters (commit ``c21dcfa``) has been judged at global route
only. ``make signoff`` was not run whole: from an empty build folder it
takes about eight hours on this machine. The co-simulation of the deskew
against its previous RTL ran outside the project and is not part of it.
