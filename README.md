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

The picture shows the top's final database of run 37 (macros and outline
at this scale): eight lane partitions along the south edge, eight SRAMs
above the band and the notch at the north-east corner.

The design is not signed off. The lane partition is: a whole `signoff`
run on lane run 38 reads `SIGNOFF PASS strg_lane: 27 passed` (commit
`24137b1`). The top has no whole run that passes. Top run 41 (planned
`CORE_CLK` tree, lane reset delay lines, flow of commit `d89bb23`) is
routed with 0 violations and has been through its ECO stage; its ECO
route, final database and sign-off were running when this was written.

## Targets and results

The table gives every target of the requirements against the latest
measured figure, and names the run and commit of each. Runs are listed in
`runs/README.rst`, each with its record.

- Lane figures come from the whole `signoff` run on lane run 38 (flow of
  commit `9cdb481`, sign-off on `24137b1`, `SIGNOFF PASS`, 27 checks), which
  rebuilt the lane with a denser M5 grid, repair margins at both corners
  and both-mode timing models (`runs/`, lane IR drop and fast-corner slew
  record).
- Top sign-off figures come from `signoff` groups on top run 37 (commit
  `c0ad084`), the last top with a final database. Top run 41 takes run 39's
  placement (RTL `9ea54dc`) from the tree stage on with the planned tree
  (commit `f5c106c`), the lane models of run 38 rewritten without the
  synchronisers' removal arc (`b0728b7`), a shift-mode stage that delays
  the lane resets, and setup repair by sizing in the ECO stage; its
  figures are the stage reports' (`runs/`, Top Planned Tree Route record).
- Function figures come from the function groups as CI runs them, on
  commit `9ea54dc`, and from the CI runs on commits `c0ad084`, `8072dba`
  and `3ebaafd` (18 to 22 minutes, exit 0), which gave the same line rate,
  latency, mutant and coverage figures.

| Target | Limit | Lane | Top | State |
| --- | --- | --- | --- | --- |
| Setup at SS | WNS at least 0 | +17.68 ps (sign-off of run 38, func at SS) | -49.4 ps (sign-off of run 37, lane 7's lock into the deskew slot clock gates); run 41: -25.40 ps after the tree, -78.36 ps at global route, -115.91 ps routed and extracted, -25.04 ps after the ECO stage with its new nets estimated (`u_matcher.differ_1_q[125]`, 6 endpoints) | lane met, top open |
| Hold at FF | WNS at least 0 | +8.97 ps (sign-off of run 38, shift at FF) | -5.6 ps (sign-off of run 37, `haddr[15]`); run 41: -44.22 ps routed and extracted, +10.00 ps after the ECO stage's 285 hold buffers (estimates) | lane met, top open |
| Routing | no overflow, no DRC marker | 0 overflow, 0 violations, routing 6 of 6, DRC 3 of 3 (sign-off of run 38) | run 37: 0 violations, routing 6 of 6; DRC passed on run 35 (3 of 3) and was not run on run 37; run 41: 0 overflow at global route, detailed route 0 violations, ECO route running | lane met, top open |
| Line rate, 64b/66b | at least 10.30 Gb/s | 10.313 | 10.312 (lowest lane, `9ea54dc`) | met |
| Trigger latency | at most 32 core cycles | -- | 22.81 (`9ea54dc`) | met |
| CDR loop, capture to updated phase | at most 6 lane cycles | 5.5 (`scripts/cdr_loop.py`) | -- | met |
| Interpolator error | 1/64 sample | 0.0137 sample (`model/range_analysis.py`) | -- | met |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 27, 20 (`9ea54dc` and `960f25c`) | 28, 20 (`9ea54dc`) | met |
| Coverage, lines and branches | 90% | 98.7%, 97.2% (`9ea54dc`) | 99.2%, 98.6% (`9ea54dc`) | met |
| SLVT share | at most 28% | 12.8% at final, at most 14.4% at any stage (run 38, `make slvt-share`) | 4.3% at placement (run 11); not measured on a final top | lane met, top open |
| Cells at synthesis | the size limit of each level | 41,771 (limit 72,000) | 65,320 (limit 130,000, `signoff` size group on `230b3bd`) | met |
| Utilization over the L | at most 0.70 | -- | 0.536 at placement (run 39, `make floorplan-check-top`) | met |
| Clock skew | 80 ps lane, 100 ps `CORE_CLK` | 39.1 ps (sign-off of run 38) | flat `CORE_CLK` 271.4 ps (run 37, `make clock-skew`); run 41's planned tree reads 92.9 ps at SS and 69.6 ps at TT at the tree stage (estimates, `make clock-arrivals`), port registers within +33.7 ps of their mean and clock-pin slew at most 41.7 ps at TT; port skew 50.5 ps against 50 ps and clock-pin slew 77.2 ps at TT (sign-off of run 37) | lane met, top open |
| Insertion delay | 350 ps lane, 600 ps `CORE_CLK` | 210 ps (sign-off of run 38) | 672.1 ps flat (run 37); 532.0 ps with run 41's planned tree at the tree stage (estimate) | lane met, top open |
| Gray pointer buses | spread under 200 ps, at most 800 ps | 22.1 ps, 95.8 ps (run 38, `make gray-bus`) | 16 buses, at most 21.2 ps and 95.0 ps at SS, TT and FF (run 37, `make gray-bus-report`) | met |
| Flat timing across the hierarchy | setup and hold met at SS and FF in both modes | -- | run 37 (`make flat-timing`): func at SS `CORE_CLK` -56.3 ps and lane 5's scan input -89.2 ps, func at FF HCLK hold -5.6 ps and lane 5 setup -14.4 ps; shift meets setup at SS and FF with the resets timed as inputs, and fails hold at the lane reset pins (-178.9 ps at SS, -110.4 ps at FF); run 41 delays each lane reset by seven buffers (+20.4 ps at the pins against the new lane models, tree stage, estimate), not yet measured flat | top open |
| Static IR drop | 0.3% lane, 1.7% top | 0.189% (sign-off of run 38) | 1.94% on VSS (sign-off of run 37); 0.987% VSS, 0.975% VDD on run 39's grid with macros loaded (`make top-grid-ir`, estimate) | lane met, top open |
| DRC, LVS, equivalence, gate simulation, electrical | signoff | pass (sign-off of run 38: DRC 3 of 3, LVS 7 of 7, equivalence 5 of 5, gate simulation 24 of 24, electrical 13 of 13) | run 37: LVS 7 of 7, equivalence 6 of 6, gate simulation 24 of 24, electrical 13 of 13; DRC not run on run 37 | lane met, top open |
| Scan shift and four-state simulation | every chain shifts, no control output unknown | pass (12 chains, longest 458 cycles, run 38) | pass on run 37 (124 chains, longest 547 cycles) | met |

## Status

What is closed:

- The specification, interface, integration notes, deskew simulation
  report, Gray pointer bus report and review tables (`doc/`), the reference
  model and its vectors, and the range analysis.
- The full RTL of both levels at full size, frozen at commit `9ea54dc`. That
  commit changed the RTL after the first freeze (`bebd796`): each lane's
  block lock passes a register in its lane port before the deskew, because
  run 37's sign-off failed setup from lane 7's lock into the deskew slot
  clock gates in one cycle (specification, section 10.4). The die outlines
  are goals on `die_area_um2` in both sign-off configurations, and the
  restated limits put the top's cell limit at 130,000.
- The unit tests, among them a bit-exact test of the CDR loop filter
  (164,827 updates over all 256 gain pairs) and tests of the lane port's
  lock register; both benches with mutants and coverage in CI; 44 deskew runs
  outside CI (`make deskew-sim`, 36 pass, see below).
- The lane partition, signed off: lane run 38 (M5 straps at half the M6
  pitch, repair 20% and 10% below the slew and capacitance limits at both
  corners with the extraction read for each corner, timing models that
  carry both modes' arcs and the library's limits on every port) passes a
  whole `signoff` run, 27 checks, with 0.189% static drop and no pin over
  a limit. Its Gray-bus, scan shift, four-state and SLVT checks pass.
- The top to GDS (run 37) with sign-off groups run, and run 41 through a
  clean detailed route (0 violations) and its ECO stage. The flow after
  the tree has a shift-mode stage that delays each lane reset for hold,
  global route, detailed route and one ECO stage, which repairs slew,
  setup by sizing and hold on the route's extraction; the earlier fix
  rounds have left the make path (their records stay in `runs/`). The top
  grid's M8 and M9 straps repeat every 10 um, which the grid estimate puts
  at under 1% drop. The shift-mode constraints time the resets as inputs
  of the scan clocks.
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

- Top timing. Run 37's sign-off fails setup (-49.4 ps) and FF hold
  (-5.6 ps). Run 41's ECO stage leaves setup at -25.04 ps on six endpoints
  (three `u_matcher.differ_1_q` bits and two deskew slot clock gate
  enables) with hold met, on estimates for its new nets.
- Run 41's ECO route, final database, GDS, views and sign-off, which were
  running when these figures were written.
- `CORE_CLK` skew and insertion, port skew and clock-pin slew at TT.
- Top IR drop at sign-off (1.94% on run 37) until a routed top with the new
  grid is signed off; top DRC on the last route.
- Flat timing: the func paths above on run 37, and in shift mode the hold
  at the lane reset pins, which run 41's delay lines address but which no
  flat run has measured yet.
- The timing models against flat timing (`timing_models`), and the lane
  models' modes (`lane_mode_models`, a fault of the sign-off tool: a macro
  takes one model a corner, so flat timing stands in for shift mode).
- The eight 128b/130b deskew runs at skews of 1 to 4 blocks, which find
  every block in order but read `LINK_STAT` bit 1 set after the first hunt.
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
