..
   ============================================================================
   top_planned_tree.rst  Top run 41, planned tree to sign-off
   ============================================================================

==========================
Top Planned Tree Route
==========================

1. Changes
==========

Run 41 takes run 39's placement (RTL ``9ea54dc``, flow ``9728e3f``) from
the tree stage on, with three changes.

- The planned ``CORE_CLK`` tree, with each split leaf's far group fed
  beside its leaf (commit ``f5c106c``, Top CORE_CLK Tree Built to a Plan,
  section 5).
- The lane's timing models of run 38, rewritten without the removal check
  at the reset synchronisers (commit ``b0728b7``, Shift Mode Reset Budget,
  section 5). Every top stage from the tree on now hashes the models.
- A stage after the tree, ``4_1_shift_hold``, which delays the eight lane
  reset pins for hold in shift mode, and setup repair by sizing in the ECO
  stage.

The tree stage is the trial of section 5 of the clock plan record, run at
five threads on run 39's ``3_place.odb`` with the lane's models before
the reset arcs changed. Its database was taken over, because the change
touches only the reset pins' hold arcs, which the functional constraints
do not check. Make holds it with ``-o build/strg_top/4_cts.odb``; a
rebuild from the committed files runs the stage again on the new models.
The later stages ran at twelve threads.

2. Stages
=========

The following table gives each stage's own report, setup at SS and hold
at FF, with estimates up to global route.

.. table:: Run 41 by stage

   ===================== ============ ============ ============ ============ ==========
   Stage                 Setup WNS    Setup TNS    Hold WNS     Area (um2)   Overflow
   ===================== ============ ============ ============ ============ ==========
   ``4_cts``             -25.40       -220.63      -12.49       123,363      --
   ``5_1_grt``           -78.36       -1,111.39    -39.04       123,438      0
   ===================== ============ ============ ============ ============ ==========

At global route the worst setup path ends at ``scan_out[62]``, a lane 5
scan output timed in the functional mode with ``scan_en`` free, and 22
endpoints fail after repair (411 before). Setup read -186.09 ps before
repair, against -25.40 ps at the tree stage on placement estimates, the
worst then at ``u_matcher.differ_1_q[140]``.

The shift-mode stage put seven buffers on each lane reset and reported
nothing else, since it times the shift mode alone (Shift Mode Reset
Budget, section 5).

3. Detailed Route
=================

The detailed route started with no overflow and setup at -78.36 ps on
global-route estimates, which is not nearly met. A new placement would
have taken about two hours more, so the route went ahead, and the ECO
stage on the extraction takes the rest. It ended with 0 violations after
77.9 minutes at twelve threads (27,736 after the first pass), with
1,524,692 um of wire and 1,026,578 vias, at a peak of 28.1 GB.

The route stage's database held the delay lines under names built from a
whole Tcl dictionary (``lane1_rst_delay_net_0 7 1 3``), and the SPEF of the
extraction stage stopped at the first of them. The 56 cells and 56 nets
were renamed on the routed database by ``dbInst rename`` and ``dbNet
rename`` to the names that the corrected stage gives
(``lane1_rst_delay_net_3``), which changes no cell, connection or wire,
and the stage script was corrected (commit ``d89bb23``). Make holds the
renamed database with ``-o build/strg_top/5_2_route.odb``; a rebuild runs
the stages from ``4_1_shift_hold`` again.

4. ECO Stage
============

The ECO stage read the route's extraction, then the constraints. The
following table gives its reports, with new nets estimated.

.. table:: Run 41 ECO stage, SS setup and hold at both corners (ps)

   ============================== ========== =========== ========= ========= ===========
   Step                           Setup WNS  Setup TNS   Hold, SS  Hold, FF  Failing
   ============================== ========== =========== ========= ========= ===========
   Routed and extracted           -115.91    -8,111.56   -37.90    -44.22    312, 535
   Electrical repair              -115.91    -9,100.94   -37.90    -44.22    277, 536
   70 slew repeaters              -61.23     -2,198.37   -37.90    -44.22    115, 536
   Setup repair by sizing         -25.11     -60.54      -37.90    -44.22    6, 536
   Hold repair (285 buffers)      -25.04     -60.43      +13.04    +10.00    6, 0
   ============================== ========== =========== ========= ========= ===========

Failing endpoints are given as setup, hold. Against run 39's ECO stage
(-77.54 ps setup and 18,885 new cells after hold repair), the planned tree
left hold at -44.22 ps on 535 endpoints instead of -107.40 ps on 4,162,
and the stage added 2,544 cells. The slew repeaters took most of the
setup misses, which ran through the long port and lane input nets. The
six setup misses left are three ``u_matcher.differ_1_q`` bits (worst
-25.04 ps at bit 125) and the enables of two deskew slot clock gates
(-10.06 ps).

5. ECO Route
============

The first ECO route of the changed nets started from 11,531 violations
after its first pass over the whole top (33 minutes at twelve threads),
and had 518 left after the first optimization pass. In the second it
stopped with ``DRT-1231``, ``u_matcher.g_stage[1].g_word[3].value_q[5]``
pin ``SI`` without an access point. The stage's retry, which takes up the
wires of the named cells' nets and routes again, found no cell in the
error's returned text, which holds only the code, so the stage failed
about 70 minutes in and saved nothing. A second attempt, with the retry
reading the stage log (commit ``94f5d04``), was stopped with the session.

Each incremental route of an ECO round on this top (runs 35, 36 and 41)
has stopped with ``DRT-1231`` on a net that the round had not touched, and
run 41's had taken as long as the whole route of the placed top by its
second optimization pass. The stage now takes up the wires of every
signal and clock net and routes the top again from the guides that the
ECO stage keeps for each net (commit ``b7d18f9``); the retry reads the
stage's output as well as its log, since the log is written in blocks.
The wires of 94,153 nets were taken up, and the route went from 28,749
violations after its first pass to 3,826, 2,115, 47, 1, 1 and 0, in 78.2
minutes at fourteen threads, with 1,527,103 um of wire and 1,045,549 vias,
at a peak of 28.9 GB.

6. Final Stage
==============

The final stage placed 422,709 fillers and extracted the top. Its report
reads -97.74 ps of setup at SS (TNS -12,238.61 ps, 388 endpoints), -6.67
ps of hold at FF (3 endpoints), 8 pins over the slew limit, and 123,669
um2 of cell area (47% of the core).

.. table:: Run 41 after the ECO stage (ps)

   ================================== ========== ============ ========= =========
   Parasitics                         Setup WNS  Setup TNS    Hold, SS  Hold, FF
   ================================== ========== ============ ========= =========
   ECO stage, changed nets estimated  -25.04     -60.43       +13.04    +10.00
   ECO stage, extraction read again   -53.96     -1,150.14    +13.04    -13.85
   Final, placement estimates         -87.01     -6,092.19    -18.86    -70.91
   Final, extracted                   -97.74     -12,238.61   +12.82    -6.67
   ================================== ========== ============ ========= =========

The second row comes from the corrected ECO stage of commit ``c30fdc4``
run again on run 41's route as a trial, which makes the same repairs and
then reads the route's extraction again. The last two rows are one
session on the final database (``openroad``, final database, constraints
read after the parasitics).

The worst path of the final top is the functional reset bound: 800 ps from
``core_rst_n`` to ``gen_port[7].u_port.settle_count_q[0]``, across the
die through fourteen reset buffers, which reads -97.7 ps. On the route's
own extraction the same path read -71.2 ps; the ECO stage put a
repeater on the first long net (23.5 ps more on the routed wire) and
estimated the path at +16.49 ps, because repair estimates every net whose
driver it resizes or buffers. On two of that path's nets the placement
estimate reads 19% and 25% less wire capacitance than the extraction
(20.08 against 26.80 fF, 7.19 against 8.91 fF). In the ``CORE_CLK``
group, ``u_matcher.differ_1_q[125]`` reads +37.2 ps on placement
estimates and -49.3 ps extracted, and its required time is 59 ps earlier
on the extracted clock nets. Sizing on estimates therefore leaves the top about 70 ps
short of what it reports, and no sizing round has yet been judged on the
extraction of its own route.

The ECO stage's slew repeaters treated five lane scan outputs
(``gen_lane[5]`` ``scan_out[2]`` and ``[11]``, ``gen_lane[7]``
``scan_out[0]``, ``[1]`` and ``[8]``) as sinks: each lane output moved onto
its repeater's output net, which then had two drivers, and the net that
fed the repeater had none. The functional netlist is untouched, so
equivalence passes, but five scan chains are broken in run 41. The stage
now gives a driver pin a repeater that takes all its sinks, and stops if
any repeater net has other than one driver (commit ``c30fdc4``); that
check stops on run 41's ECO database (``slew_repeater_1/A`` on a net with
no driver).

7. Sign-off and Checks of Run 41
================================

A whole ``signoff run signoff/strg_top.toml -j 8 --record`` ran on run 41's
final database (commit ``b7d18f9``), with the top's views written on it
beforehand. The groups gave the following.

.. table:: Sign-off groups on run 41

   ============== ============ ==================================================================
   Group          Result       Figure
   ============== ============ ==================================================================
   lock           pass         2 of 2
   size           pass         2 of 2
   design         pass         14 of 14
   structure      fail         5 of 7: five repeater inputs undriven and five nets with two
                               drivers, the lane scan outputs of section 6
   bench          pass         24 of 24
   equiv          pass         6 of 6, with scan_en and test_mode at 0
   placement      pass         4 of 4
   crossings      pass         13 of 13
   coverage       pass         3 of 3
   parasitics     pass         3 of 3
   electrical     fail         7 of 13: 8 pins over the slew limit at SS (worst
                               ``gen_lane[5].u_lane/scan_in[8]``, 382.0 ps against 320 ps), 3 at
                               TT and FF, in both modes
   slack          fail         42 of 45: func setup at SS -83.3 ps, ``core_rst_n`` into
                               ``gen_lane[0].u_lane/core_rst_n``, 117 of 34,330 endpoints,
                               TNS -2,003 ps; hold at FF -6.7 ps in both modes on 3 endpoints
                               (``gen_history[3].u_history.hist_rd_data[10]`` scan input)
   corners        pass         11 of 11
   gatesim        pass         24 of 24
   power          pass         12 of 12
   grid           pass         7 of 7
   rtl            pass         6 of 6
   ir             pass         2 of 2
   macros         pass         11 of 11
   exceptions     pass         3 of 3
   clocks         fail         15 of 16: ``CORE_CLK`` port skew 60.6 ps against 50 ps, 17 of
                               86 port registers over (``core_scan_q[20]`` at 390.3 ps, mean
                               450.8 ps)
   constrained    fail         17 of 19: ``scan_out[62]``, ``[71]``, ``[84]``, ``[85]`` and
                               ``[92]`` unconstrained in both modes, the outputs of the five
                               broken chains
   sdc            pass         29 of 29
   mutants        pass         2 of 2
   lvs            pass         7 of 7
   routing        pass         6 of 6
   drc            pass         3 of 3, on 555 windows
   levels         pass         1 of 1, the lane's whole run of run 38
   goals          pass         4 of 4
   record         --           15 figures written to ``runs/signoff.csv``
   ============== ============ ==================================================================

The verdict is ``SIGNOFF FAIL strg_top (not signed off): 24 passed;
failed: structure, slack, clocks, electrical, constrained``. The run took
164 minutes at eight jobs, DRC most of it, beside the second repair stage
and CI. Its figures: 207.2 mW at the workload, ``cell_area_um2`` 12,896,
1,527,100 um of wire, 69,007 timed endpoints, 21 exceptions on 8,111
endpoints.

The project's checks on the same database (``make -f flow/checks.mk``,
extracted, SS unless named):

- Clock skew (``clock-skew``): ``CORE_CLK`` arrives from 359.8 to 561.0
  ps flat, a skew of 186.1 ps against 100 ps, with insertion within the
  600 ps limit; each ``LANE_CLK`` 55.3 ps and 263.9 ps. The tree stage had
  estimated 92.9 ps and 532.0 ps on the same tree (section 1).
- Gray pointer buses (``gray-bus``): 16 buses within 800 ps and a spread
  under 200 ps, pass.
- Flat timing (``flat-timing``): func at SS fails ``CORE_CLK`` setup at
  -60.2 ps (TNS -10,183.9 ps), every lane clock and all hold met; func at
  FF fails ``CORE_CLK`` hold at -6.7 ps; shift at SS and FF meets setup
  and fails hold at the first stage of each lane's reset synchroniser
  (``u_lane_reset.stage_q[0]``, -27.7 to -30.0 ps at SS, -35.3 to -36.3
  ps at FF) and on ``SCAN_CLK_CORE`` (-0.9 ps at SS, -20.7 ps at FF). The
  lane's models are written without that removal check (Shift Mode Reset
  Budget, section 5), and the top's shift constraints keep it, so the
  flat run and sign-off disagree on it; against run 37 (-178.9 and -110.4
  ps) the delay lines of ``4_1_shift_hold`` took 150 ps and 74 ps off.
- Scan shift (``scan-sim-top``): fails, five chain faults, the chains
  broken by the ECO stage's repeaters.
- Four-state (``four-state-top``): pass, every top control output known
  for 400 core cycles after reset.
- SLVT share (``slvt-share``): 6.3% of the top's cells at the final
  stage (6,072 of 95,797), pass.

8. Second Repair
================

A stage after the ECO route, ``5_6_eco_fix`` (commit ``d024c4d``),
reads that route's own extraction and repairs with moves that keep almost
every wire, reading the extraction again after each repair so that each figure
stands on routed wires wherever the wires stay. It ran at six threads on
run 41's ECO route, held by ``make -o``.

.. table:: Run 41 second repair stage, SS setup and FF hold (ps)

   ===================================== ========== ============ ========= ===========
   Step                                  Setup WNS  Setup TNS    Hold, FF  Failing
   ===================================== ========== ============ ========= ===========
   ECO route, extracted                  -97.74     -12,238.61   -6.67     388, 3
   Five scan repeaters turned round      -97.74     -12,238.61   -6.67     388, 3
   Threshold swaps (636), read again     -72.14     -4,700.37    -6.67     146, 3
   Threshold swaps (4 more), read again  -72.14     -4,700.99    -6.67     146, 3
   8 slew repeaters                      -72.14     -4,700.99    -6.67     146, 3
   137 hold buffers, estimated           -72.14     -4,700.99    +10.00    146, 0
   137 hold buffers, read again          -72.14     -4,700.99    +1.69     146, 0
   ===================================== ========== ============ ========= ===========

Failing endpoints are given as setup, hold. No pin is over its slew or
capacitance limit after the repeaters. The stage added 241 cells, moved
none of the 95,797 others, and left 492 nets to route (123,688 um2).
Threshold swaps keep each cell's footprint, so their wires stay and the
setup figure is the extraction's (repair reports 0 cells sized up or down,
636 and then 4 threshold swaps). The worst paths left are the functional
reset bound from ``core_rst_n`` into ``gen_port[7]`` (-72.14 ps), whose
buffers were SLVT before the swaps but for the last few cells, and
``u_matcher.differ_1_q[125]`` (-49.34 ps).

The route of the changed nets (``5_7_fix_route``) keeps every other wire.
It was started three times beside the sign-off run and stopped each time
in its first pass: at six threads at 30 GB, at seven threads when less
than 1 GB of the machine's memory was left, and at eight threads once
``make layout-pictures`` had started it through its dependency on the
final database. A fourth start, alone at fourteen threads after the
sign-off run, counted 1.6 million violations at a fifth of its first pass
and was stopped: the stage had extracted the route in its own session and
then saved the database, and the extraction drops the router's patches,
as the ECO stage of run 29 had shown (Top Routed Checks and ECO Repair,
section 2). The extraction is now a stage of its own, ``5_6_extract``,
whose SPEF the repair stage reads. Run again from it at fourteen threads,
the repair stage gave the same figures as the table above and a database
of 200.6 MB, against 202.2 MB for the ECO route and 261.9 MB for the first
version. The second repair has no routed or signed-off result.
