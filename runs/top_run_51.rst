..
   ============================================================================
   top_run_51.rst  Sign-off of top run 50, and top run 51's third repair
   ============================================================================

================================
Top Run 50 Sign-off and Run 51
================================

1. Run 50: Views, Sign-off and Checks
=====================================

On top run 50's final database (RTL ``1dbd88d``, flow ``f13957b``, lane run
49's views; Lane Run 49 and Top Run 50 record) ``make top-views`` wrote the
three timing views, one session a corner, in 5 minutes, and ``signoff run
signoff/strg_top.toml -j 8 --record --out build/signoff/strg_top`` ran in 76
minutes (commit ``94fedc6`` holds the figures it wrote to
``runs/signoff.csv``). Its verdict is ``SIGNOFF FAIL strg_top (not signed
off): 26 passed; failed: slack, clocks, electrical``.

Passed, among the 26: structure, bench (24 of 24), equiv (6 of 6),
crossings, coverage (99.4% lines, 98.6% branches), placement, power
(212.06 mW, 202.70 mW of it in macros, each lane counted at its own run's 19.52 mW), parasitics, corners,
gatesim (24 of 24), grid, ir (1.05%), rtl, exceptions, constrained, sdc,
macros, lvs (7 of 7), mutants (93.3% of all, 95.0% of control), routing (6
of 6, 1,563,100 um), drc (3 of 3), levels and goals (4 of 4, die 267,365
um2). ``CORE_CLK`` port skew passes at every corner (37.6 ps at SS against
50 ps).

.. table:: Run 50 sign-off, failing items

   ============================ ===================================================================
   Item                         Figure
   ============================ ===================================================================
   setup/func/SS                -195.12 ps, ``u_deskew.link_shadow_q[9]`` into the enable of
                                ``u_deskew.g_slot[3].u_slot_gate``; 143 of 34,334 endpoints
   output_setup/func/SS         -64.3 ps, ``gen_lane[3].u_lane/scan_out[1]`` to ``scan_out[37]``
   hold, both modes             -61.09 ps at SS, -33.66 ps at TT, -31.41 ps at FF; at SS
                                ``u_deskew.g_slot[3].block_q[111]`` into the scan input of
                                ``u_matcher.g_shadow[0].one_q[104]``
   clocks, slew at TT           96.6 ps against 60 ps, 6 register clock pins behind
                                ``u_deskew.g_slot[3].u_slot_gate``
   electrical, slew             9 pins over 320 ps at SS, worst ``place22512/A`` at 354.6 ps
   ============================ ===================================================================

``make -k checks`` on the same database took 22 minutes. Scan shift
passes on both levels (the top's 124 chains and all 15,253 scan flops,
longest 548 cycles), four-state passes on both levels, and the 32 Gray
pointer and phase buses pass (at most 127.6 ps, spread 44.2 ps). Flat
``CORE_CLK`` skew fails (527.7 to 748.0 ps, 180.4 ps of skew and 748.0 ps
of insertion, falling edge; every ``LANE_CLK`` passes at 49.5 ps and 258.1
ps). Flat timing fails: func at SS setup -195.1 ps (``CORE_CLK``), -22.1
and -2.9 ps at the ``scan_out`` ports of lanes 3 and 5, hold -61.1 ps;
func at FF hold -31.4 ps; shift hold at the lanes' reset synchronisers
(-7.2 to -12.5 ps at SS, -25.4 to -28.0 ps at FF), on ``core_rst_n`` into
lane 5's core reset synchroniser (-23.6 ps at SS) and at
``u_sequencer.time_high_q`` (-14.8 ps at FF).

The clock arrivals (``make -f flow/checks.mk clock-arrivals``) show the
cause of the hold miss: the second repair's clock balance had estimated
its 1,648 new delay stages' nets by placement, and 86.2 ps of spread with
the latest register at 633.0 ps; routed, the top's registers spread from
527.7 to 703.2 ps on the rising edge.

2. Run 51: Third Repair Stage
=============================

Run 51 is run 50 with the stages ``5_8_extract``, ``5_8_eco_hold`` and
``5_9_hold_route`` of commit ``83c5574`` between the second repair's route
and the final stage, at twelve threads. The stage leaves every clock net
as routed. Its first reading equals sign-off's on run 50 (-195.12 ps
setup and -61.09 ps hold at SS, -31.41 ps hold at FF).

.. table:: Run 51 third repair, SS setup and hold at both corners (ps)

   ====================================== ========== ============ ========= =========
   Step                                   Setup WNS  Setup TNS    Hold, SS  Hold, FF
   ====================================== ========== ============ ========= =========
   Second route, extracted                -195.12    -18,769.30   -61.09    -31.41
   Sizing, barred cells held              -168.69    -8,917.58    -61.09    -31.55
   8 slew repeaters                       -168.69    -8,864.42    -61.09    -31.55
   Hold repair (1,521 HB4xp67)            -168.69    -8,932.01    +10.07    +10.00
   Extraction read again                  -168.69    -8,864.42    +10.07    +6.40
   ====================================== ========== ============ ========= =========

7,997 instances of barred cells were held during sizing, and all stood
unchanged after the stage; 190 cells were resized or moved. The stage took
11 minutes, and its route (only the 3,474 changed nets without wires) 33
minutes, with 0 violations, 1,565,521 um of wire and 1,114,998 vias, at a
peak of 28.1 GB. A first attempt at that route was stopped by the kernel
for lack of memory while run 50's sign-off ran beside it; the route was
run again alone.

The final stage reads -163.74 ps setup (TNS -8,032.43 ps) and +5.00 ps
hold, with 124,543 um2, and lists four pins over the 320 ps slew limit
(``gen_lane[1].u_lane/scan_in[6]`` at 331.81 ps, ``fix_repeater_2/A`` at
323.45 ps). ``make top-final`` streamed its GDS with status 0, 39
minutes for the route, the final stage and the stream together. Its views were written in 5 minutes. The whole sign-off run on run 51's final database, started with `--record`, had not ended when this was written; the items it had read by then: slack fails setup at SS (-154.05 ps, 27 endpoints, ``u_deskew.g_hold[4].type_q[0]`` into the slot 3 clock gate's enable) and output setup at SS (-65.7 ps, lane 3's ``scan_out[1]``), and meets hold at SS, TT and FF in both modes; clocks fails clock-pin slew at TT (98.0 ps); electrical fails slew on 4 pins at SS (331.8 ps at ``gen_lane[1].u_lane/scan_in[6]``); lock, size, design, structure, bench, equiv, crossings, placement, coverage, power, rtl, exceptions, constrained, sdc and lvs pass. ``make -k checks`` on it had read flat func setup at SS -154.1 ps (TNS -964.6 ps), flat func hold at FF -12.3 ps, flat ``CORE_CLK`` skew 180.3 ps and insertion 747.9 ps, and passing scan shift, four-state and Gray-bus checks.

3. What Stays Open
==================

The setup misses are structural: the deskew slot clock gates sit near the
``CORE_CLK`` root, about 385 ps of tree ahead of the registers that drive
their enables, and no ECO stage on the routed top changes that. The clock
skew and insertion misses come from the ECO stages' balances; run 51
leaves them as they are. Both stay in ``signoff/pending`` with their
figures.
