..
   ============================================================================
   deskew_simulation.rst  Deskew runs of the top testbench
   ============================================================================

==========================================
Arenite-STRG Deskew Simulation Report
==========================================

The top of Arenite-STRG deskews up to eight lanes of one link. Each lane
writes its blocks into an elastic buffer of ``EB_DEPTH`` = 8 entries on its
own ``LANE_CLK``, and the deskew reads the eight buffers on ``CORE_CLK``. The
lane clocks are mesochronous with ``CORE_CLK`` at unknown phases, and the
deskew range is ``EB_DEPTH - 4`` = 4 blocks (Arenite-STRG Specification,
section 5.2). This report gives the simulations that show that no block is
lost, duplicated or misaligned over that range, with every lane clock at its
own phase.

1. Set-up
=========

The runs use the top testbench ``strg_top_tb`` on the RTL of commit
``f556492``, built with Verilator as the sign-off bench is built, with the
ASAP7 clock-gate and ``fakeram7_256x256`` models of ``tests/unit/models``.
``make deskew-sim`` runs the list ``tests/cases/deskew_runs.txt`` three runs
side by side and prints one line per run. It is not part of CI. The twelve
CI runs of the bench pass on the same build (37.4 s of CPU together). No run
was made on a netlist.

The clocks and lines of every run are set as follows.

- ``CORE_CLK`` and all eight lane clocks have a period of exactly 1.0 ns.
  Each has its own phase, drawn from the run's seed uniformly over one
  period at 1 ps resolution. ``HCLK`` runs at 4.0 ns at its own phase.
- The line of the earliest member starts at 600 ns, that of the latest
  member exactly S blocks later, and the others at random points between.
  Which members are earliest and latest is drawn from the seed.
- S takes every whole value from 0 to ``EB_DEPTH - 4``, in two runs with
  different seeds each.

2. Cases
========

The links of the skew runs are listed below. The 64b/66b links run their
lanes in mode 2 with ``LINK`` coding 1, so the top descrambles the aggregate
stream in PCS lane order.

.. table:: Links of the skew runs

   ========== ================ ============================= =================================== ======
   Case       Member lanes     Coding                        Deskew markers                      Runs
   ========== ================ ============================= =================================== ======
   66b_x4     0, 3, 4, 7       64b/66b, 10.3125 Gb/s         Every 48 blocks, 40GBASE-R codes    10
   66b_x8     0 to 7           64b/66b, 10.3125 Gb/s         Every 48 blocks, 40GBASE-R codes    10
                                                             on PCS lanes 0 to 3, bench codes
                                                             on 4 to 7
   pcie_x8    0 to 7           128b/130b, 8 GT/s             SKP every 20 blocks (66 to 194      10
                                                             bits), EIEOS every 60
   40g        1, 2, 5, 6       40GBASE-R, 10.3125 Gb/s       Every 16,384 blocks, as in IEEE     10
                                                             802.3 clause 82
   ========== ================ ============================= =================================== ======

Two further cases use the 66b_x4 link, as listed below.

.. table:: Special runs

   ============== ======================================================================== ======
   Run            Sequence                                                                 Runs
   ============== ======================================================================== ======
   deskew_beyond  Aligned at a random skew of 0 to 4 blocks, then the latest member moved  2
                  to 6 blocks, then the other members moved by the same amount
   lock_loss      Aligned, then 40 invalid sync headers in a row on one member             2
   ============== ======================================================================== ======

The skew beyond the range is 6 blocks rather than 5, because at a skew of
whole blocks the count of discarded blocks can be one short, depending on
the lane phases (Arenite-STRG Specification, section 5.2).

3. Checks
=========

Every skew run arms the sequencer before the link aligns, sends a B block on
a random member about 80 blocks after the alignment and records 96 more. Each
member's history then holds every link slot from the alignment marker on,
199 to 214 entries. The checks of a skew run are listed below.

.. table:: Checks of a skew run

   ================= ==========================================================================
   Item              Check
   ================= ==========================================================================
   Alignment         ``LINK_STAT`` reads aligned with every member present and no skew flag.
                     At the end it still reads aligned, with neither the skew nor the
                     realignment flag set.
   History start     Every member's entry 0 is the alignment marker in slot 0, entries 1 and
                     2 are slots 1 and 2, and all members hold the same number of entries
                     without a wrap.
   Every block       Every entry is read whole and compared with the transmitted stream:
                     block bits after descrambling, type, marker, gap, pattern matches and
                     trigger flag. Each entry must follow its predecessor in the lane's
                     stream, so a lost or repeated block fails.
   Alignment of      Entries of the same index on all members carry blocks of the same
   slots             transmitted row, and the slot counts run in lockstep.
   Trigger           Exactly one trigger, on the B block. ``trig_fine``, ``TRIG_TIME`` and
                     the latency against the latest member of the B slot, ``TRIG_STAT``, and
                     the trigger entry and ``POST`` in ``HIST_PTR``.
   Timestamps        Every entry's start time against the true bit time of the block, and
                     ``LANE_OFFSET`` against its bound of section 5.5.
   Lanes             At the end every member is locked with its offset measured and an
                     overflow count of 0.
   ================= ==========================================================================

The beyond run checks that the link reads unaligned with the skew flag set
two and five marker intervals after the move, and that a B block sent in
between on a member does not trigger. Every member
must keep an overflow count of 0. When the skew is back within the range,
the link must align again with the skew and realignment flags set. After a
new arming, a B block must trigger, and every entry from the arming on is
checked as in a skew run. The lock-loss run checks that the member shows no
block lock, that the link leaves alignment and that a B block on another
member meanwhile does not trigger. When lock returns, the link must align
again with the realignment flag set, and the history is checked after a new
arming. A trigger at any other time fails every run.

4. Results
==========

The runs were made with ``make deskew-sim`` on commit ``f556492``'s RTL, two
at a time beside other work. The results are given below, with the entries
per member and the worst trigger latency in core cycles.

.. table:: Results

   ========== ====== ================ ========= ================== ============ =========
   Case       Skew   Seeds            Passed    Entries per member Latency      Wall time
   ========== ====== ================ ========= ================== ============ =========
   66b_x4     0      101, 102         2 of 2    203, 204           23.95        5 s
   66b_x4     1      111, 112         2 of 2    203, 204           23.21        4 s
   66b_x4     2      121, 122         2 of 2    204, 199           23.74        3 s
   66b_x4     3      131, 132         2 of 2    204, 204           23.29        3 s
   66b_x4     4      141, 142         2 of 2    204, 203           22.93        3 s
   66b_x8     0      201, 202         2 of 2    214, 213           23.39        7 s
   66b_x8     1      211, 212         2 of 2    213, 213           23.63        7 s
   66b_x8     2      221, 222         2 of 2    214, 213           23.93        6 s
   66b_x8     3      231, 232         2 of 2    213, 213           23.74        7 s
   66b_x8     4      241, 242         2 of 2    214, 213           23.88        7 s
   pcie_x8    0      301, 302         2 of 2    207, 207           23.86        8 s
   pcie_x8    1      311, 312         2 of 2    207, 207           23.69        8 s
   pcie_x8    2      321, 322         2 of 2    205, 207           23.75        7 s
   pcie_x8    3      331, 332         2 of 2    209, 207           23.48        9 s
   pcie_x8    4      341, 342         2 of 2    209, 207           23.34        8 s
   40g        0      401, 402         2 of 2    202, 202           23.97        24 s
   40g        1      411, 412         2 of 2    203, 202           23.41        26 s
   40g        2      421, 422         2 of 2    204, 204           23.72        19 s
   40g        3      431, 432         2 of 2    205, 205           23.58        18 s
   40g        4      441, 442         2 of 2    206, 206           23.58        20 s
   beyond     0 to 6 501, 502         2 of 2    --                 23.78        3 s
   lock_loss  --     601, 602         2 of 2    --                 23.23        3 s
   ========== ====== ================ ========= ================== ============ =========

All 44 runs pass. Every run found every block of every member in order and
in its slot, with the right trigger, history and timestamps. The worst start
time error was 7 units of 2^-10 ns (66b_x8 and pcie_x8), against 14 units at
10.3125 Gb/s and 18 at 8 GT/s. The beyond runs left alignment, flagged the
skew, passed no block while hunting, kept every overflow count at 0, and
aligned again once the skew was back within the range. The lock-loss runs
left alignment while the member had no lock and aligned again after it
locked.

In the pcie_x8 runs each lane gains lock at its first ordered set, which is
also its first deskew marker, and the earlier members present that marker
while the latest member has no lock yet. The earlier members keep it until
the latest member's lock block arrives (Arenite-STRG Specification, section
5.2), so the link aligns once, on that marker, with neither ``LINK_STAT``
bit 1 nor bit 2 set. The CI run ``two_links`` does not read bit 1.

5. Runs on faulty RTL
=====================

The runs were also made once on the RTL of commit ``9ea54dc`` with a fault
edited in, which was not kept. The outcomes are given below.

.. table:: Runs on faulty RTL

   ============================================== ========================== ========
   Fault                                          Run                        Outcome
   ============================================== ========================== ========
   ``port_lock`` held at 1                        lock_loss, seed 151        Fails
   Deskew range 2 instead of 4 blocks             66b_x4, skew 4, seed 105   Fails
   Skew flag never set                            beyond, seed 141           Fails
   Deskew range 3 instead of 4 blocks             66b_x4, skew 4, seed 105   Passes
   ============================================== ========================== ========

The last fault was not caught because that run's skew of 4 whole blocks was
counted as 3 discarded blocks at its lane phases. A single run therefore
shows the range only to within one block. The runs at a skew of 4 show that
four whole blocks align at every phase drawn, not that a fifth block is
refused.

6. What was not run
===================

No run was made on the synthesized or the final netlist. The lane clock
periods were never offset from ``CORE_CLK``, since the lanes are
mesochronous. Lane phases were drawn at random, two sets for each skew,
rather than swept in steps, and the runs print them.
