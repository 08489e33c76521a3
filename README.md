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
at this scale): eight lane partitions along the south edge, eight SRAMs
above the band and the notch at the north-east corner.

## Targets and results

The table gives every target of the requirements against the latest
measured figure. Lane flow figures come from lane runs 17 to 21 of
`runs/README.rst` (RTL and flow of commit `3d2df0c`), read from the stage
reports with extracted parasitics at the final stage. Sign-off figures of
the lane come from a whole `signoff` run on that database at commit
`eec6c6a` (26 checks passed, `SIGNOFF OPEN` with IR drop and slew at FF
open). Top flow figures come from top run 27 (flow of commit `5c8d9b7`,
on the lane's final views; `runs/`, top clock tree and global route
record) and top run 29 (commit `c1fcde2`; `runs/`, top port buffers, taps
and tree leaves record). Bench, mutant and coverage figures of the top come from a
CI run of `make -j3 ci` on commit `b374817`, on a clean clone with an empty
HOME (31 minutes, exit 0, top bench runs 35.9 s together; CI passed again on
commits `f4cb809`, `c1fcde2` and `7c04c5e`; the last took 36 minutes, its
top bench 35.8 s), and those of the
lane from the CI run on commit `ce1c4f1` (37 minutes, exit 0).

| Target | Limit | Lane | Top | State |
| --- | --- | --- | --- | --- |
| Setup at SS | WNS at least 0 | +23.19 ps (sign-off, func at SS) | -104.66 ps at the final stage, extracted, no ECO repair (run 29; run 27 read -88.53 ps) | lane met, top open |
| Hold at FF | WNS at least 0 | +7.80 ps (sign-off, shift mode at FF) | -97.51 ps at the final stage, extracted, no ECO repair (run 29; run 27 read -80.48 ps) | lane met, top open |
| Routing | no overflow, no DRC marker | 0 overflow, 0 violations, 221,227 um | global route 0 overflow, detailed route 0 violations, 1,516,473 um (run 29) | lane met, top flow met, sign-off open |
| Line rate, 64b/66b | at least 10.30 Gb/s | 10.313 | 10.312 (lowest lane) | met |
| Trigger latency | at most 32 core cycles | -- | 22.01 | met |
| CDR loop, capture to updated phase | at most 6 lane cycles | 5.5 (`scripts/cdr_loop.py`) | -- | met |
| Interpolator error | 1/64 sample | 0.0137 sample (`model/range_analysis.py`, unit test) | -- | met |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 26, 19 | 28, 19 (CI on `7c04c5e`) | met |
| Coverage, lines and branches | 90% | 98.7%, 97.2% | 99.2%, 98.5% (CI on `7c04c5e`) | met |
| SLVT share | at most 28% | 13.0% at final, at most 19.3% at any stage (run 21, `make slvt-share`) | 4.3% at placement (run 11) | met |
| Cells at synthesis | 1.5 times the planned size | 41,771 (limit 72,000) | 65,155 (limit 48,000) | lane met, top open |
| Clock skew | 80 ps lane, 100 ps `CORE_CLK` | 31.9 ps (sign-off) | flat, extracted (run 29, `make clock-skew`): `CORE_CLK` 346.7 ps, `LANE_CLK` 48.2 ps | lane met, top open |
| Insertion delay | 350 ps lane, 600 ps `CORE_CLK` | 207 ps (sign-off, `LANE_CLK` at SS) | flat, extracted at SS (run 29): `CORE_CLK` 390.0 to 752.4 ps, `LANE_CLK` up to 254.2 ps | lane met, top open |
| Gray pointer buses | spread under 200 ps, at most 800 ps | 21.2 ps spread, 95.0 ps (run 21, extracted, `make gray-bus`) | 16 buses, at most 21.2 ps spread and 95.0 ps (run 29, extracted, `make gray-bus`) | met |
| Static IR drop | 0.3% lane, 1.7% top | 0.357% at 19.0 mW (sign-off) | 1.33% VDD, 1.46% VSS (sign-off, run 29) | lane open, top met |
| DRC, LVS, equivalence, gate simulation | signoff | 0 DRC, LVS, equivalence and gate simulation pass; 28 pins over the FF slew limit | LVS, equivalence and gate simulation (24 of 24) pass; DRC not run (run 29) | lane open, top open |

## Status

The design is not signed off. What is closed:

- The specification, interface, integration notes and the review tables
  (`doc/`), the reference model and its vectors, and the range analysis that
  sets the interpolator and loop-filter widths.
- The full RTL of both levels at full size (eight lanes, eight SRAMs,
  `EB_DEPTH` = 8), with 26 unit tests that pass. The last RTL changes fixed
  the slicer at slow rates with drift and forced the read flags low without
  a block. RTL freeze is not declared, because the top has not been routed.
- Both benches pass every run (12 lane runs, 12 top runs) and catch 26 of 30
  and at least 19 of 20 mutants, with over 97% line and branch coverage. CI
  runs them with mutants and coverage. The top's twelve runs took 35.8 s
  together in the CI run of commit `7c04c5e`.
- The lane partition is carried through clock trees, global and detailed
  routing, an ECO stage, fill and GDS with `make lane-final`. Its whole
  `signoff` run passed 26 checks, among them timing in both modes at every
  corner, crossings, LVS, equivalence, gate simulation, DRC, routing, clocks,
  power and the record of its figures in `runs/signoff.csv`, and the
  project's Gray-bus, four-state and scan shift checks pass on it.
- The top is placed legally with each lane's scan ports beside its lane,
  each lane's port registers held north of it and the channels between
  lanes kept clear, carried through its clock tree stage with its own
  trunks to the lanes and SRAMs, and routed globally with no overflow
  (run 27). Its crossing list
  passes on a placed database once the leftover scan nets are gone, which
  the stitch stage now removes.

What is open, each in `signoff/pending` with its figure:

- The top's timing after routing, its ECO stage, and its sign-off. Run 27
  reached GDS: its tree left -11.50 ps of setup and -73.86 ps of hold, its
  global route had no overflow (-42.34 ps), its detailed route left 76
  violations on the trigger pins, and the final stage read -88.53 ps of
  setup and -80.48 ps of hold on extracted parasitics, with no ECO repair.
  Its sign-off run (all groups but DRC and the RTL groups) failed
  structure, placement, gate simulation, LVS, electrical, slack, clocks,
  power and IR drop. The flow now fixes each of those faults but timing
  and clocks:
  every lane port has its own buffer in rows under the lanes, taps fill the
  halo rows above the lanes, the trigger pins lie inside the notch edge,
  the GDS keeps the router's short M2 wire ends, late register leaves are
  fed from the lane trunk, the Gray-pointer assertions wait for the first
  reset, and the IR sources lie on their straps (gate simulation and power
  then passed on run 27's netlists). Run 29 carries these to GDS: global
  route without overflow, detailed route with no violation, and -104.66 ps
  setup and -97.51 ps hold at the final stage, worst on the lane scan
  outputs, whose lane pins drive 220 um of wire to their port buffers
  (slew up to 791.55 ps there). Its sign-off run (all groups but DRC and
  the RTL groups) passed structure, equivalence, placement, crossings,
  gate simulation (24 of 24), LVS, grid, power, macros, parasitics,
  corners and the constraint groups, and failed electrical (273 slew
  violators at SS), slack (setup -74.9 ps, output setup -104.7 ps, hold
  -97.5 ps) and clocks (`CORE_CLK` port skew 68.0 ps against 50 ps, clock
  slew 112.2 ps against 60 ps at TT). IR drop passed (1.33% on VDD, 1.46%
  on VSS), the routing group had not finished when this was written, and
  DRC has not run. A scripted repair on run 27's routed database reached -24.62 ps
  setup and -24.27 ps hold before routing, but the incremental route of its
  changed nets passed 15.5 GB and was stopped, so the ECO stage still
  repairs nothing.
- The lane's sign-off: IR drop of 0.357% against 0.3%, since the workload
  draws 19.0 mW against a 10 mW budget, and 28 pins over the fast library's
  slew limit.
- The top's cell count, above 1.5 times its locked planned size, and the
  lane's highest line rate (11.95 bits a lane cycle with offset, against a
  legal `cfg_rate` up to 12).
- Flat `CORE_CLK` skew and insertion of the routed top (346.7 ps and
  752.4 ps in run 29, 286.6 ps and 663.5 ps in run 27), its flat timing,
  and its scan shift and four-state simulations, which have run on the
  lane and on placed databases only.
- Top mutant 95, which needs a run of 32,769 blocks that the bench time
  does not leave, and the window-count limit at `WINDOW` FFFFh, which the
  RTL now ends at 65,536 blocks but no bench run reaches.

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
