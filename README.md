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

<img src="runs/strg_top.png" alt="strg_top floorplan" width="400">

The picture shows the top's L-shaped die with the eight lane partitions on
the south edge and the SRAM row in the northwest (runs/, top floorplan).

## Targets and results

The table gives every target of the requirements against the latest
measured figure. Flow figures come from the runs of `runs/README.rst` on
commit `4aedb7b` (lane run 9, top run 11), at SS with 5% OCV and ideal
clocks, since neither level has a clock tree yet. Bench figures and mutant
counts come from the CI run of `make -j3 ci` on commit `24676db`, on a clean
clone with an empty HOME (33 minutes).

| Target | Limit | Lane | Top | State |
| --- | --- | --- | --- | --- |
| Setup at SS after placement | WNS no worse than -50 ps | -11.7 ps (falling-edge sample capture, ideal clock) | -458 ps (scan_in to lane 7 in `func`) | lane met, top open |
| Line rate, 64b/66b | at least 10.30 Gb/s | 10.313 | 10.312 (lowest lane) | met |
| Trigger latency | at most 32 core cycles | -- | 23.01 | met |
| CDR loop, capture to updated phase | at most 6 lane cycles | 5.5 (`scripts/cdr_loop.py`) | -- | met |
| Interpolator error | 1/64 sample | 0.0137 sample (`model/range_analysis.py`, unit test) | -- | met |
| SLVT share | at most 28% | 10.5% at placement | 4.3% at placement | met |
| Cells at synthesis | 1.5 times the planned size | 41,258 (limit 72,000) | 65,155 (limit 48,000) | lane met, top open |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 21, 19 | 12, 6 | lane control met, rest open |
| Clock skew | 80 ps lane, 100 ps `CORE_CLK` | not measured | not measured | open, no clock tree |
| Insertion delay | 350 ps lane, 600 ps `CORE_CLK` | not measured | not measured | open, no clock tree |
| Gray pointer buses (16) | spread under 200 ps, at most 800 ps | not measured | -- | open, no routing |
| Static IR drop | 0.3% lane, 1.7% top | not measured | not measured | open |
| Hold at FF, DRC, LVS, antennas | signoff | not run | not run | open |


## Status

The design is not signed off: no level has reached a clock tree, routing,
GDS or a full `signoff` run. What is closed:

- The specification, interface, integration notes and both review tables
  (`doc/`), the reference model and its vectors, and the range analysis that
  sets the interpolator and loop-filter widths.
- The full RTL of both levels at full size (eight lanes, eight SRAMs,
  `EB_DEPTH` = 8, the legal depth nearest the lane's planned size), with 26
  unit tests that pass, among them the elastic buffer at every depth from 8
  to 14 with one-bit Gray steps asserted.
- Both benches pass every run (12 lane runs, 9 top runs), and
  `signoff run --only lock,design,bench` passes at both levels.
- The lane is placed at 1.0 GHz with scan chains stitched by location (12
  chains, at most 600 flops, one domain each) and meets setup at SS within
  12 ps with ideal clocks. The top is placed on its L-shaped floorplan with
  the eight lane abstracts and eight SRAMs.

What is open, each with its figure in `signoff/pending`:

- Top setup after placement (-458 ps): the lanes' scan inputs run from the
  west test pins to the far lanes, and `eb_pop` to lane 7 misses by 85 ps.
- Mutants at both levels, below the bars of 26 of 30 and 14 of 20.
- The top's cell count, above 1.5 times its locked planned size.
- Everything after placement: clock trees, routing, GDS, hand-off views,
  the full sign-off run, and the project's own flat-timing, skew, Gray-bus,
  scan-shift and four-state scripts.


## Use

The project needs the `signoff` command of this machine (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator and Python 3. The test command, which CI runs, is:

    make -j3 ci NUM_CORES=8

It runs the locked-limit comparison, the unit tests (`tests/unit`), the
model's self-test and range analysis, both benches and their mutants, the
lane flow through global placement and scan stitching with its place gate
and floorplan and scan check, the lane views written from that database,
the top's synthesis, and `signoff run --early` on both levels. `make lane-placed`,
`make top-placed` and `make layout-pictures` carry both levels through
detailed placement outside CI.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Lane and top benches, self-checking against the model |
| `tests/` | Unit tests (`tests/unit`) and generated vectors (`tests/cases`) |
| `model/` | Reference model, vector generators and the range analysis |
| `constraints/` | SDC of both levels in `func` and `shift` |
| `flow/` | ORFS synthesis settings and the own OpenROAD stages |
| `scripts/` | Floorplan and scan check, SLVT share, CDR loop, pictures |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Table of flow runs and their records |
