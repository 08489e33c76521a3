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

The lane is signed off and the top is not. Every RTL repair of the
current RTL has a unit or bench test that failed on the RTL before it
(commits `ba78416`, `f556492`, `2d54ecc` and `288e2d7` to `75821e8`), and
the deskew's slot register of commit `1dc0a62` takes the slot decision off
the slot clock-gate enables, which failed setup at SS in the top's
sign-off, and loads the same blocks in the same cycles.

- Lane run 52, built from synthesis on the current lane RTL (commit
  `75821e8`) and flow `f13957b`, repeats lane runs 44, 47 and 49 exactly
  and reads `SIGNOFF PASS strg_lane: 28 passed` (setup +1.875 ps, hold
  +8.184 ps, die 10,978.7 um2, DRC, LVS, IR 0.201%). The project's scan
  shift (12 chains, longest 471 cycles), four-state, Gray-bus and SLVT
  (12.8% at final) checks pass on it.
- The last top layout with a whole sign-off is run 50 (RTL `1dbd88d`,
  flow `f13957b`, lane run 49's views): `SIGNOFF FAIL strg_top: 26
  passed`, failing setup at SS (-195.12 ps, into the deskew slot
  clock-gate enables), hold at SS, TT and FF (-61.09 ps at SS), clock-pin
  slew at TT (96.6 ps against 60 ps) and slew on 9 pins at SS; DRC, LVS,
  equivalence, gate simulation, IR drop (1.05%) and `CORE_CLK` port skew
  (37.6 ps) pass. `runs/signoff.csv` holds its figures. Its GDS carries
  the repairs of commits `ba78416`, `f556492`, `2d54ecc` and `288e2d7` to
  `75821e8`, but not the slot register of `1dc0a62`. The project's checks
  on it: scan shift of all 124 chains, four-state and Gray buses pass;
  flat `CORE_CLK` skew (180.4 ps, insertion 748.0 ps) and flat timing
  fail (`runs/`, Top Run 50 Sign-off and Run 51 record).
- Top run 51 is run 50 with the third repair stage of flow `83c5574`:
  GDS and views, a final stage at -163.74 ps setup and +5.00 ps hold, and
  a sign-off that was stopped before its verdict (setup -154.05 ps at SS,
  hold met at every corner, clock-pin slew 98.0 ps at TT, 4 pins over the
  slew limit).
- Top run 53 lays out the current RTL (`1dc0a62`) on lane run 52's views
  with flow `fa83ea7`. It was stopped in its third repair's route (`5_9_hold_route`) when this was
  written, with no GDS, views or sign-off. After the tree it reads -26.28
  ps setup at SS against run 50's -72.82 ps, with no slot clock-gate
  enable among its worst endpoints. On its first ECO route's extraction,
  with `scan_en` and `test_mode` held at 0 as sign-off holds them, it reads
  -103.02 ps setup at SS and -46.48 ps hold at FF: the routed `CORE_CLK`
  tree captures some deskew slot and matcher registers 120 to 160 ps ahead
  of the registers that launch into them. Its second route reads -62.23 ps
  and -25.93 ps the same way, and its third repair, with its changed nets
  estimated, -9.23 ps on `CORE_CLK` paths and +7.78 ps hold at FF (`runs/`,
  Lane Run 52 and Top Run 53 record).
- Flow `c21dcfa` adds a repeater half way along each lane scan port's
  channel wire. Judged at global route on run 53's placement, every
  `scan_out` port then meets output setup and the stage's slew misses fall
  from 53 to 1; no top has been routed with it yet.

## Targets and results

The table gives every target of the requirements against the latest
measured figure, and names the run and commit of each. Runs are listed in
`runs/README.rst`, each with its record.

- Lane figures come from the whole `signoff` run on lane run 52 (lane RTL
  `75821e8`, flow `f13957b`, signed off on commit `1dc0a62`, `SIGNOFF
  PASS`, 28 checks) and from the project's checks on its final database
  (`make scan-sim-lane four-state-lane`, `make gray-bus
  CHECK_GRAY_LEVEL=strg_lane`, `STRG_LEVELS=strg_lane make slvt-share`)
  (`runs/`, Lane Run 52 and Top Run 53 record). Runs 44, 47, 49 and 52 are
  builds from the same inputs and give the same figures.
- Top layout figures come from the whole `signoff` run on top run 50's
  final database (RTL `1dbd88d`, flow `f13957b`, signed off on commit
  `83c5574`), the last top layout with a whole sign-off, and from the
  project's checks on the same database (`make -k checks`), where a cell
  names no other run (`runs/`, Top Run 50 Sign-off and Run 51 record).
  Figures of runs 51 and 53 are named as such; run 53 is on the current
  RTL and has no sign-off.
- Function figures come from CI on commit `c21dcfa` (`.ci/run` on a clean
  clone with an empty HOME, 15.5 minutes, exit 0), after the last change
  to RTL, benches or tests.

| Target | Limit | Lane | Top | State |
| --- | --- | --- | --- | --- |
| Setup at SS | WNS at least 0 | +1.875 ps (sign-off of run 52, func at SS) | -195.12 ps (143 endpoints, deskew slot clock-gate enables); run 51's final stage -163.74 ps; run 53 (current RTL, no sign-off) -62.23 ps on its second route in func mode, -9.23 ps on `CORE_CLK` paths after its third repair (estimates) | lane met, top open |
| Hold at FF | WNS at least 0 | +8.184 ps (sign-off of run 52, shift at FF) | -31.41 ps at FF, -61.09 ps at SS; run 51's final stage +5.00 ps; run 53 -25.93 ps on its second route, +7.78 ps after its third repair (estimates) | lane met, top open |
| Routing | no overflow, no DRC marker | 0 overflow, 0 violations, routing 6 of 6, DRC 3 of 3 (sign-off of run 52) | 0 violations; routing 6 of 6 and DRC 3 of 3; runs 51 and 53 routed with 0 violations | met |
| Die outline | frozen outline of each level | 10,978.7 um2 against 10,979 um2 (sign-off of run 52) | 267,365 um2, goals 4 of 4 | met |
| Line rate, 64b/66b | at least 10.30 Gb/s | 10.313 | 10.312 (lowest lane, CI on `c21dcfa`) | met |
| Trigger latency | at most 32 core cycles | -- | 23.81 (CI on `c21dcfa`); a held long SKP head 25.18 to 25.94 (`hreset` run, CI on `2059cf1`; budget 31) | met |
| CDR loop, capture to updated phase | at most 6 lane cycles | 5.5 (`scripts/cdr_loop.py`) | -- | met |
| Interpolator error | 1/64 sample | 0.0137 sample (`model/range_analysis.py`) | -- | met |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 26, 20 (CI on `c21dcfa`, and sign-off of run 52) | 28, 19 (CI on `c21dcfa`) | met |
| Coverage, lines and branches | 90% | 99.2%, 97.9% (sign-off of run 52) | 99.4%, 98.6% (CI on `c21dcfa`) | met |
| SLVT share | at most 28% | 12.8% at final, at most 18.9% at any stage (run 52, `make slvt-share`) | at most 15.8% up to the tree stage of run 53 (current RTL, `make slvt-share`); 6.3% at final (run 41); not measured after the tree on the current RTL | lane met, top open after the tree |
| Cells at synthesis | the size limit of each level | 42,402 (limit 72,000, run 52) | 67,247 (limit 130,000, run 53) | met |
| Utilization over the L | at most 0.70 | -- | 0.536 at placement (run 39, `make floorplan-check-top`) | met |
| Clock skew | 80 ps lane, 100 ps `CORE_CLK` | 33.3 ps (sign-off of run 52) | flat `CORE_CLK` 180.4 ps (`make clock-skew`); port skew 37.6 ps against 50 ps; clock-pin slew 96.6 ps at TT against 60 ps | lane met, top open |
| Insertion delay | 350 ps lane, 600 ps `CORE_CLK` | 212.0 ps (sign-off of run 52) | 748.0 ps flat on the falling edge, 703.2 ps on the rising one (`make clock-skew`, `make -f flow/checks.mk clock-arrivals`) | lane met, top open |
| Gray pointer buses | spread under 200 ps, at most 800 ps | 4 buses with the phase buses, at most 127.6 ps and 44.2 ps spread (run 52, `make gray-bus`) | 32 buses, at most 127.6 ps and 44.2 ps spread (`make gray-bus`) | met |
| Flat timing across the hierarchy | setup and hold met at SS and FF in both modes | -- | func at SS setup -195.1 ps, hold -61.1 ps; func at FF hold -31.4 ps; shift hold -23.6 ps at SS and -28.0 ps at FF (lane reset synchronisers) | top open |
| Static IR drop | 0.3% lane, 1.7% top | 0.201% (sign-off of run 52) | 1.05% | met |
| DRC, LVS, equivalence, gate simulation, electrical | signoff | pass (sign-off of run 52: DRC 3 of 3, LVS 7 of 7, equivalence 5 of 5, gate simulation 24 of 24, electrical 13 of 13) | DRC 3 of 3, LVS 7 of 7, equivalence 6 of 6, gate simulation 24 of 24; electrical 7 of 13 (9 pins over the slew limit at SS, worst 354.6 ps; 4 in run 51's final stage) | lane met, top open |
| Scan shift and four-state simulation | every chain shifts, no control output unknown | pass (12 chains, longest 471 cycles, run 52) | pass: 124 chains, longest 548 cycles; control outputs known for 400 core cycles | met |

## Status

What is closed:

- The specification, interface, integration notes, deskew simulation
  report, Gray pointer bus report and review tables (`doc/`), the reference
  model and its vectors, and the range analysis.
- The full RTL of both levels at full size, with the repairs of commits
  `ba78416`, `f556492` and `288e2d7` to `75821e8`.
  The die outlines are goals on `die_area_um2` in both sign-off
  configurations, and the restated limits put the top's cell limit at
  130,000.
- The unit tests, among them a bit-exact test of the CDR loop filter, a
  recovery test of 8 GT/s edges with a sample inside the hysteresis band,
  elastic-buffer and lane-offset tests with up to 800 ps on the phase buses
  or a synchroniser a cycle late, a whole-lane test of mode-changing loads,
  SKP lookalikes, every decision point of a held SKP head, and
  re-alignment, which holds every buffer write to 13 lane edges after the
  sample line of the block's last bit in modes 1 to 3, a test of the line
  conditions of the interface, deskew start-up tests with members that
  gain lock at different moments, and deskew tests of `LINK_STAT` bit 2
  (realigned since apply) at the first alignment after a `LINK` change and
  after an apply while hunting, in the unit test and in the top bench's
  `realign` and `two_links` runs, and a top bench step (`lock_wait`, at
  the end of `two_links`) in which a 128b/130b member gains lock within
  the lock wait; both benches with mutants and coverage
  in CI, the top bench with a trigger-latency run on held SKP heads; 44
  deskew runs outside CI (`make deskew-sim`).
- Lane run 52 on the current lane RTL and the frozen outline, signed off
  (`SIGNOFF PASS strg_lane`, 28 checks), with its scan shift, four-state,
  Gray-bus and SLVT checks.
- The top to GDS on RTL `1dbd88d` in run 50 with its views and a whole
  `signoff` run on it, which passes 26 checks, DRC, routing, LVS,
  equivalence and IR drop among them, and the project's scan shift,
  four-state and Gray-bus checks on it; the layout maps of both levels
  (`make layout-maps-lane`, `make layout-maps-top`, the top's of run 41).
- A planned `CORE_CLK` tree (commits `ec1cefa` and `f5c106c`) and lane
  timing models that carry both modes' arcs and the library's port limits
  (commit `b0728b7`), with the core reset bypass left out of `core_rst_n`'s
  arcs (commit `88b935c`).
- The hand-off package (`make handoff`, `make handoff-check`), the Gray
  pointer bus report (`make gray-bus-report`) and the comparison of the
  timing models with flat timing (`make abstract-timing`).

What is open, each in `signoff/pending` with its figure:

- The top on the current RTL (`top_layout_current_rtl`): run 53 has no
  GDS, views or sign-off (stopped in its third repair's route (`5_9_hold_route`)). The last sign-off, run 50's on RTL
  `1dbd88d`, fails setup at SS (-195.12 ps,
  `strg_top:slack:setup/func/SS`), output setup at SS on a lane scan
  output (-64.3 ps, `strg_top:slack:output_setup/func/SS`), hold (-61.09
  ps at SS), clock-pin slew at TT (96.6 ps, `strg_top:clocks:slew/*`) and
  slew on 9 pins (`strg_top:electrical:slew/*`); flat `CORE_CLK` skew
  180.4 ps and insertion 748.0 ps (`clock_skew_insertion`) and flat timing
  (`flat_timing`) fail there. The timing models against flat timing
  (`timing_models`) are of older runs.
- `make signoff` now runs the lane's sign-off, the top to GDS and its
  views, the top's sign-off and the project's checks even where a
  sign-off fails, records both sign-offs in `runs/signoff.csv`, and fails
  at the end if any step failed. It has not been run whole on the current
  RTL. From an empty build folder it takes about eight hours on this
  machine: the lane about an hour to GDS (run 52), the top about five
  hours from floorplan to GDS (run 50), and the top's sign-off 76 minutes
  at eight cores (run 50).
- The lane models' modes (`lane_mode_models`, a fault of the sign-off tool:
  a macro takes one model a corner, so flat timing stands in for shift
  mode, the core reset bypass included).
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
tests of the flow's own procedures (`tests/flow`), the model's self-test and range analysis, both benches with mutants and
coverage, the lane flow through global placement and scan stitching with
its place gate and floorplan and scan check, the lane views written from
that database, the top's synthesis, and `signoff run --early` on both
levels. Outside CI, `make deskew-sim` runs the deskew runs of the top bench,
and `make signoff` hardens the lane to GDS, writes its views,
runs `signoff` on it, carries the top to GDS and sign-off, and runs the
project's own checks (`make checks`), whatever each sign-off returns, and
records both sign-offs in `runs/signoff.csv`.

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
| `tests/` | Unit tests (`tests/unit`), flow procedure tests (`tests/flow`), generated vectors and bad inputs (`tests/cases`) |
| `model/` | Reference model, vector generators and the range analysis |
| `constraints/` | SDC of both levels in `func` and `shift` |
| `flow/` | ORFS synthesis settings, the own OpenROAD stages and the check targets |
| `scripts/` | Floorplan and scan check, SLVT share, CDR loop, scan shift, four-state, Gray-bus, skew and flat timing checks, IR sources, pictures |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, integration notes, design review, deskew simulation report |
| `runs/` | Table of flow runs and their records |
