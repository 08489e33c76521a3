..
   ============================================================================
   README.rst  Flow runs of both levels
   ============================================================================

=====================
Arenite-STRG Runs
=====================

1. Runs
=======

Every run below used the flow in ``flow/`` with eight threads, the SS
libraries, 30 ps setup uncertainty, 5% derates and ideal clocks. No run has
reached the clock tree, so hold, global-route overflow and DRC were not
measured. Stage area is the placed cell area with taps, as
``report_design_area`` gives it. Each row names the record that explains
it.

.. table:: Runs

   ===== ========= ======== ================ ========= =========== ======== ========= ======= ============ ======== ============================
   Run   Level     RTL      Stage reached    WNS (ps)  TNS (ps)    Hold     Overflow  DRC     Area (um2)   Cells    Record
   ===== ========= ======== ================ ========= =========== ======== ========= ======= ============ ======== ============================
   1     strg_lane 1        synthesis        --        --          not run  not run   not run 5,223.9      41,227   Lane Synthesis
   2     strg_lane 1        3_place          -111.47   -3,423.75   not run  not run   not run 5,887        --       Lane Placed Timing
   3     strg_lane 2        3_place          -11.79    -1,414.85   not run  not run   not run 5,793        --       Floorplan Check
   4     strg_lane 4        3_place          -11.60    -1,412.83   not run  not run   not run 5,964        42,480   Lane Placed Timing
   5     strg_top  4        synthesis        --        --          not run  not run   not run 30,778       66,251   Top Synthesis
   6     strg_top  4        3_1_global_place -1,244.86 -15,198.81  not run  not run   not run 129,729      71,076   Top Floorplan
   7     strg_lane 5        3_place          -107.53   -2,051.42   not run  not run   not run 5,872        41,222   Lane Placed Timing
   ===== ========= ======== ================ ========= =========== ======== ========= ======= ============ ======== ============================

The RTL column counts the lane RTL snapshots in the order they were
synthesized. Cells at synthesis are Yosys's count, buffers included. Cells
at placement are the standard cells of the database, without taps and
endcaps. The top's area includes its eight SRAMs and eight lanes.

2. Checks
=========

The project's own checks gave the following results on run 7, and the
top's on run 6.

.. table:: Project checks

   =================================== ======== =============================================
   Command                             Result   Line
   =================================== ======== =============================================
   ``make lane-place`` (gate)          pass     ``Placement gate: 0 macros, 0 faults``
   ``make floorplan-check``            pass     ``FLOORPLAN CHECK PASS``
   floorplan check, top run 6          fail     ``FLOORPLAN CHECK FAIL: 16 faults`` (chains)
   ``make slvt-share`` (lane)          pass     ``3_place.odb 41222 3833 9.3%``
   ``signoff run ... --early`` (lane)  partial  ``SIGNOFF PARTIAL strg_lane``, 5 passed
   ``signoff run ... --early`` (top)   partial  ``SIGNOFF PARTIAL strg_top``, 4 passed, lane models read
   =================================== ======== =============================================

The top's early run first failed its exceptions check once the lane's timing
models existed, because four bounds from a lane clock to the core clock
matched no path (the lanes' acknowledge and reset state return on HCLK
only). They were removed from both top SDC files, and the rerun passed. The
top's check passed every rule but the chain length (utilization 0.543 over
the L, starting utilization 0.532 for a target of 0.52, empty notch, pin
sides, macro orientation, M7). The gate and the floorplan check were each
seen to fail on a bad input, as their records show.
``scripts/slvt_share.tcl`` failed as expected with ``STRG_SLVT_MAX=0.12``
(``SLVT SHARE FAIL: 1 stages over 12%``). The SLVT share was 14.7% in the
lane's synthesized netlist and 9.3% after placement, and 8.6% and 5.2% at
the top.

3. Records
==========

- Lane Synthesis and Buffer Depth
- Lane Placement Gate
- Lane Placed Timing
- Floorplan Check
- Top Synthesis
- Top Floorplan

The placed lane of run 4 is pictured in ``strg_lane.png``, and the top of
run 6 in ``strg_top.png`` (macros only, at that scale).
