# ============================================================================
# Makefile  Build, test and sign-off targets of Arenite-STRG
# ============================================================================

NUM_CORES ?= 8
SIGNOFF   ?= signoff
PYTHON    ?= python3

.PHONY: all ci ci-checks lock units flow-units model bench-lane bench-top early-lane early-top clean \
        signoff signoff-lane signoff-top deskew-sim

all: ci

-include flow/flow.mk
-include flow/checks.mk
-include flow/handoff.mk

# ----------------------------------------------------------------------------
# Checks run on every landing
# ----------------------------------------------------------------------------
# CI places the lane through stitched global placement and writes the lane
# views from there, so the top's early run does not wait for repair. The
# groups are independent and can run side by side with make -j3 ci.
ci:
	$(MAKE) ci-checks LANE_VIEW_STAGE=3_2_scan_stitch

ci-checks: lane-place early-lane floorplan-check top-synth early-top \
           lock units flow-units model bench-lane bench-top

lock:
	$(SIGNOFF) lock

units:
	tests/unit/run_all.sh

flow-units:
	tests/flow/run_all.sh

model:
	$(PYTHON) -m model.selftest
	$(PYTHON) model/range_analysis.py

FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

bench-lane:
	$(SIGNOFF) run signoff/strg_lane.toml -j $(NUM_CORES) --only $(FUNCTION_CHECKS) --out build/ci/strg_lane.function

bench-top:
	$(SIGNOFF) run signoff/strg_top.toml -j $(NUM_CORES) --only $(FUNCTION_CHECKS) --out build/ci/strg_top.function

# ----------------------------------------------------------------------------
# Deskew runs of the top bench, outside CI
# ----------------------------------------------------------------------------
# Every skew of the deskew range on four links, three runs side by side.
deskew-sim:
	scripts/deskew_sim.sh

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------
early-lane: lane-place
	$(SIGNOFF) run signoff/strg_lane.toml -j $(NUM_CORES) --early build/strg_lane/3_2_scan_stitch.odb

early-top: top-synth lane-views
	$(SIGNOFF) run signoff/strg_top.toml -j $(NUM_CORES) --early build/strg_top/synth.v

# ----------------------------------------------------------------------------
# Full sign-off, outside CI
# ----------------------------------------------------------------------------
# The lane is hardened first and the top is placed and routed on the lane's
# final views. signoff's lane run must stand under build/signoff before the
# top's levels check reads it. A failing sign-off does not stop the later
# steps, so that every level's verdict and the project's checks are read in
# one run, and the target fails at the end if any of them failed. Both
# sign-off runs write their figures to runs/signoff.csv.
signoff:
	$(MAKE) lane-final
	$(MAKE) lane-views LANE_VIEW_STAGE=final
	status=0; \
	$(MAKE) signoff-lane SIGNOFF_RECORD=--record || status=1; \
	$(MAKE) top-final top-views || exit 1; \
	$(MAKE) signoff-top SIGNOFF_RECORD=--record || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

SIGNOFF_RECORD ?=

signoff-lane:
	$(SIGNOFF) run signoff/strg_lane.toml -j $(NUM_CORES) $(SIGNOFF_RECORD) --out build/signoff/strg_lane

signoff-top:
	$(SIGNOFF) run signoff/strg_top.toml -j $(NUM_CORES) $(SIGNOFF_RECORD) --out build/signoff/strg_top

clean:
	rm -rf build/*
