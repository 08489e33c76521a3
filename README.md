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

<img src="runs/strg_top_units.png" alt="strg_top final, cells by unit" width="540">

The picture shows the top's final database of run 41 with every cell
coloured by its unit (`make layout-maps-top`): eight lane partitions along
the south edge, eight SRAMs above the band, the matcher and history logic
between them, and the notch at the north-east corner. The clock nets and
static drop of the same database are drawn beside it in `runs/`, and the
plain outline in `runs/strg_top.png`.

The design is not signed off. The lane partition is: a whole `signoff`
run on lane run 38 reads `SIGNOFF PASS strg_lane: 27 passed` (commit
`24137b1`). The top is not: a whole `signoff` run on top run 41's final
database (planned `CORE_CLK` tree, lane reset delay lines, flow of commit
`b7d18f9`) reads `SIGNOFF FAIL strg_top: 24 passed`, failing setup
(-83.3 ps), hold at FF (-6.7 ps), `CORE_CLK` port skew, slew on 8 lane scan
input pins, and the structure and constraint checks on five scan chains
that its ECO stage broke. A second repair stage on that route (commits
`d024c4d` and `db92d73`) fixes the
chains and the slew pins, meets hold and takes setup to -72.14 ps on the
route's extraction; its route and sign-off have not been run.

## Targets and results

The table gives every target of the requirements against the latest
measured figure, and names the run and commit of each. Runs are listed in
`runs/README.rst`, each with its record.

- Lane figures come from the whole `signoff` run on lane run 38 (flow of
  commit `9cdb481`, sign-off on `24137b1`, `SIGNOFF PASS`, 27 checks), which
  rebuilt the lane with a denser M5 grid, repair margins at both corners
  and both-mode timing models (`runs/`, lane IR drop and fast-corner slew
  record).
- Top figures come from the whole `signoff` run on top run 41's final
  database (flow of commit `b7d18f9`, run on that commit) and from the
  project's checks on the same database (`make -f flow/checks.mk`,
  `make slvt-share`). Run 41 takes run 39's placement (RTL `9ea54dc`)
  from the tree stage on with the planned tree (commit `f5c106c`), the
  lane models of run 38 rewritten without the synchronisers' removal arc
  (`b0728b7`), a shift-mode stage that delays the lane resets, an ECO stage
  and a route of every net from its guides (`runs/`, Top Planned Tree
  Route record). Figures named "second repair" are that stage's own
  reports on run 41's route, before any route of its changes.
- Function figures come from the function groups as CI runs them, on
  commit `9ea54dc`, and from the CI runs on commits `c0ad084`, `8072dba`,
  `3ebaafd`, `e8d5517` and `db92d73` (18 to 29 minutes, exit 0) and the bench of the
  whole top run, which gave the same line rate, latency, mutant and
  coverage figures.

| Target | Limit | Lane | Top | State |
| --- | --- | --- | --- | --- |
| Setup at SS | WNS at least 0 | +17.68 ps (sign-off of run 38, func at SS) | -83.3 ps (sign-off of run 41, func at SS, `core_rst_n` into lane 0's `core_rst_n` against the 800 ps reset bound, 117 endpoints); second repair: -72.14 ps on the route's extraction, after 640 threshold swaps | lane met, top open |
| Hold at FF | WNS at least 0 | +8.97 ps (sign-off of run 38, shift at FF) | -6.7 ps (sign-off of run 41, 3 endpoints, a history scan input); second repair: +1.69 ps with 137 hold buffers, their nets estimated | lane met, top open |
| Routing | no overflow, no DRC marker | 0 overflow, 0 violations, routing 6 of 6, DRC 3 of 3 (sign-off of run 38) | run 41: 0 overflow at global route, detailed route of every net 0 violations; routing 6 of 6 and DRC 3 of 3 on 555 windows (sign-off of run 41) | met |
| Line rate, 64b/66b | at least 10.30 Gb/s | 10.313 | 10.312 (lowest lane, `9ea54dc`) | met |
| Trigger latency | at most 32 core cycles | -- | 22.81 (`9ea54dc`) | met |
| CDR loop, capture to updated phase | at most 6 lane cycles | 5.5 (`scripts/cdr_loop.py`) | -- | met |
| Interpolator error | 1/64 sample | 0.0137 sample (`model/range_analysis.py`) | -- | met |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 27, 20 (`9ea54dc` and `960f25c`) | 28, 20 (`9ea54dc`) | met |
| Coverage, lines and branches | 90% | 98.7%, 97.2% (`9ea54dc`) | 99.2%, 98.6% (`9ea54dc`) | met |
| SLVT share | at most 28% | 12.8% at final, at most 14.4% at any stage (run 38, `make slvt-share`) | 6.3% at final, at most 6.3% at any stage (run 41, `make slvt-share`) | met |
| Cells at synthesis | the size limit of each level | 41,771 (limit 72,000) | 65,320 (limit 130,000, `signoff` size group on `230b3bd`) | met |
| Utilization over the L | at most 0.70 | -- | 0.536 at placement (run 39, `make floorplan-check-top`) | met |
| Clock skew | 80 ps lane, 100 ps `CORE_CLK` | 39.1 ps (sign-off of run 38) | flat `CORE_CLK` 186.1 ps (run 41, `make clock-skew`; 92.9 ps estimated at its tree stage); port skew 60.6 ps against 50 ps on 17 of 86 port registers; clock-pin slew at TT passes (sign-off of run 41) | lane met, top open |
| Insertion delay | 350 ps lane, 600 ps `CORE_CLK` | 210 ps (sign-off of run 38) | 561.0 ps flat (run 41, `make clock-skew`) | met |
| Gray pointer buses | spread under 200 ps, at most 800 ps | 22.1 ps, 95.8 ps (run 38, `make gray-bus`) | 16 buses, at most 22.1 ps and 95.8 ps at SS (run 41, `make gray-bus`) | met |
| Flat timing across the hierarchy | setup and hold met at SS and FF in both modes | -- | run 41 (`make flat-timing`): func at SS `CORE_CLK` setup -60.2 ps with every lane clock met, func at FF `CORE_CLK` hold -6.7 ps; shift meets setup and fails hold at the lane reset synchronisers' first stage (-30.0 ps at SS, -36.3 ps at FF; run 37: -178.9 and -110.4 ps) and on `SCAN_CLK_CORE` (-20.7 ps at FF) | top open |
| Static IR drop | 0.3% lane, 1.7% top | 0.189% (sign-off of run 38) | 1.02% on VSS, 1.01% on VDD (sign-off of run 41) | met |
| DRC, LVS, equivalence, gate simulation, electrical | signoff | pass (sign-off of run 38: DRC 3 of 3, LVS 7 of 7, equivalence 5 of 5, gate simulation 24 of 24, electrical 13 of 13) | run 41: LVS 7 of 7, equivalence 6 of 6, gate simulation 24 of 24; electrical 7 of 13 (8 lane scan input pins over the slew limit, 382.0 ps against 320 ps); DRC 3 of 3 on 555 windows | lane met, top open |
| Scan shift and four-state simulation | every chain shifts, no control output unknown | pass (12 chains, longest 458 cycles, run 38) | run 41: four-state pass; scan shift fails on 5 of 124 chains, which the ECO stage's repeaters broke (fixed by the second repair, not yet routed); run 37 passed | lane met, top open |

## Status

What is closed:

- The specification, interface, integration notes, deskew simulation
  report, Gray pointer bus report and review tables (`doc/`), the reference
  model and its vectors, and the range analysis.
- The full RTL of both levels at full size, frozen at commit `9ea54dc`. That
  commit changed the RTL after the first freeze (`bebd796`): each lane's
  block lock passes a register in its lane port before the deskew, because
  run 37's sign-off failed setup from lane 7's lock into the deskew slot
  clock gates in one cycle (specification, section 10.4). The deskew was
  changed after it at commit `f556492`, and no layout of that RTL has been
  made yet. The die outlines
  are goals on `die_area_um2` in both sign-off configurations, and the
  restated limits put the top's cell limit at 130,000.
- The unit tests, among them a bit-exact test of the CDR loop filter
  (164,827 updates over all 256 gain pairs) and tests of the lane port's
  lock register; both benches with mutants and coverage in CI; 44 deskew runs
  outside CI (`make deskew-sim`), all of which pass on the RTL of commit
  `f556492`.
- The lane partition, signed off: lane run 38 (M5 straps at half the M6
  pitch, repair 20% and 10% below the slew and capacitance limits at both
  corners with the extraction read for each corner, timing models that
  carry both modes' arcs and the library's limits on every port) passes a
  whole `signoff` run, 27 checks, with 0.189% static drop and no pin over
  a limit. Its Gray-bus, scan shift, four-state and SLVT checks pass.
- The top to GDS in run 41 with a whole `signoff` run on it, which passes
  24 checks, DRC (3 of 3 on 555 windows), routing (6 of 6) and LVS (7 of 7)
  among them, and static drop of
  1.02% against 1.7% on the top grid whose M8 and M9 straps repeat every
  10 um. The flow after the tree has a shift-mode stage that delays each
  lane reset for hold, global route, detailed route, an ECO stage on the
  route's extraction, a route of every net again from its guides (each
  incremental ECO route had stopped with `DRT-1231`), and a second repair
  stage on that route's own extraction by threshold swaps, repeaters and
  hold buffers, with a route of its changed nets. The shift-mode
  constraints time the resets as inputs of the scan clocks.
- Layout maps of the top (cells by unit, clock nets as routed, static drop
  on each rail) from run 41 (`make layout-maps-top`).
- A planned `CORE_CLK` tree: clock gates at the centre of their
  registers, free registers gathered per region behind their own buffer, a
  trunk of repeater lines to one tap a region, padding to the latest leaf
  tree, and split leaves fed beside their leaf (commits `ec1cefa` and
  `f5c106c`). At run 41's tree stage it reads 532.0 ps of insertion and
  92.9 ps of flat skew at SS, against 630.4 ps and 151.0 ps for the tree
  of run 29 (`runs/`, top clock plan record, estimates).
- Lane timing models that carry both modes' arcs and the library's port
  limits, written without the removal check at the reset synchronisers,
  which neither mode checks (commit `b0728b7`); with it, the lane reset's
  hold arc of 188 ps could be met at the top only by a delay that broke the
  functional reset bound.
- Layout maps of the lane (cells by unit, clock nets, static IR drop on
  each rail) from lane run 38 (`make layout-maps-lane`).
- The hand-off package (`make handoff`, `make handoff-check`), the Gray
  pointer bus report (`make gray-bus-report`) and the comparison of the
  timing models with flat timing (`make abstract-timing`).

What is open, each in `signoff/pending` with its figure:

- Top timing. Run 41's sign-off fails setup at SS (-83.3 ps, the 800 ps
  functional reset bound from `core_rst_n` across the die, and the
  matcher's `differ_1_q` registers) and hold at FF (-6.7 ps on 3
  endpoints). Its ECO stage had read -25.04 ps, because repair estimates
  the nets that it changes and the placement estimate reads about a fifth
  less wire than the route; read on the extraction again, the same stage
  gives -53.96 ps. The second repair stage reads -72.14 ps with hold met on
  the route's extraction, and its route has not been run.
- Five scan chains of run 41, broken by the ECO stage's slew repeaters on
  lane scan outputs (structure, constrained and the scan shift check fail
  on them); the ECO stage is fixed and the second repair turns the five
  repeaters round, not yet routed.
- 8 lane scan input pins over the slew limit (382.0 ps against 320 ps),
  which the second repair gives repeaters.
- `CORE_CLK` skew (186.1 ps flat on run 41, 92.9 ps estimated at its tree
  stage) and port skew (60.6 ps against 50 ps); insertion and clock-pin
  slew are met.
- Flat timing: func `CORE_CLK` setup and FF hold as above, and in shift
  mode the removal check at the lane reset synchronisers' first stage,
  which the top's shift constraints keep and the lane's models leave out
  (-36.3 ps at FF).
- The timing models against flat timing (`timing_models`), and the lane
  models' modes (`lane_mode_models`, a fault of the sign-off tool: a macro
  takes one model a corner, so flat timing stands in for shift mode).
- The lane's highest line rate (11.95 bits a lane cycle with offset,
  against a legal `cfg_rate` up to 12).
- The mutants that survive: top 10 and 15 and lane 4 and 22, which change
  nothing at the ports, and lane 9, which the bit-exact unit test of the
  CDR loop filter catches but the lane bench does not.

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
