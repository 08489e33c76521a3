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

<img src="runs/strg_top_units.png" alt="strg_top final of run 41, cells by unit" width="540">

The picture shows the top's final database of run 41 (RTL `9ea54dc`) with
every cell coloured by its unit (`make layout-maps-top`): eight lane
partitions along the south edge, eight SRAMs above the band, the matcher
and history logic between them, and the notch at the north-east corner.
The clock nets and static drop of the same database are drawn beside it in
`runs/`, and the plain outline in `runs/strg_top.png`.

The design is not signed off. The RTL was repaired after run 41: block lock
restarts when a load changes `cfg_mode`, a 128b/130b block that begins like
a SKP ordered set is written as received, the crossing search times edges
with a sample inside the hysteresis band, the elastic buffer's clear
handshake has a second core cycle of margin, the lane port measures the lane
offset on the buffer's first new count after a reset, and the deskew keeps
its held markers while a member waits for lock (commits `288e2d7` to
`955d449`). Each repair has a unit or bench test that failed on the RTL
before it.

- The lane was laid out again on the repaired lane RTL of commit `288e2d7`
  as run 42. A whole `signoff` run on it reads `SIGNOFF FAIL strg_lane: 26
  passed; failed: goals`: every timing, physical and function group passes
  (setup +9.52 ps, hold +10.27 ps, DRC, LVS, IR 0.214%), and the die of
  11,074 um2 exceeds the frozen outline of 10,979 um2, because the
  floorplan sized it from the grown cell area. The floorplan now takes the
  frozen outline. Run 43 on it, with the block-lock fix of commit `955d449`
  (a SKP directly after a long SKP head), reached global route (+5.28 ps,
  0 overflow) and was stopped in detailed route.
- The top has not been laid out on the current RTL. Its last layout, run
  41 on RTL `9ea54dc`, read `SIGNOFF FAIL strg_top: 24 passed`, failing
  setup (-83.3 ps), hold at FF (-6.7 ps), `CORE_CLK` port skew, slew on 8
  lane scan input pins, and the structure and constraint checks on five
  scan chains. Its figures below describe that older RTL.

## Targets and results

The table gives every target of the requirements against the latest
measured figure, and names the run and commit of each. Runs are listed in
`runs/README.rst`, each with its record.

- Lane figures come from the whole `signoff` run on lane run 38 (flow of
  commit `9cdb481`, sign-off on `24137b1`, `SIGNOFF PASS`, 27 checks) and
  lane run 42 (lane RTL of commit `288e2d7`, sign-off on `bfcfeca`,
  `SIGNOFF FAIL` on the die-area goal), and from the project's checks on run
  42's final database (`make scan-sim-lane four-state-lane`, `make gray-bus
  CHECK_GRAY_LEVEL=strg_lane`, `make slvt-share`) (`runs/`, Lane Rebuild on
  Repaired RTL record).
- Top layout figures come from the whole `signoff` run on top run 41's
  final database (RTL `9ea54dc`, flow of commit `b7d18f9`) and from the
  project's checks on the same database (`runs/`, Top Planned Tree Route
  record). They predate the RTL repairs.
- Function figures come from CI on commit `21d8daf` (21.8 minutes, exit 0),
  the last commit that changed RTL, benches or tests; CI also passed on
  `1a364d6` (27.4 minutes).

| Target | Limit | Lane | Top | State |
| --- | --- | --- | --- | --- |
| Setup at SS | WNS at least 0 | +9.52 ps (sign-off of run 42, func at SS) | -83.3 ps (sign-off of run 41, RTL `9ea54dc`, `core_rst_n` into lane 0's `core_rst_n` against the 800 ps reset bound, 117 endpoints) | lane met, top open |
| Hold at FF | WNS at least 0 | +10.27 ps (sign-off of run 42) | -6.7 ps (sign-off of run 41, 3 endpoints) | lane met, top open |
| Routing | no overflow, no DRC marker | 0 overflow, 0 violations, routing 6 of 6, DRC 3 of 3 (sign-off of run 42) | run 41: 0 overflow, 0 violations; routing 6 of 6 and DRC 3 of 3 on 555 windows | met |
| Die outline | frozen outline of each level | 11,074 um2 against 10,979 um2 (sign-off of run 42; run 38 met it) | met on run 41 | lane open |
| Line rate, 64b/66b | at least 10.30 Gb/s | 10.313 | 10.312 (lowest lane, CI on `21d8daf`) | met |
| Trigger latency | at most 32 core cycles | -- | 23.81 (CI on `21d8daf`; a held SKP lookalike adds at most 5 lane cycles, budget 32, not yet measured) | met |
| CDR loop, capture to updated phase | at most 6 lane cycles | 5.5 (`scripts/cdr_loop.py`) | -- | met |
| Interpolator error | 1/64 sample | 0.0137 sample (`model/range_analysis.py`) | -- | met |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 26, 20 (CI on `21d8daf`) | 26, 18 (CI on `21d8daf`) | met |
| Coverage, lines and branches | 90% | 99.2%, 97.9% (CI on `21d8daf`) | 99.4%, 98.3% (CI on `21d8daf`) | met |
| SLVT share | at most 28% | 11.0% at final, at most 17.0% at any stage (run 42, `make slvt-share`) | 6.3% at final (run 41) | met |
| Cells at synthesis | the size limit of each level | 42,183 (limit 72,000, run 42) | 65,320 (limit 130,000, `signoff` size group on `230b3bd`) | met |
| Utilization over the L | at most 0.70 | -- | 0.536 at placement (run 39, `make floorplan-check-top`) | met |
| Clock skew | 80 ps lane, 100 ps `CORE_CLK` | 36.0 ps (sign-off of run 42) | flat `CORE_CLK` 186.1 ps (run 41, `make clock-skew`); port skew 60.6 ps against 50 ps | lane met, top open |
| Insertion delay | 350 ps lane, 600 ps `CORE_CLK` | 213.3 ps (sign-off of run 42) | 561.0 ps flat (run 41, `make clock-skew`) | met |
| Gray pointer buses | spread under 200 ps, at most 800 ps | 4 buses with the phase buses, at most 121.9 ps and 38.7 ps spread (run 42, `make gray-bus`) | 16 buses, at most 95.8 ps and 22.1 ps (run 41) | met |
| Flat timing across the hierarchy | setup and hold met at SS and FF in both modes | -- | run 41: func at SS `CORE_CLK` setup -60.2 ps, func at FF hold -6.7 ps, shift hold at the lane reset synchronisers' first stage -36.3 ps at FF | top open |
| Static IR drop | 0.3% lane, 1.7% top | 0.214% VDD, 0.185% VSS (sign-off of run 42) | 1.02% on VSS, 1.01% on VDD (sign-off of run 41) | met |
| DRC, LVS, equivalence, gate simulation, electrical | signoff | pass (sign-off of run 42: DRC 3 of 3, LVS 7 of 7, equivalence 5 of 5, gate simulation 24 of 24, electrical 13 of 13) | run 41: LVS 7 of 7, equivalence 6 of 6, gate simulation 24 of 24; electrical 7 of 13 (8 lane scan input pins over the slew limit) | lane met, top open |
| Scan shift and four-state simulation | every chain shifts, no control output unknown | pass (12 chains, longest 463 cycles, run 42) | run 41: four-state pass; scan shift fails on 5 of 124 chains that its ECO stage broke | lane met, top open |

## Status

What is closed:

- The specification, interface, integration notes, deskew simulation
  report, Gray pointer bus report and review tables (`doc/`), the reference
  model and its vectors, and the range analysis.
- The full RTL of both levels at full size, with the repairs listed above.
  The die outlines are goals on `die_area_um2` in both sign-off
  configurations, and the restated limits put the top's cell limit at
  130,000.
- The unit tests, among them a bit-exact test of the CDR loop filter, a
  recovery test of 8 GT/s edges with a sample inside the hysteresis band,
  elastic-buffer and lane-offset tests with up to 800 ps on the phase buses
  or a synchroniser a cycle late, a whole-lane test of mode-changing loads,
  SKP lookalikes and re-alignment, and deskew start-up tests with members
  that gain lock at different moments; both benches with mutants and
  coverage in CI; 44 deskew runs outside CI (`make deskew-sim`).
- Lane run 42 on the repaired lane RTL, which passes every sign-off group
  but the die-area goal, and its scan shift, four-state, Gray-bus and SLVT
  checks. Lane run 38 on the earlier RTL passed a whole `signoff` run.
- The top to GDS in run 41 on RTL `9ea54dc` with a whole `signoff` run on
  it, which passes 24 checks, DRC, routing and LVS among them, and the
  layout maps of both levels (`make layout-maps-lane`,
  `make layout-maps-top`).
- A planned `CORE_CLK` tree (commits `ec1cefa` and `f5c106c`) and lane
  timing models that carry both modes' arcs and the library's port limits
  (commit `b0728b7`).
- The hand-off package (`make handoff`, `make handoff-check`), the Gray
  pointer bus report (`make gray-bus-report`) and the comparison of the
  timing models with flat timing (`make abstract-timing`).

What is open, each in `signoff/pending` with its figure:

- The lane on its frozen outline: run 42's die is 11,074 um2 against the
  10,979 um2 goal. The floorplan is fixed and the lane must be laid out and
  signed off again, with the block-lock fix of commit `955d449`.
- The top on the current RTL (`top_layout_current_rtl`), and with it every
  top layout item of run 41: setup (-83.3 ps, the 800 ps functional reset
  bound from `core_rst_n` across the die), hold at FF (-6.7 ps), `CORE_CLK`
  skew (186.1 ps flat) and port skew (60.6 ps), flat timing, the timing
  models against flat timing (`timing_models`), and the five scan chains
  and 8 lane scan input pins that run 41's ECO stage left, which the flow's
  second repair stage mends.
- The lane models' modes (`lane_mode_models`, a fault of the sign-off tool:
  a macro takes one model a corner, so flat timing stands in for shift
  mode).
- Three cases of a bit slip right beside a held SKP head in mode 3, found
  by reasoning and not yet tested or fixed (`block_lock_held_head_realign`).
- The lane's highest line rate (11.95 bits a lane cycle with offset,
  against a legal `cfg_rate` up to 12).
- The mutants that survive (`top_mutant_survivors`,
  `lane_mutant_survivors`).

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
levels. Outside CI, `make deskew-sim` runs the deskew runs of the top bench,
and `make signoff` hardens the lane to GDS, writes its views,
runs `signoff` on it, carries the top to GDS and sign-off, and runs the
project's own checks (`make checks`).

The hand-off views of both levels (GDS, LEF, timing models, netlist, SPEF,
constraints of both modes and the power assumptions) are packaged from the
final databases with `make handoff` into `build/handoff`, with a manifest
that `make handoff-check` holds them to. `make layout-maps-lane` and
`make layout-maps-top` draw a level's cells by unit, its clock nets and its
static IR drop from its final database and sign-off run into `runs/`.
`make gray-bus-report` writes the Arenite-STRG Gray Pointer Bus Report, and
`make abstract-timing` compares the timing models with flat timing
(Arenite-STRG Integration Notes, sections 8 and 9).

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
| `doc/` | Specification, interface, integration notes, design review, deskew simulation report |
| `runs/` | Table of flow runs and their records |
