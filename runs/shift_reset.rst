..
   ============================================================================
   shift_reset.rst  Reset ports in shift mode, both levels
   ============================================================================

=========================
Shift Mode Reset Budget
=========================

1. Cause
========

In shift mode ``test_mode`` selects each reset pin over its synchroniser's
output, so ``core_rst_n`` and ``lane<i>_rst_n`` reach every flop of their
domain through its synchronous reset logic. Both levels' shift constraints
bounded the reset ports with a ``set_max_delay`` of 800 ps, the functional
crossing bound, and each level took the whole of it. Flat timing of run 37
(``make flat-timing``) found the sum: ``core_rst_n`` to
``gen_lane[0].u_lane/u_elastic_buffer.present_q[72]`` took 1052.3 ps, of
which 431.1 ps in the top, and ``SCAN_CLK_CORE`` setup read -271.2 ps at SS.

2. Constraints
==============

The reset ports are now inputs of their scan clocks, with the port rule's
budget of 30% of the 10 ns period against the mean clock arrival
(``at_mean_arrival``), and with setup, hold, recovery and removal checks.
The 800 ps bound stays on the crossings between scan clocks, and the
functional constraints are unchanged. ``hresetn`` already had the AHB
group's 3.0 ns on ``SCAN_CLK_H``. Its synchroniser (``u_cfg_reset``) takes
the registered copy ``hresetn_q``, not the pin, so it needed no change.

The lane's budget adds the top's buffers and wire from the top's pin to the
lane's pin. They were measured on run 37 with the lane timing models and
extracted parasitics, from an arrival of 0 at the top's pin. The following
table gives the latest arrival at SS and the earliest at FF.

.. table:: Top path from the reset pins to each lane's pins, run 37 (ps)

   ====== ================ ================ =================== ===================
   Lane   core_rst_n, SS   core_rst_n, FF   lane<i>_rst_n, SS   lane<i>_rst_n, FF
   ====== ================ ================ =================== ===================
   0      431.1            264.4            21.4                10.6
   1      418.5            252.8            21.4                10.6
   2      283.7            180.7            22.1                11.0
   3      167.4            117.4            21.6                10.7
   4      105.7            72.7             20.8                10.3
   5      199.5            104.5            20.8                10.3
   6      234.4            136.2            20.8                10.3
   7      253.2            152.3            20.8                10.3
   ====== ================ ================ =================== ===================

The budgets are given in the next table. The lane's ``-min`` stays at 0,
the most that the lane's port rule allows.

.. table:: Reset budgets in shift mode

   ======= ==================== ================== ========= ========
   Level   Port                 Clock              -max (ps) -min (ps)
   ======= ==================== ================== ========= ========
   top     ``core_rst_n``       ``SCAN_CLK_CORE``  3000      0
   top     ``lane<i>_rst_n``    ``SCAN_CLK_LANEi`` 3000      0
   lane    ``core_rst_n``       ``SCAN_CLK_CORE``  3450      0
   lane    ``lane_rst_n``       ``SCAN_CLK_LANE``  3030      0
   ======= ==================== ================== ========= ========

In the lane, the two flops of each reset synchroniser keep the recovery
check and have no removal check. With ``test_mode`` held at 1 their output
reaches no register: on run 21's lane at SS, the only timing path through
``u_lane_reset.stage_q[1]`` ends unconstrained at ``_40063_/A2``, and those
through ``u_core_reset.stage_q[1]`` at ``_66703_/A2`` and ``_55753_/A2``,
the bypass gates that the case analysis closes. Their release is
asynchronous in both modes. With the removal check kept, the lane's slack
group failed in shift on these four flops alone:

.. code-block:: text

   fail removal/shift/SS: -0.032429 ns (at least 0), lane_rst_n to u_lane_reset.stage_q[0]$_DFF_PN0_/RESETN; 4 of 4 endpoints miss, by 0.1087 ns in all
   fail removal/shift/TT: -0.0252 ns (at least 0), lane_rst_n to u_lane_reset.stage_q[0]$_DFF_PN0_/RESETN; 4 of 4 endpoints miss, by 0.09296 ns in all
   fail removal/shift/FF: -0.021241 ns (at least 0), core_rst_n to u_core_reset.stage_q[0]$_DFF_PN0_/RESETN; 4 of 4 endpoints miss, by 0.07985 ns in all

The top keeps removal at its own ``u_core_reset``, which meets it flat.

3. Results
==========

``make flat-timing CHECK_MODES=shift`` on run 37's netlists and extracted
parasitics (top ``final.v`` with the lane's ``final.v`` of run 21) gave the
following, against run 37's record before the change. The reset path from
``core_rst_n`` to ``present_q[72]`` now arrives at 4584.6 ps against
10435.6 ps required (+5850.9 ps at SS), and recovery at the lanes' core
synchronisers meets by 6446.9 ps. Hold and removal from the reset pins,
which the 800 ps bound had left unchecked, now fail.

.. table:: Flat timing in shift mode, run 37 (ps)

   ============================ ============ ================= =================
   Group and check              Before, SS   After, SS         After, FF
   ============================ ============ ================= =================
   ``SCAN_CLK_CORE`` setup      -271.2       +33.0             +6177.2
   ``SCAN_CLK_LANE0-7`` setup   met          +1777.3           +147.7
   ``SCAN_CLK_H`` setup         met          +5085.1           +5907.9
   ``SCAN_CLK_CORE`` hold       met          -2.7 (2 ends)     +10.0
   ``SCAN_CLK_LANE0-7`` hold    met          -178.9            -110.4
   ``SCAN_CLK_H`` hold          met          +27.5             +10.0
   ============================ ============ ================= =================

The worst ``SCAN_CLK_CORE`` setup path at SS is now the 800 ps bound from
``u_deskew.link_stage_q[2]`` on ``SCAN_CLK_H``. The hold misses are all
from the reset pins:

.. code-block:: text

   Startpoint: lane4_rst_n (input port clocked by SCAN_CLK_LANE4)
   Endpoint: gen_lane[4].u_lane/u_lane_reset.stage_q[0]$_DFF_PN0_
             (removal check against rising-edge clock SCAN_CLK_LANE4)
                          34.7   34.7   clock network delay (propagated)
                           0.0   34.7 ^ input external delay
                                 86.5   data arrival time
                         222.8  222.8   clock network delay (propagated)
                                265.4   data required time
                               -178.9   slack (VIOLATED)

At SS each lane has ten failing ends: removal at the two ``u_lane_reset``
flops (-178.9 ps) and hold at eight flops behind the bypass (worst
``u_crossing.cr_valid[3]``, -44.3 ps). At FF they read -110.4 ps and
-40.4 ps. The two ``SCAN_CLK_CORE`` ends are removal at the core
synchronisers of lanes 4 and 3.

Sign-off ran on the same databases: the lane on run 21's, the top on run
37's with the lane's views of run 21. Each run had its own ``--out``
folder, and the lane's final run is on commit ``9059779``.

.. table:: Sign-off groups in both modes

   ======= ====================================== ============================= ===================
   Level   Command (``--only``)                   Result                        Folder
   ======= ====================================== ============================= ===================
   lane    sdc, constrained, exceptions           23 of 23, 19 of 19, 3 of 3    ``build/so_sdc_lane``
   lane    slack, with removal at the             36 of 39, removal/shift       ``build/so_slack_lane``
           synchronisers                          fails at SS, TT and FF
   lane    sdc, constrained, exceptions, slack    23 of 23, 19 of 19, 3 of 3,   ``build/so_lane_2``
                                                  36 of 36
   top     sdc, constrained, exceptions           29 of 29, 19 of 19, 3 of 3    ``build/so_sdc_top``
   ======= ====================================== ============================= ===================

The lane's shift slack against its last sign-off run on the same database
(constraints before this change) is given below.

.. table:: Lane slack in shift mode, run 21 (ps)

   ================== =============== ================= ===============
   Check              Before          Removal kept      After
   ================== =============== ================= ===============
   Setup, SS          +27.8           +92.6             +92.6
   Setup, FF          +147.7          +147.7            +147.7
   Hold, SS           +28.3           -32.4             +28.3
   Hold, TT           +14.7           -25.2             +14.7
   Hold, FF           +7.8            -21.2             +7.8
   Recovery, SS       +772.6          +6477.6           +6477.6
   ================== =============== ================= ===============

Before, the worst shift setup path and the recovery checks at SS were the
resets under the 800 ps bound. The worst setup path is now a Gray pointer
bit under its 200 ps bound.

4. Open
=======

The reset budget at the boundary of a lane does not agree between the
levels. The top's budget for ``lane<i>_rst_n`` counts from the lane's
clock pin, the only register of ``SCAN_CLK_LANEi`` that the top sees,
while the lane's registers are clocked 207.0 ps later on average at SS
(the lane's sign-off figure). The lane counts its own budget from that mean. The lane's flow reads the
functional constraints, in which the resets have no hold check, so no hold
buffer was put on the reset inputs. Sign-off of the top was not run on
slack, but the timing sessions of its sdc run show the same misses against
the lane models, whose hold arc on ``lane_rst_n`` (183.4 ps at SS,
114.9 ps at FF) is the synchronisers' removal:

.. code-block:: text

   Startpoint: lane0_rst_n (input port clocked by SCAN_CLK_LANE0)
   Endpoint: gen_lane[0].u_lane
                             0.0187   data arrival time
                             0.1834    0.2224   library hold time
                            -0.2037   slack (VIOLATED)

The eight lane resets read -204.3 ps at SS, -157.8 ps at TT and -130.7 ps
at FF there, and ``core_rst_n`` meets into every lane model. Closing it
needs about 45 ps (SS) more from each ``lane_rst_n`` pin to the lane's
synchronous reset logic, and a lane model without the removal arc, or a
top budget that counts from the lane's registers. Section 5 gives the
model without the removal arc and the delay line that followed.

The top's shift slack, the top's whole sign-off and the other modes of
flat timing were not run on these constraints.

5. Lane Models and the Reset Delay Line
=======================================

The lane's models of run 38 carry both modes' arcs, and the removal check
at the first flop of each reset synchroniser became the hold arc of its
reset pin: 188.1 ps at SS on ``lane_rst_n``. The same model gives the pin
a setup arc of 538.6 ps (falling), from the bypassed reset to the lane's
flops, which the functional 800 ps bound at the top then leaves 261.4 ps
of. A first delay line sized for the removal arc (17 ``BUFx2`` a lane
reset) met hold in shift by 54.2 ps and missed the functional bound by
264.5 ps at global route, so no line could serve both arcs.

Neither mode checks removal at the synchronisers, as section 2 gives, so
the models are now written with that check false (commit ``b0728b7``). The
following table gives the reset arcs before and after, rise and fall.

.. table:: Lane model reset arcs, lane run 38 (ps)

   ============== ======= ================ ================ ================
   Pin            Corner  Hold before      Hold after       Setup
   ============== ======= ================ ================ ================
   ``lane_rst_n`` SS      188.1            24.7, 47.4       564.1, 538.6
   ``lane_rst_n`` FF      118.3            33.6, 44.7       310.8
   ``core_rst_n`` SS      91.9             -66.8            465.1
   ============== ======= ================ ================ ================

The top's new stage ``4_1_shift_hold`` reads the shift constraints alone
after the tree, and puts a line of RVT ``BUFx2`` cells beside each lane
reset's port buffer until its pin meets hold by 20 ps. On run 41 each
lane reset took seven, which moved hold at the pins from -67.0 ps to
+20.4 ps (placement estimates, worst corner). Each buffer adds about
29 ps at SS late, so the functional bound keeps about 40 ps.
