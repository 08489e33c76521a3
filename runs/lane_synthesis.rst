..
   ============================================================================
   lane_synthesis.rst  Lane cell count and elastic-buffer depth
   ============================================================================

==================================
Lane Synthesis and Buffer Depth
==================================

1. Result
=========

The lane was synthesized by ORFS at the slow corner (``CORNER = WC``) with
LVT, RVT and SLVT cells, the stock adder map removed and ABC driven at
1000 ps, with ``make lane-synth``. At the default ``EB_DEPTH`` of 12 it has
about 41,000 to 46,000 cells, against the plan's estimate of 24,000. The
count rose while the lane RTL was being completed, as the following table
shows for each snapshot that was synthesized.

.. table:: Lane size at EB_DEPTH 12

   ========= ======== ============== ======= =========================
   Snapshot  Cells    Area (um2)     Flops   Of which buffers
   ========= ======== ============== ======= =========================
   1         41,227   5,223.9        6,043   3,396
   2         42,976   5,450.4        --      --
   3         45,838   5,772.0        6,116   4,147
   4         44,683   5,620.6        --      --
   5         43,235   5,500.3        --      --
   ========= ======== ============== ======= =========================

The tool's lines for the first snapshot, from ``build/strg_lane/synth_stat.txt``::

    41227 5.22E+03 cells
    Chip area for module '\strg_lane': 5223.897360
     5911 1.72E+03   DFFHQNx1_ASAP7_75t_L
      128   37.325   DFFLQNx1_ASAP7_75t_L

2. Cells per Buffer Entry
=========================

To see how far ``EB_DEPTH`` moves the size, the first snapshot was also
synthesized at depths 8 and 14 from a private copy of the package, with the
same settings. The following table gives the counts.

.. table:: Lane size against EB_DEPTH (first snapshot)

   ======== ======== =========== ======= ==========================
   EB_DEPTH Cells    Area (um2)  Flops   Cells without buffers
   ======== ======== =========== ======= ==========================
   8        38,883   4,909.2     5,397   35,630
   12       41,227   5,223.9     6,043   37,831
   14       41,655   5,369.7     6,365   38,231
   ======== ======== =========== ======= ==========================

Each entry adds 161 flops and about 75 um2 of cells. The cell count moves by
about 430 cells per entry on average over the legal range (550 per entry
from 8 to 12, 200 from 12 to 14, because ABC restructures the read mux
differently at each depth). The whole legal range therefore spans about
2,800 cells, or 7% of the lane.

3. Conclusion
=============

No legal ``EB_DEPTH`` brings the lane near 24,000 cells: even a depth of 8
leaves it 60% above the estimate. Depth 8 comes nearest, so ``EB_DEPTH`` is
set to 8, which gives a deskew range of 4 blocks (25.6 ns at 10.3125 Gb/s),
and the lane's size estimate is restated from synthesis. The depth change
was checked before it was made: the unit tests, the model self-test and both
benches pass at depth 8, after the model's and the deskew unit test's skews
were scaled to the smaller range. The lane limit of 48,000 cells holds at every snapshot. The lane die was sized from this synthesis for 50%
utilization, which gave 84.0 x 130.1 um at the first snapshot,
88.1 x 136.6 um at the third and 86.1 x 133.4 um at the fifth, against
64 x 100 um in the first plan.
