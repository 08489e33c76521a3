..
   ============================================================================
   lane_repairs.rst  Lane runs 42 to 44 on the repaired lane RTL
   ============================================================================

============================
Lane Rebuild on Repaired RTL
============================

1. Changes
==========

Run 42 rebuilds the lane from synthesis on the lane RTL of commit
``288e2d7``, with the flow and constraints of run 38 apart from the phase
bus bounds below. The RTL changes since run 38 are the following.

- Block lock restarts when a load changes ``cfg_mode``. Blocks framed
  before the load finish in the old mode, and nothing else is written
  until lock in the new mode (Arenite-STRG Interface Specification,
  section 5.3).
- In mode 3 a block that begins like a SKP ordered set but is none is
  written as received, counted in the loss window, and the LFSR advances
  for it. A block that looks like the head of a SKP of 162 or 194 bits is
  held until such a SKP would end (Arenite-STRG Specification, section
  4.5).
- The crossing search times an edge whose middle sample lies inside the
  hysteresis band (section 4.3), which the CDR never saw before at a
  constant sampling phase.
- The elastic buffer's read side uses the write pointer two core cycles
  after it is seen, and the write side converts the read pointer straight
  from its synchroniser. The clear handshake then holds with up to 800 ps
  on the phase buses or with a synchroniser that resolves a cycle late
  (section 3.2), and the phase buses carry the Gray pointers' 200 ps bound
  in both lane SDC files.

2. Stages
=========

Each stage ran at eight threads beside other work. The following table
gives each stage's own report, setup at SS and hold at FF, with estimates
up to global route.

.. table:: Run 42 by stage

   ============== ========= ========= ======== ========= ============ ===========================
   Stage          WNS (ps)  TNS (ps)  Hold     Overflow  Area (um2)   Note
   ============== ========= ========= ======== ========= ============ ===========================
   synthesis      --        --        --       --        5,302.8      42,183 cells (41,771 in
                                                                      run 38)
   3_place        -11.69    -1,412.62 not run  --        5,612        --
   4_cts          +3.95     0         +10.41   --        6,035        --
   5_1_grt        +4.00     0         +11.46   0         6,045        306,214 um estimated
   5_2_route      --        --        --       --        6,045        0 violations, 224,392 um,
                                                                      70 min
   5_3_eco        +5.39     0         +6.68    --        --           before its repair
   final          +9.52     0         +10.27   --        6,085        227,472 um
   ============== ========= ========= ======== ========= ============ ===========================

The ECO stage buffered 223 inputs and 203 outputs, repaired one slew pin,
swapped the threshold of 80 cells for 31 setup endpoints and put in 109
hold buffers. Its route went through every net again, from 2,684
violations to 0 in 60.5 minutes. The lane's timing at each stage is within
a few picoseconds of run 38's, so the repairs cost no timing.

3. Sign-off
===========

``signoff run signoff/strg_lane.toml -j 12 --record`` on run 42's final
database (commit ``bfcfeca``) ended with ``SIGNOFF FAIL strg_lane (not
signed off): 26 passed; failed: goals``. The main figures are given below.

.. table:: Sign-off of run 42

   ============================== ================ ==================================
   Figure                         Value            Limit or note
   ============================== ================ ==================================
   Setup slack                    +9.52 ps         func at SS
   Hold slack                     +10.27 ps        func and shift at FF
   Clock skew                     36.0 ps          80 ps
   Clock latency                  213.3 ps         350 ps, ``LANE_CLK`` at SS
   Port skew                      23.4 ps          50 ps
   Power, workload at TT          19.30 mW         --
   Static IR drop                 0.214% VDD,      0.3%
                                  0.185% VSS
   DRC                            3 of 3           36 of 126 windows
   Die area                       11,074 um2       goal at most 10,979 um2
   Cells at synthesis             42,183           72,000
   ============================== ================ ==================================

Every other group passed: lock, placement, size, structure, design, grid,
crossings, equivalence (5 of 5), bench, parasitics, electrical (13 of 13),
slack (36 of 36), corners, coverage, LVS (7 of 7), exceptions,
constrained, clocks, SDC, routing (6 of 6), power, gate simulation (24 of
24), IR drop, mutants (26 of 30 and 20 of 20) and RTL. The lane has no
antenna rules, macros, frozen layout or rebuilt views, so those checks did
not apply.

The goal fails because the floorplan sized the die from the synthesized
cell area, which grew by 53 um2 with the repairs, so the die grew to
84.564 x 130.950 um past the outline frozen with the RTL. The floorplan now
takes the frozen outline, 1,519 sites by 475 rows, and stops if the cells
would fill more than 55% of the core (50.4% for this netlist). That run has
not been made, so run 42 stays unsigned.

4. Run 43 on the Frozen Outline
===============================

Run 43 started from synthesis on commit ``21d8daf``, with the floorplan on
the frozen outline and the block-lock fix of commit ``955d449`` (a 66-bit
SKP ordered set right after a held SKP head). The die came out at 84.186 x
130.41 um. It was stopped in detailed route, so it has no final database
and no sign-off. The stages it finished are given below, with estimates.

.. table:: Run 43 by stage

   ============== ========= ========= ======== ========= ============ ===========================
   Stage          WNS (ps)  TNS (ps)  Hold     Overflow  Area (um2)   Note
   ============== ========= ========= ======== ========= ============ ===========================
   synthesis      --        --        --       --        5,248.0      41,673 cells
   3_place        -11.78    -1,413.41 not run  --        5,573        --
   4_cts          +4.46     0         +11.43   --        5,988        --
   5_1_grt        +5.28     0         +12.00   0         5,996        --
   ============== ========= ========= ======== ========= ============ ===========================

5. Run 44 on the Frozen Outline
===============================

Run 44 started from synthesis on commit ``75821e8``, whose lane RTL writes
a held SKP head at the first symbol that rules out every SKP length
(Arenite-STRG Specification, section 4.5), with the floorplan on the frozen
outline. The flow and constraints are those of run 43. Route and the ECO
route each ran at eight threads beside other work, and the lane reached GDS
in 147 minutes from synthesis, views included. Figures to ``5_3_eco`` are
the stages' own reports, and ``final`` is read on extracted parasitics.

.. table:: Run 44 by stage

   ============== ========= ========= ======== ========= ============ ===========================
   Stage          WNS (ps)  TNS (ps)  Hold     Overflow  Area (um2)   Note
   ============== ========= ========= ======== ========= ============ ===========================
   synthesis      --        --        --       --        5,336.1      42,402 cells
   3_place        -11.62    -1,410.79 not run  --        5,648        --
   4_cts          +4.37     0         +11.24   --        6,077        --
   5_1_grt        +3.89     0         +12.00   0         6,083        --
   5_2_route      --        --        --       0         6,083        0 violations
   5_3_eco        +2.06     0         +7.65    --        --           0 violations
   final          +1.87     0         +9.94    --        6,121        --
   ============== ========= ========= ======== ========= ============ ===========================

``signoff run signoff/strg_lane.toml -j 12 --record`` on run 44's final
database ended with ``SIGNOFF PASS strg_lane: 27 passed``. Frozen, macros,
antenna, rebuilt, levels, faults and record did not apply.

.. table:: Sign-off of run 44

   ============================== ================ ==================================
   Figure                         Value            Limit or note
   ============================== ================ ==================================
   Setup slack                    +1.875 ps        func at SS, ``mode_q[0]`` to
                                                   ``u_block_lock.bl_time[20]``
   Hold slack                     +8.184 ps        shift at FF
   Clock skew                     33.3 ps          80 ps
   Clock latency                  212.0 ps         350 ps, ``LANE_CLK`` at SS
   Port skew                      14.1 ps          50 ps
   Power, workload at TT          19.52 mW         --
   Static IR drop                 0.180% VDD,      0.3%
                                  0.201% VSS
   DRC                            3 of 3           36 of 126 windows
   Die area                       10,978.7 um2     goal at most 10,979 um2
   Cells at synthesis             42,402           72,000
   Mutants                        26 of 30,        --
                                  20 of 20
   ============================== ================ ==================================

The setup margin is small. Run 42, before the held-head change, closed at
+9.52 ps, and the worst path now ends at the block-lock output register,
behind the event select that the change widened.

The project's checks on run 44's final database pass: ``make scan-sim-lane``
(all 5,593 scan flops in 12 chains, longest 471 cycles), ``make
four-state-lane`` (control outputs known for 400 cycles after reset),
``make gray-bus CHECK_GRAY_LEVEL=strg_lane`` and ``STRG_LEVELS=strg_lane
make slvt-share`` (12.8% at final, at most 18.9% at synthesis). The Gray
report reads the following.

.. table:: Pointer and phase buses of run 44, extracted, SS

   ========== ====== ========== =========== ==========
   Bus        Bits   Late (ps)  Early (ps)  Spread
   ========== ====== ========== =========== ==========
   rd_gray    5      91.8       72.5        19.3
   rd_phase   2      127.6      83.4        44.2
   wr_gray    5      91.4       73.4        18.0
   wr_phase   2      118.6      89.7        28.9
   ========== ====== ========== =========== ==========

The lane views were written from this final database, one corner a
session, without the core reset bypass in ``core_rst_n``'s arcs (setup arc
-69.28 ps at SS and -47.89 ps at FF).
