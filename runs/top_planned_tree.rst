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

The ECO route of the changed nets started from 11,531 violations after its
first pass over the whole top (33 minutes at twelve threads), and had 518
left after the first optimization pass. In the second it stopped with
``DRT-1231``, ``u_matcher.g_stage[1].g_word[3].value_q[5]`` pin ``SI``
without an access point. The stage's retry, which takes up the wires of
the named cells' nets and routes again, found no cell in the error's
returned text, which holds only the code, so the stage failed about 70
minutes in and saved nothing. The retry now reads the pins from the
stage log (commit ``94f5d04``), and the stage was started again at
fourteen threads.
