# ============================================================================
# Makefile  Build, test and sign-off targets of Arenite-STRG
# ============================================================================

NUM_CORES ?= 8
SIGNOFF   ?= signoff
PYTHON    ?= python3

.PHONY: all ci ci-checks lock units model bench-lane bench-top early-lane early-top clean

all: ci

-include flow/flow.mk

# ----------------------------------------------------------------------------
# Checks run on every landing
# ----------------------------------------------------------------------------
# CI places the lane through stitched global placement and writes the lane
# views from there, so the top's early run does not wait for repair. The
# groups are independent and can run side by side with make -j3 ci.
ci:
	$(MAKE) ci-checks LANE_VIEW_STAGE=3_2_scan_stitch

ci-checks: lane-place early-lane floorplan-check top-synth early-top \
           lock units model bench-lane bench-top

lock:
	$(SIGNOFF) lock

units:
	tests/unit/run_all.sh

model:
	$(PYTHON) -m model.selftest
	$(PYTHON) model/range_analysis.py

FUNCTION_CHECKS ?= lock,design,bench,mutants

bench-lane:
	$(SIGNOFF) run signoff/strg_lane.toml -j $(NUM_CORES) --only $(FUNCTION_CHECKS) --out build/ci/strg_lane.function

bench-top:
	$(SIGNOFF) run signoff/strg_top.toml -j $(NUM_CORES) --only $(FUNCTION_CHECKS) --out build/ci/strg_top.function

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------
early-lane: lane-place
	$(SIGNOFF) run signoff/strg_lane.toml -j $(NUM_CORES) --early build/strg_lane/3_2_scan_stitch.odb

early-top: top-synth lane-views
	$(SIGNOFF) run signoff/strg_top.toml -j $(NUM_CORES) --early build/strg_top/synth.v

clean:
	rm -rf build/*
