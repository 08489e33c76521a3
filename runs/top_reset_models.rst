..
   ============================================================================
   top_reset_models.rst  Top run 45 on lane models without the reset bypass
   ============================================================================

=====================================
Top Trial on Functional Reset Models
=====================================

1. Cause
========

Sign-off of top run 41 failed setup on the 800 ps functional reset bound
from ``core_rst_n`` into ``gen_lane[0].u_lane/core_rst_n`` (-83.3 ps, 117
endpoints). The lane's timing models are written with ``scan_en`` and
``test_mode`` free, because sign-off reads one model a corner in every
mode. With ``test_mode`` free, the models time ``core_rst_n`` through the
core reset synchroniser's bypass and the whole core reset tree, which only
exists in shift mode. On lane run 42's final database at SS that bypass
reaches ``u_elastic_buffer.next_q[56]`` in 565.5 ps, where the functional
path to ``u_core_reset.stage_q[1]`` takes 51.6 ps. The model's setup arc on
``core_rst_n`` was 470.5 ps, so the top had about 330 ps to cross the die
to lane 0.

2. Fix
======

``flow/strg_lane/views.tcl`` now cuts every path from ``core_rst_n`` that
does not end at the synchroniser's own flops (commit ``88b935c``).
``lane_rst_n`` keeps its bypass arcs, which the top's shift-mode hold stage
reads. The bypass of ``core_rst_n`` in shift mode is left to flat timing.

.. table:: Lane models of run 42's final database, SS

   ============== ================= ================= ==================
   Pin            Arc               Before            After
   ============== ================= ================= ==================
   ``core_rst_n`` setup             470.49 ps         -61.33 ps
   ``core_rst_n`` hold              -70.75 ps         none
   ``lane_rst_n`` setup             557.24 ps         557.24 ps
   ``lane_rst_n`` hold              21.03 ps          21.03 ps
   ============== ================= ================= ==================

3. Run 45
=========

Run 45 placed and globally routed the top from synthesis on the current top
RTL with the lane views of run 42's final database rewritten by the new
``views.tcl``. Lane run 42 predates the lane RTL of the held SKP head, so
run 45 is a trial of the models and was stopped after global route
(``make -o build/strg_lane/views.ok top-grt FLOW_THREADS=6``).

.. table:: Run 45 by stage, setup at SS and hold at FF on estimates

   ================= ========== =========== ========== ========= ============
   Stage             WNS (ps)   TNS (ps)    Hold (ps)  Overflow  Area (um2)
   ================= ========== =========== ========== ========= ============
   3_1_global_place  -218.54    -9,614.86   not run    --        122,002
   3_place           -276.50    -5,622.46   not run    --        121,998
   4_cts             -24.24     -207.55     -42.36     --        124,237
   5_1_grt           -50.85     -519.89     -60.61     0         124,276
   ================= ========== =========== ========== ========= ============

At global route the path from ``core_rst_n`` into lane 0 meets the bound by
463.41 ps (397.92 ps through six buffers), and the worst of the reset group
is ``u_deskew.slot_count_q[2]`` at +25.44 ps. The lane reset pins meet it by
39.04 ps or more. The worst ``CORE_CLK`` path now runs from
``u_timebase.core_cycle[2]`` to ``gen_port[7].u_port.port_offset[15]``
(-50.85 ps): 918 ps of data from the timebase to the far lane port, with
the launch clock 62 ps later than the capture clock. The deskew slot clock
gates' enables from the lane ports follow (-33.85 ps). Both are left to the
flow's ECO stages. ``report_clock_skew`` gave 262.7 ps of setup skew on
``CORE_CLK``, which it overstates; the project's flat skew check needs the
routed database and was not run.

Not run: detailed route, the ECO stages, sign-off and the project's checks.

4. Run 46
=========

Run 46 started the top from synthesis on lane run 44's final views (lane
RTL of commit ``75821e8``), with ``make top-grt FLOW_THREADS=8``, and was
stopped at global route to land the lane's results. Global placement took
79 minutes, most of it in its two timing-driven repair passes.

.. table:: Run 46 by stage, setup at SS and hold at FF on estimates

   ================= ========== =========== ========== ========= ============
   Stage             WNS (ps)   TNS (ps)    Hold (ps)  Overflow  Area (um2)
   ================= ========== =========== ========== ========= ============
   3_1_global_place  -279.34    -22,101.22  not run    --        121,295
   3_place           -268.18    -14,981.80  not run    --        121,303
   4_cts             -72.82     -1,590.37   -71.81     --        123,221
   5_1_grt, routed   -189.40    -32,121.14  -108.76    0         123,225
   ================= ========== =========== ========== ========= ============

The ``5_1_grt`` row is read on the global route before that stage's own
repair, which was stopped at its iteration 1,404 with -78.32 ps (the stage
wrote no database). At placement the worst path is a top scan output (``scan_out[96]``,
-268.18 ps against ideal clocks) and the reset group's worst is
``u_deskew.slot_count_q[2]`` at +71.64 ps. After the tree the deskew slot
clock gates' enables are worst (-73.0 ps). The shift-mode stage put seven
delay buffers on each lane reset pin, as on run 41.
