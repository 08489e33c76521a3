..
   ============================================================================
   lane_signoff.rst  First full sign-off run of the lane partition
   ============================================================================

=========================
Lane Sign-off Run
=========================

1. Run
======

``make signoff-lane NUM_CORES=5`` ran every check of ``signoff`` on the lane's
final database of run 21 (RTL and flow of commit ``3d2df0c``), in both modes
and at SS, TT and FF. It ended with ``SIGNOFF FAIL strg_lane (not signed
off): 24 passed; failed: crossings, ir, electrical, record``. The following
table gives the main figures.

.. table:: Lane sign-off figures

   ============================== ================ ==================================
   Figure                         Value            Limit or note
   ============================== ================ ==================================
   Setup slack, worst mode/corner +23.19 ps        func, SS
   Hold slack, worst mode/corner  +7.80 ps         shift, FF
   Clock skew                     31.9 ps          80 ps
   Clock latency                  207.0 ps         350 ps, ``LANE_CLK`` at SS
   Power, workload at TT          19.00 mW         budget 10 mW *(estimate)*
   Static IR drop                 0.357%           0.3%
   DRC violations                 0                --
   Utilization                    57.0%            --
   Wire length                    221,227 um       M2 to M6
   Cells at synthesis             41,771           72,000
   ============================== ================ ==================================

LVS, equivalence with the synthesised netlist, the RTL check, gate-level
simulation, the bench, coverage, mutants, routing, the grid, the clocks and
every slack item passed. The lane has no antenna rules, macros or frozen
layout, so those checks were not applicable.

2. Failures
===========

- ``fail other/lane_rst_n ... matches no crossing``. The shift-mode entry
  of the crossing list matched nothing, because sign-off does not search the
  shift mode. The entry was removed, and ``signoff run --only crossings
  --record`` on the same database then gave ``PASS  crossings    7 of 7
  items passed``. Its record item failed with ``the checks that ran gave no
  figure``, so ``runs/signoff.csv`` was not written.
- ``fail drop/VDD: 0.325 %`` and ``fail drop/VSS: 0.35729 %`` against 0.3%,
  worst at clock buffers of the ``LANE_CLK`` tree. The workload draws
  19.0 mW, nearly twice the 10 mW budget that sized the split of the IR
  limit, of which 3.76 mW is clock power and 6.94 mW sequential.
- ``fail slew/func/FF: 28 pins over; worst _63119_/B 0.3451 ns (at most
  0.32)``. The flow repairs slew with the slow corner's limits, and the fast
  library limits these pins to 0.32 ns.
- ``error run: runs/signoff.csv has no row for strg_lane``. A whole run
  with ``--record`` is still to be made.

3. Project Checks
=================

The project's own checks ran on the same database with ``make -f
flow/checks.mk``.

.. table:: Lane project checks

   ===================== ======== ============================================================
   Target                Result   Line
   ===================== ======== ============================================================
   ``gray-bus``          pass     ``rd_gray 5 95.0 73.8 21.2 ok``, ``wr_gray 5 94.0 73.7 20.4 ok``
   ``four-state-lane``   pass     ``PASS  lane control outputs known for 400 cycles after reset``
   ``scan-sim-lane``     pass     ``PASS  12 chains shifted, longest delay 458 cycles``
   ===================== ======== ============================================================

Before the read flags were forced low, the four-state check failed with
``eb_marker unknown in 400 of 400 samples``, and before the scan nets were
renamed the scan simulation failed on every chain, so both were seen to
fail on a real fault.

4. Not Checked
==============

Flat timing, flat skew and the 16 Gray buses across the top need the routed
top, which does not exist yet.
