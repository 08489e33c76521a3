<!-- ======================================================================
     README.md  Arenite-STRG serial-pattern trigger
     ====================================================================== -->

# Arenite-STRG

Arenite-STRG is the serial-pattern trigger of an oscilloscope acquisition
ASIC, built in ASAP7 for a 1.0 GHz core clock. Eight hardened lane
partitions (`strg_lane`) each take one channel's sixteen 8-bit samples per
cycle, recover the bit clock with a digital CDR, find 64b/66b or 128b/130b
block lock, descramble and decode, and write blocks into an elastic buffer.
The top (`strg_top`) deskews the lanes of one link, descrambles 40GBASE-R in
PCS lane order, matches four masked 130-bit patterns on every lane in every
cycle, runs an A-then-B sequencer with a 256-block history per lane in eight
`fakeram7_256x256` SRAMs, and is configured and read over AHB-Lite.

<img src="runs/strg_top.png" alt="strg_top final" width="420">

The picture shows the top's final database of run 29 (macros and outline
at this scale; run 30 moved no macro): eight lane partitions along the south edge, eight SRAMs
above the band and the notch at the north-east corner.

## Targets and results

The table gives every target of the requirements against the latest
measured figure. Lane flow figures come from lane runs 17 to 21 of
`runs/README.rst` (RTL and flow of commit `3d2df0c`), read from the stage
reports with extracted parasitics at the final stage. Sign-off figures of
the lane come from a whole `signoff` run on that database, repeated at
commit `4d91026` with the die-area goal (25 checks passed, `SIGNOFF OPEN`
with IR drop and slew at FF open; the run at `eec6c6a` gave the same
figures). Top flow figures come from top run 27 (flow of commit `5c8d9b7`,
on the lane's final views; `runs/`, top clock tree and global route
record), top run 29 (commit `c1fcde2`; `runs/`, top port buffers, taps
and tree leaves record) and top run 30, the ECO stage on run 29's route
(commit `4d91026`; `runs/`, top routed checks and ECO repair record), whose
whole sign-off run ran at commit `22e0e19`. Bench, mutant and coverage figures of the top come from a
CI run of `make -j3 ci` on commit `b374817`, on a clean clone with an empty
HOME (31 minutes, exit 0, top bench runs 35.9 s together; CI passed again on
commits `f4cb809`, `c1fcde2` and `7c04c5e`; the last took 36 minutes, its
top bench 35.8 s), and those of the
lane from the CI run on commit `ce1c4f1` (37 minutes, exit 0).

| Target | Limit | Lane | Top | State |
| --- | --- | --- | --- | --- |
| Setup at SS | WNS at least 0 | +23.19 ps (sign-off, func at SS) | -47.9 ps (sign-off, func at SS, 67 endpoints), -48.94 ps at the final stage after the ECO (run 30; run 29 read -104.66 ps) | lane met, top open |
| Hold at FF | WNS at least 0 | +7.80 ps (sign-off, shift mode at FF) | -28.1 ps (sign-off, FF, 58 endpoints), -22.13 ps at the final stage (run 30; run 29 read -97.51 ps) | lane met, top open |
| Routing | no overflow, no DRC marker | 0 overflow, 0 violations, 221,227 um | detailed route 0 violations, 1,518,507 um (run 30), but three split clock leaves unrouted (sign-off LVS) | lane met, top open |
| Line rate, 64b/66b | at least 10.30 Gb/s | 10.313 | 10.312 (lowest lane) | met |
| Trigger latency | at most 32 core cycles | -- | 22.01 | met |
| CDR loop, capture to updated phase | at most 6 lane cycles | 5.5 (`scripts/cdr_loop.py`) | -- | met |
| Interpolator error | 1/64 sample | 0.0137 sample (`model/range_analysis.py`, unit test) | -- | met |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 26, 19 | 28, 19 (CI on `7c04c5e`) | met |
| Coverage, lines and branches | 90% | 98.7%, 97.2% | 99.2%, 98.5% (CI on `7c04c5e`) | met |
| SLVT share | at most 28% | 13.0% at final, at most 19.3% at any stage (run 21, `make slvt-share`) | 4.3% at placement (run 11) | met |
| Cells at synthesis | 1.5 times the planned size | 41,771 (limit 72,000) | 65,155 (limit 48,000) | lane met, top open |
| Clock skew | 80 ps lane, 100 ps `CORE_CLK` | 31.9 ps (sign-off) | flat, extracted (run 30, `make clock-skew`): `CORE_CLK` 344.2 ps, `LANE_CLK` 48.2 ps | lane met, top open |
| Insertion delay | 350 ps lane, 600 ps `CORE_CLK` | 207 ps (sign-off, `LANE_CLK` at SS) | flat, extracted at SS (run 30): `CORE_CLK` 390.2 to 750.1 ps, `LANE_CLK` up to 254.2 ps | lane met, top open |
| Gray pointer buses | spread under 200 ps, at most 800 ps | 21.2 ps spread, 95.0 ps (run 21, extracted, `make gray-bus`) | 16 buses, at most 21.2 ps spread and 95.0 ps (run 30, extracted, `make gray-bus`) | met |
| Flat timing across the hierarchy | setup and hold met at SS and FF | -- | fails (run 30, `make flat-timing`): `CORE_CLK` -66.8 ps setup and -22.1 ps hold at SS, lane scan inputs up to -267.1 ps setup | top open |
| Static IR drop | 0.3% lane, 1.7% top | 0.357% at 19.0 mW (sign-off) | passes (sign-off, run 30); 1.33% VDD and 1.46% VSS on run 29 | lane open, top met |
| DRC, LVS, equivalence, gate simulation | signoff | 0 DRC, LVS, equivalence and gate simulation pass; 28 pins over the FF slew limit | DRC, equivalence and gate simulation (24 of 24) pass; LVS finds the three unrouted clock leaves (run 30) | lane open, top open |
| Scan shift and four-state simulation | every chain shifts, no control output unknown | pass (12 chains) | pass on run 30's final netlist (124 chains, longest 547 cycles) | met |

## Status

The design is not signed off. What is closed:

- The specification, interface, integration notes and the review tables
  (`doc/`), the reference model and its vectors, and the range analysis that
  sets the interpolator and loop-filter widths.
- The full RTL of both levels at full size (eight lanes, eight SRAMs,
  `EB_DEPTH` = 8), with 26 unit tests that pass. The RTL is frozen at
  commit `bebd796`, its last change, and the die outlines with it: their
  bounding boxes are goals on `die_area_um2` in both sign-off
  configurations (specification, section 10.4).
- Both benches pass every run (12 lane runs, 12 top runs) and catch 26 of 30
  and at least 19 of 20 mutants, with over 97% line and branch coverage. CI
  runs them with mutants and coverage. The top's twelve runs took 35.8 s
  together in the CI run of commit `7c04c5e`.
- The lane partition is carried to GDS with `make lane-final`. Its whole
  `signoff` run, repeated on its current GDS and RTL (commit `4d91026`, with
  the die-area goal),
  passed 25 checks, among them timing in both modes at every corner,
  crossings, LVS, equivalence, gate simulation, DRC, routing, clocks, power,
  goals and bench, and wrote its figures to `runs/signoff.csv`; IR drop and
  fast-corner slew stay open. The project's Gray-bus, four-state and scan
  shift checks pass on it.
- The top is carried to GDS with `make top-final`: placement with a buffer
  per lane port in rows under the lanes, its clock tree with its own trunks
  to the lanes and SRAMs, global and detailed route (run 29), and an ECO
  stage on the routed database (run 30). The ECO buffers the lane outputs
  at their pins, splits clock leaves over the slew limit and repairs slew,
  setup and hold on extracted parasitics before the whole top is routed
  again. It took the final stage from -104.66 ps setup and -97.51 ps hold
  to -48.94 ps and -22.13 ps, and slew violators at SS from 273 to 38.
  Run 30's whole sign-off run passed lock, design, structure, crossings,
  equivalence, coverage, bench, grid, placement, corners, gate simulation
  (24 of 24), power, macros, exceptions, constrained, sdc, rtl, IR drop,
  DRC and goals.
  The scan shift (124 chains), four-state and Gray-bus checks pass on its
  final netlist.

What is open, each in `signoff/pending` with its figure:

- The top's timing and sign-off. Run 30's sign-off failed slack (setup
  -47.9 ps at SS from a lane status output into a deskew slot clock gate,
  hold -28.1 ps at FF on 58 endpoints, shift setup -48.3 ps from
  `core_rst_n`), electrical (38 slew violators at SS, worst the lane
  trunk's first branch at 578.9 ps), clocks (`CORE_CLK` port skew 66.8 ps
  against 50 ps, clock slew 96.3 ps against 60 ps at TT on 10 pins),
  parasitics and LVS: three split clock leaves were made before the ECO's
  incremental global route was opened, got no guides and were left
  unrouted, and levels, which found no lane run for the lane's GDS and was
  not looked into. The ECO stage now opens that route first and stops on any net
  without guides. A second ECO round on run 30's route (run 31) came out
  worse, at -98.82 ps setup and -18.97 ps hold, on matcher registers
  behind split clock leaves, so the flow runs the ECO once.
- `CORE_CLK` skew and insertion, measured flat (344.2 ps and 750.1 ps in
  run 30): the lanes' core clock arrives about 360 ps after the top's clock
  gates, because the designed lane trunk's long branches are slower routed
  than the tree stage estimated. Flat timing fails on the same
  `CORE_CLK` paths and on lane scan inputs, whose functional-mode budget
  is not met through the lane's own hold buffers and 210 um of top wire.
- The lane's sign-off: IR drop of 0.357% against 0.3%, since the workload
  draws 19.0 mW against a 10 mW budget, and 28 pins over the fast library's
  slew limit.
- The top's cell count, above 1.5 times its locked planned size, and the
  lane's highest line rate (11.95 bits a lane cycle with offset, against a
  legal `cfg_rate` up to 12).
- Top mutant 95 and the window end at `WINDOW` FFFFh, which need runs of
  32,769 and 65,536 blocks that the bench time does not leave (a trial
  check caught mutant 95 but added 5.7 s to the twelve runs).

## Use

The project needs the `signoff` command of this machine (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, KLayout, Verilator, Icarus Verilog and Python 3. The test
command, which CI runs, is:

    make -j3 ci NUM_CORES=8

It runs the locked-limit comparison, the unit tests (`tests/unit`), the
model's self-test and range analysis, both benches with mutants and
coverage, the lane flow through global placement and scan stitching with
its place gate and floorplan and scan check, the lane views written from
that database, the top's synthesis, and `signoff run --early` on both
levels. Outside CI, `make signoff` hardens the lane to GDS, writes its views,
runs `signoff` on it, carries the top to GDS and sign-off, and runs the
project's own checks (`make checks`).

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Lane and top benches, self-checking against the model |
| `tests/` | Unit tests (`tests/unit`), generated vectors and bad inputs (`tests/cases`) |
| `model/` | Reference model, vector generators and the range analysis |
| `constraints/` | SDC of both levels in `func` and `shift` |
| `flow/` | ORFS synthesis settings, the own OpenROAD stages and the check targets |
| `scripts/` | Floorplan and scan check, SLVT share, CDR loop, scan shift, four-state, Gray-bus, skew and flat timing checks, IR sources, pictures |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Table of flow runs and their records |
