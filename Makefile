# ============================================================================
# Makefile  Build, test and sign-off targets of Arenite-STRG
# ============================================================================

NUM_CORES ?= 8
SIGNOFF   ?= signoff
PYTHON    ?= python3

.PHONY: all ci lock units model bench-lane bench-top early-lane early-top signoff clean

all: ci

-include flow/flow.mk

# Checks run on every landing
ci: lock units model bench-lane bench-top lane-place early-lane top-synth early-top floorplan-check

lock:
	$(SIGNOFF) lock

units:
	tests/unit/run_all.sh

model:
	$(PYTHON) -m model.selftest
	$(PYTHON) model/range_analysis.py

bench-lane:
	$(SIGNOFF) run signoff/strg_lane.toml -j $(NUM_CORES) --only $(FUNCTION_CHECKS) --out build/ci/strg_lane.function

bench-top:
	$(SIGNOFF) run signoff/strg_top.toml -j $(NUM_CORES) --only $(FUNCTION_CHECKS) --out build/ci/strg_top.function

early-lane: lane-place
	$(SIGNOFF) run signoff/strg_lane.toml -j $(NUM_CORES) --early build/strg_lane/3_place.odb

early-top: top-synth
	$(SIGNOFF) run signoff/strg_top.toml -j $(NUM_CORES) --early build/strg_top/synth.v

FUNCTION_CHECKS ?= lock,design,bench

clean:
	rm -rf build/*
