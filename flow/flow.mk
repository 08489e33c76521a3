# ============================================================================
# flow.mk  Synthesis and placement targets of both levels
# ============================================================================

FLOW_THREADS ?= 8
OPENROAD     ?= openroad
FLOW_PYTHON  ?= python3

# A stage that fails leaves no target behind. The views write their marker
# from each corner's session, and a later corner that stopped on a full
# disk once left the marker of an earlier one in place.
.DELETE_ON_ERROR:

FLOW_DIR  := $(CURDIR)/flow
ORFS_DIR  := $(FLOW_HOME)

# The platform replaces DONT_USE_CELLS, so the whole list goes on make's
# command line. DFFHQx4 and DFFLQx4 are barred because their Q output has
# no scan twin, and the scan flops have QN only.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

.PHONY: lane-synth lane-floorplan lane-place lane-placed lane-views \
        top-synth top-place top-placed top-views floorplan-check floorplan-check-top slvt-share top-power-sources top-grid-ir \
        layout-pictures layout-maps-lane layout-maps-top flow-clean FORCE

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------
# A stage depends on the hash of its inputs, and the hash file is rewritten
# only when that content changes, so dates alone never redo a stage.
define content_hash
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$ && \
	    if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
endef

# $(call run_stage,level,script,input,output,log)
define run_stage
	cd $(CURDIR) && \
	STRG_ROOT=$(CURDIR) STRG_LEVEL=$(1) STRG_BUILD=$(CURDIR)/build/$(1) \
	STRG_INPUT=$(3) STRG_OUTPUT=$(4) FLOW_THREADS=$(FLOW_THREADS) \
	timeout 3h $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) \
	    -log build/$(1)/logs/$(5).log $(2) > build/$(1)/logs/$(5).out 2>&1 || \
	    { tail -20 build/$(1)/logs/$(5).out; exit 1; }
endef

FLOW_COMMON := flow/common/open.tcl
SYNTH_FILES  = $(addprefix $(CURDIR)/,$(shell $(FLOW_PYTHON) -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesise,level)
define synthesise
	rm -rf build/$(1)/orfs
	mkdir -p build/$(1)/logs
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
	    STRG_ROOT=$(CURDIR) \
	    timeout 2h $(MAKE) -C $(ORFS_DIR) --no-print-directory \
	    DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
	    WORK_HOME=$(CURDIR)/build/$(1)/orfs \
	    NUM_CORES=$(FLOW_THREADS) \
	    DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	    $(CURDIR)/build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v \
	    > build/$(1)/logs/synth.log 2>&1 || \
	    { tail -40 build/$(1)/logs/synth.log; exit 1; }
	cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v build/$(1)/synth.v
	cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/synth_stat.txt
	grep -E "Chip area|cells$$" build/$(1)/synth_stat.txt | head -3
endef

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The layer table is written next to the DEF, because KLayout reads its LEF
# paths relative to the DEF and drops the vias of any it cannot find.
ASAP7_DIR  := $(FLOW_HOME)/platforms/asap7
CELL_LEFS  := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS   := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# KLayout drops the last few nanometres of a wire whose end segment is
# shorter than half its width (a router pin access on M2), so the DEF is
# streamed from a copy in which such segments stand alone. The copy lies in
# a folder of its own, because the reader also loads every LEF beside the
# DEF, and the top's own view LEFs there stopped the stream.
STREAM_DEF := flow/common/split_wire_ends.py

# $(call stream_gds,level,extra lefs,extra gds)
define stream_gds
	mkdir -p build/$(1)/stream
	$(FLOW_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(ASAP7_DIR)/KLayout/asap7.lyt --output build/$(1)/stream/klayout.lyt \
	    --lef-files $(CELL_LEFS) $(2) --reference-dir build/$(1)/stream \
	    > build/$(1)/logs/gds.log 2>&1
	$(FLOW_PYTHON) $(STREAM_DEF) $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	    build/$(1)/final.def build/$(1)/stream/final.def >> build/$(1)/logs/gds.log 2>&1
	cd build/$(1)/stream && GDS_ALLOW_EMPTY='fakeram.*' timeout 1h klayout -zz -rd design_name=$(1) \
	    -rd in_def=final.def -rd in_files="$(CELL_GDS) $(3)" -rd seal_file="" \
	    -rd out_file=../final.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py >> ../logs/gds.log 2>&1 || { tail -20 ../logs/gds.log; exit 1; }
	test -s $@
endef

# ----------------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------------
LANE := build/strg_lane
LANE_RTL := $(call SYNTH_FILES,designs/strg_lane.json)
LANE_SDC := constraints/strg_lane.func.sdc

lane-synth: $(LANE)/synth.v

$(LANE)/synth.hash: $(LANE_RTL) flow/strg_lane/config.mk $(LANE_SDC) FORCE
	$(content_hash)

$(LANE)/synth.v: $(LANE)/synth.hash
	$(call synthesise,strg_lane)

$(LANE)/2_1_floorplan.hash: $(LANE)/synth.v flow/strg_lane/floorplan.tcl $(FLOW_COMMON) $(LANE_SDC) FORCE
	$(content_hash)

$(LANE)/2_1_floorplan.odb: $(LANE)/2_1_floorplan.hash
	$(call run_stage,strg_lane,flow/strg_lane/floorplan.tcl,$(LANE)/synth.v,$@,2_1_floorplan)

$(LANE)/2_2_grid.hash: $(LANE)/2_1_floorplan.odb flow/strg_lane/grid.tcl $(FLOW_COMMON) FORCE
	$(content_hash)

$(LANE)/2_2_grid.odb: $(LANE)/2_2_grid.hash
	$(call run_stage,strg_lane,flow/strg_lane/grid.tcl,$(LANE)/2_1_floorplan.odb,$@,2_2_grid)

$(LANE)/2_3_scan_swap.hash: $(LANE)/2_2_grid.odb flow/common/scan_swap.tcl flow/common/scan_chains.tcl $(FLOW_COMMON) FORCE
	$(content_hash)

$(LANE)/2_3_scan_swap.odb: $(LANE)/2_3_scan_swap.hash
	$(call run_stage,strg_lane,flow/common/scan_swap.tcl,$(LANE)/2_2_grid.odb,$@,2_3_scan_swap)

$(LANE)/3_1_global_place.hash: $(LANE)/2_3_scan_swap.odb flow/common/global_place.tcl $(FLOW_COMMON) $(LANE_SDC) FORCE
	$(content_hash)

$(LANE)/3_1_global_place.odb: $(LANE)/3_1_global_place.hash
	$(call run_stage,strg_lane,flow/common/global_place.tcl,$(LANE)/2_3_scan_swap.odb,$@,3_1_global_place)

# Chains are stitched by location right after global placement, and repair
# and detailed placement keep them.
$(LANE)/3_2_scan_stitch.hash: $(LANE)/3_1_global_place.odb flow/common/scan_stitch.tcl flow/common/scan_chains.tcl $(FLOW_COMMON) FORCE
	$(content_hash)

$(LANE)/3_2_scan_stitch.odb: $(LANE)/3_2_scan_stitch.hash
	$(call run_stage,strg_lane,flow/common/scan_stitch.tcl,$(LANE)/3_1_global_place.odb,$@,3_2_scan_stitch)

$(LANE)/3_3_repair.hash: $(LANE)/3_2_scan_stitch.odb flow/common/repair.tcl $(FLOW_COMMON) $(LANE_SDC) FORCE
	$(content_hash)

$(LANE)/3_3_repair.odb: $(LANE)/3_3_repair.hash
	$(call run_stage,strg_lane,flow/common/repair.tcl,$(LANE)/3_2_scan_stitch.odb,$@,3_3_repair)

$(LANE)/3_place.hash: $(LANE)/3_3_repair.odb flow/common/detail_place.tcl $(FLOW_COMMON) $(LANE_SDC) FORCE
	$(content_hash)

$(LANE)/3_place.odb: $(LANE)/3_place.hash
	$(call run_stage,strg_lane,flow/common/detail_place.tcl,$(LANE)/3_3_repair.odb,$@,3_place)

# Clock trees and the stages after them read SS and FF together.
FLOW_POST := flow/common/open_post.tcl

$(LANE)/4_cts.hash: $(LANE)/3_place.odb flow/common/cts.tcl $(FLOW_POST) $(LANE_SDC) FORCE
	$(content_hash)

$(LANE)/4_cts.odb: $(LANE)/4_cts.hash
	$(call run_stage,strg_lane,flow/common/cts.tcl,$(LANE)/3_place.odb,$@,4_cts)

$(LANE)/5_1_grt.hash: $(LANE)/4_cts.odb flow/common/global_route.tcl $(FLOW_POST) $(LANE_SDC) FORCE
	$(content_hash)

$(LANE)/5_1_grt.odb: $(LANE)/5_1_grt.hash
	$(call run_stage,strg_lane,flow/common/global_route.tcl,$(LANE)/4_cts.odb,$@,5_1_grt)

$(LANE)/5_2_route.hash: $(LANE)/5_1_grt.odb flow/common/detail_route.tcl $(FLOW_POST) $(LANE_SDC) FORCE
	$(content_hash)

$(LANE)/5_2_route.odb: $(LANE)/5_2_route.hash
	$(call run_stage,strg_lane,flow/common/detail_route.tcl,$(LANE)/5_1_grt.odb,$@,5_2_route)

$(LANE)/5_3_eco.hash: $(LANE)/5_2_route.odb flow/common/eco.tcl $(FLOW_POST) $(LANE_SDC) FORCE
	$(content_hash)

$(LANE)/5_3_eco.odb: $(LANE)/5_3_eco.hash
	$(call run_stage,strg_lane,flow/common/eco.tcl,$(LANE)/5_2_route.odb,$@,5_3_eco)

$(LANE)/final.hash: $(LANE)/5_3_eco.odb flow/common/finish.tcl $(FLOW_POST) $(LANE_SDC) FORCE
	$(content_hash)

$(LANE)/final.odb: $(LANE)/final.hash
	$(call run_stage,strg_lane,flow/common/finish.tcl,$(LANE)/5_3_eco.odb,$@,6_finish)

$(LANE)/final.gds: $(LANE)/final.odb $(STREAM_DEF)
	$(call stream_gds,strg_lane,,)

# The CI gate: stitched global placement, then the constraint and supply checks
$(LANE)/place_gate.hash: $(LANE)/3_2_scan_stitch.odb flow/common/place_gate.tcl $(FLOW_COMMON) $(LANE_SDC) FORCE
	$(content_hash)

$(LANE)/place_gate.ok: $(LANE)/place_gate.hash
	rm -f $@
	$(call run_stage,strg_lane,flow/common/place_gate.tcl,$(LANE)/3_2_scan_stitch.odb,$@,place_gate)
	test -f $@

# Abstract and timing models for the top. CI writes them from the stitched
# global placement (LANE_VIEW_STAGE=3_2_scan_stitch), so early-top need not
# wait for repair. The top is placed and routed on views from the lane's
# final database: its floorplan reads the abstract into its database, which
# keeps it to the end, and the lane's route puts M3 wires up to 41 nm west
# of the core's edge, where an abstract written before the route leaves the
# lane open to the top's wires.
LANE_VIEW_STAGE ?= final
LANE_VIEW_DB    := $(LANE)/$(LANE_VIEW_STAGE).odb

$(LANE)/views.hash: $(LANE_VIEW_DB) flow/strg_lane/views.tcl $(FLOW_COMMON) $(LANE_SDC) FORCE
	$(content_hash)

# One session for each corner
$(LANE)/views.ok: $(LANE)/views.hash
	rm -f $@
	export STRG_CORNER=FF; $(call run_stage,strg_lane,flow/strg_lane/views.tcl,$(LANE_VIEW_DB),$@,views_ff)
	export STRG_CORNER=TT; $(call run_stage,strg_lane,flow/strg_lane/views.tcl,$(LANE_VIEW_DB),$@,views_tt)
	export STRG_CORNER=SS; $(call run_stage,strg_lane,flow/strg_lane/views.tcl,$(LANE_VIEW_DB),$@,views)
	test -f $@

# The top hashes the views themselves, because the marker never changes.
$(LANE)/strg_lane.lef $(LANE)/strg_lane.lib: $(LANE)/views.ok
	test -f $@

lane-floorplan: $(LANE)/2_2_grid.odb
lane-place: $(LANE)/place_gate.ok
lane-placed: $(LANE)/3_place.odb
lane-views: $(LANE)/views.ok
lane-cts: $(LANE)/4_cts.odb
lane-grt: $(LANE)/5_1_grt.odb
lane-route: $(LANE)/5_2_route.odb
lane-final: $(LANE)/final.gds

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
TOP := build/strg_top
TOP_RTL := $(call SYNTH_FILES,design.json)
TOP_SDC := constraints/strg_top.func.sdc

top-synth: $(TOP)/synth.v

$(TOP)/synth.hash: $(TOP_RTL) flow/strg_top/config.mk flow/strg_top/synth.tcl $(TOP_SDC) FORCE
	$(content_hash)

$(TOP)/synth.v: $(TOP)/synth.hash
	$(call synthesise,strg_top)

# The top places the lanes by their abstract and timing model.
$(TOP)/2_1_floorplan.hash: $(TOP)/synth.v $(LANE)/strg_lane.lef $(LANE)/strg_lane.lib flow/strg_top/floorplan.tcl $(FLOW_COMMON) $(TOP_SDC) FORCE
	$(content_hash)

$(TOP)/2_1_floorplan.odb: $(TOP)/2_1_floorplan.hash
	$(call run_stage,strg_top,flow/strg_top/floorplan.tcl,$(TOP)/synth.v,$@,2_1_floorplan)

$(TOP)/2_2_grid.hash: $(TOP)/2_1_floorplan.odb flow/strg_top/grid.tcl $(FLOW_COMMON) FORCE
	$(content_hash)

$(TOP)/2_2_grid.odb: $(TOP)/2_2_grid.hash
	$(call run_stage,strg_top,flow/strg_top/grid.tcl,$(TOP)/2_1_floorplan.odb,$@,2_2_grid)

$(TOP)/2_3_scan_swap.hash: $(TOP)/2_2_grid.odb flow/common/scan_swap.tcl flow/common/scan_chains.tcl $(FLOW_COMMON) FORCE
	$(content_hash)

$(TOP)/2_3_scan_swap.odb: $(TOP)/2_3_scan_swap.hash
	$(call run_stage,strg_top,flow/common/scan_swap.tcl,$(TOP)/2_2_grid.odb,$@,2_3_scan_swap)

$(TOP)/3_1_global_place.hash: $(TOP)/2_3_scan_swap.odb flow/strg_top/global_place.tcl $(FLOW_COMMON) $(TOP_SDC) FORCE
	$(content_hash)

$(TOP)/3_1_global_place.odb: $(TOP)/3_1_global_place.hash
	$(call run_stage,strg_top,flow/strg_top/global_place.tcl,$(TOP)/2_3_scan_swap.odb,$@,3_1_global_place)

# Chains are stitched by location right after global placement, and repair
# and detailed placement keep them.
$(TOP)/3_2_scan_stitch.hash: $(TOP)/3_1_global_place.odb flow/strg_top/scan_stitch.tcl flow/common/scan_chains.tcl $(FLOW_COMMON) FORCE
	$(content_hash)

$(TOP)/3_2_scan_stitch.odb: $(TOP)/3_2_scan_stitch.hash
	$(call run_stage,strg_top,flow/strg_top/scan_stitch.tcl,$(TOP)/3_1_global_place.odb,$@,3_2_scan_stitch)

$(TOP)/3_3_repair.hash: $(TOP)/3_2_scan_stitch.odb flow/common/repair.tcl $(FLOW_COMMON) $(TOP_SDC) FORCE
	$(content_hash)

$(TOP)/3_3_repair.odb: $(TOP)/3_3_repair.hash
	$(call run_stage,strg_top,flow/common/repair.tcl,$(TOP)/3_2_scan_stitch.odb,$@,3_3_repair)

$(TOP)/3_place.hash: $(TOP)/3_3_repair.odb flow/common/detail_place.tcl $(FLOW_COMMON) $(TOP_SDC) FORCE
	$(content_hash)

$(TOP)/3_place.odb: $(TOP)/3_place.hash
	$(call run_stage,strg_top,flow/common/detail_place.tcl,$(TOP)/3_3_repair.odb,$@,3_place)

# Every stage from the tree on reads the lane's SS and FF models. The tree
# taps the lanes and SRAMs from its register tree, so it reads the lane's SS
# model for the lane's own insertion delay.
TOP_LANE_MODELS := $(LANE)/strg_lane.lib $(LANE)/strg_lane_FF.lib

$(TOP)/4_cts.hash: $(TOP)/3_place.odb $(TOP_LANE_MODELS) flow/strg_top/cts.tcl $(FLOW_POST) $(TOP_SDC) FORCE
	$(content_hash)

$(TOP)/4_cts.odb: $(TOP)/4_cts.hash
	$(call run_stage,strg_top,flow/strg_top/cts.tcl,$(TOP)/3_place.odb,$@,4_cts)

# Hold in shift mode, in a session that reads the shift constraints alone.
$(TOP)/4_1_shift_hold.hash: $(TOP)/4_cts.odb flow/strg_top/shift_hold.tcl $(TOP_LANE_MODELS) $(FLOW_POST) constraints/strg_top.shift.sdc FORCE
	$(content_hash)

$(TOP)/4_1_shift_hold.odb: $(TOP)/4_1_shift_hold.hash
	$(call run_stage,strg_top,flow/strg_top/shift_hold.tcl,$(TOP)/4_cts.odb,$@,4_1_shift_hold)

$(TOP)/5_1_grt.hash: $(TOP)/4_1_shift_hold.odb flow/strg_top/global_route.tcl $(TOP_LANE_MODELS) $(FLOW_POST) $(TOP_SDC) FORCE
	$(content_hash)

$(TOP)/5_1_grt.odb: $(TOP)/5_1_grt.hash
	$(call run_stage,strg_top,flow/strg_top/global_route.tcl,$(TOP)/4_1_shift_hold.odb,$@,5_1_grt)

$(TOP)/5_2_route.hash: $(TOP)/5_1_grt.odb flow/common/detail_route.tcl $(TOP_LANE_MODELS) $(FLOW_POST) $(TOP_SDC) FORCE
	$(content_hash)

$(TOP)/5_2_route.odb: $(TOP)/5_2_route.hash
	$(call run_stage,strg_top,flow/common/detail_route.tcl,$(TOP)/5_1_grt.odb,$@,5_2_route)

# One ECO round on the routed top, with the route's own extraction read
# before the constraints, so that only the nets it changes are estimated
$(TOP)/5_3_extract.hash: $(TOP)/5_2_route.odb flow/strg_top/extract.tcl $(TOP_LANE_MODELS) $(FLOW_POST) $(TOP_SDC) FORCE
	$(content_hash)

$(TOP)/5_3_extract.spef: $(TOP)/5_3_extract.hash
	$(call run_stage,strg_top,flow/strg_top/extract.tcl,$(TOP)/5_2_route.odb,$@,5_3_extract)

$(TOP)/5_4_eco.hash: $(TOP)/5_2_route.odb $(TOP)/5_3_extract.spef flow/strg_top/eco.tcl flow/strg_top/eco_procs.tcl $(TOP_LANE_MODELS) $(FLOW_POST) $(TOP_SDC) FORCE
	$(content_hash)

$(TOP)/5_4_eco.odb: $(TOP)/5_4_eco.hash
	export STRG_SPEF=$(CURDIR)/$(TOP)/5_3_extract.spef; \
	$(call run_stage,strg_top,flow/strg_top/eco.tcl,$(TOP)/5_2_route.odb,$@,5_4_eco)

$(TOP)/5_5_eco_route.hash: $(TOP)/5_4_eco.odb flow/strg_top/eco_route.tcl $(TOP_LANE_MODELS) $(FLOW_POST) $(TOP_SDC) FORCE
	$(content_hash)

$(TOP)/5_5_eco_route.odb: $(TOP)/5_5_eco_route.hash
	export STRG_TAKE_UP_ALL=1; \
	$(call run_stage,strg_top,flow/strg_top/eco_route.tcl,$(TOP)/5_4_eco.odb,$@,5_5_eco_route)

# A second repair on the ECO route's own extraction, by threshold swaps,
# repeaters and hold buffers, and a route of the nets that it changes
# The extraction runs in a session of its own, because it drops the
# router's patches from the database that it reads.
$(TOP)/5_6_extract.hash: $(TOP)/5_5_eco_route.odb flow/strg_top/extract.tcl $(TOP_LANE_MODELS) $(FLOW_POST) $(TOP_SDC) FORCE
	$(content_hash)

$(TOP)/5_6_extract.spef: $(TOP)/5_6_extract.hash
	$(call run_stage,strg_top,flow/strg_top/extract.tcl,$(TOP)/5_5_eco_route.odb,$@,5_6_extract)

$(TOP)/5_6_eco_fix.hash: $(TOP)/5_5_eco_route.odb $(TOP)/5_6_extract.spef flow/strg_top/eco_fix.tcl flow/strg_top/eco_procs.tcl $(TOP_LANE_MODELS) $(FLOW_POST) $(TOP_SDC) FORCE
	$(content_hash)

$(TOP)/5_6_eco_fix.odb: $(TOP)/5_6_eco_fix.hash
	export STRG_SPEF=$(CURDIR)/$(TOP)/5_6_extract.spef; \
	$(call run_stage,strg_top,flow/strg_top/eco_fix.tcl,$(TOP)/5_5_eco_route.odb,$@,5_6_eco_fix)

$(TOP)/5_7_fix_route.hash: $(TOP)/5_6_eco_fix.odb flow/strg_top/eco_route.tcl $(TOP_LANE_MODELS) $(FLOW_POST) $(TOP_SDC) FORCE
	$(content_hash)

$(TOP)/5_7_fix_route.odb: $(TOP)/5_7_fix_route.hash
	export STRG_TAKE_UP_ALL=0; \
	$(call run_stage,strg_top,flow/strg_top/eco_route.tcl,$(TOP)/5_6_eco_fix.odb,$@,5_7_fix_route)

# A third repair on the second route's own extraction, with every clock
# net left as routed: setup by sizing, slew repeaters and hold delay cells,
# and a route of the nets that it changes
$(TOP)/5_8_extract.hash: $(TOP)/5_7_fix_route.odb flow/strg_top/extract.tcl $(TOP_LANE_MODELS) $(FLOW_POST) $(TOP_SDC) FORCE
	$(content_hash)

$(TOP)/5_8_extract.spef: $(TOP)/5_8_extract.hash
	$(call run_stage,strg_top,flow/strg_top/extract.tcl,$(TOP)/5_7_fix_route.odb,$@,5_8_extract)

$(TOP)/5_8_eco_hold.hash: $(TOP)/5_7_fix_route.odb $(TOP)/5_8_extract.spef flow/strg_top/eco_hold.tcl flow/strg_top/eco_hold_procs.tcl flow/strg_top/eco_procs.tcl $(TOP_LANE_MODELS) $(FLOW_POST) $(TOP_SDC) FORCE
	$(content_hash)

$(TOP)/5_8_eco_hold.odb: $(TOP)/5_8_eco_hold.hash
	export STRG_SPEF=$(CURDIR)/$(TOP)/5_8_extract.spef; \
	$(call run_stage,strg_top,flow/strg_top/eco_hold.tcl,$(TOP)/5_7_fix_route.odb,$@,5_8_eco_hold)

$(TOP)/5_9_hold_route.hash: $(TOP)/5_8_eco_hold.odb flow/strg_top/eco_route.tcl $(TOP_LANE_MODELS) $(FLOW_POST) $(TOP_SDC) FORCE
	$(content_hash)

$(TOP)/5_9_hold_route.odb: $(TOP)/5_9_hold_route.hash
	export STRG_TAKE_UP_ALL=0; \
	$(call run_stage,strg_top,flow/strg_top/eco_route.tcl,$(TOP)/5_8_eco_hold.odb,$@,5_9_hold_route)

$(TOP)/final.hash: $(TOP)/5_9_hold_route.odb flow/common/finish.tcl $(TOP_LANE_MODELS) $(FLOW_POST) $(TOP_SDC) FORCE
	$(content_hash)

$(TOP)/final.odb: $(TOP)/final.hash
	$(call run_stage,strg_top,flow/common/finish.tcl,$(TOP)/5_9_hold_route.odb,$@,6_finish)

$(TOP)/final.gds: $(TOP)/final.odb $(LANE)/final.gds $(STREAM_DEF)
	$(call stream_gds,strg_top,$(ASAP7_DIR)/lef/fakeram7_256x256.lef $(CURDIR)/$(LANE)/strg_lane.lef,$(CURDIR)/$(LANE)/final.gds)

# Hand-off views of the top, one session for each corner
$(TOP)/views.hash: $(TOP)/final.odb flow/strg_top/views.tcl $(LANE)/strg_lane.lib $(LANE)/strg_lane_FF.lib $(TOP_SDC) FORCE
	$(content_hash)

$(TOP)/views.ok: $(TOP)/views.hash
	rm -f $@
	export STRG_CORNER=FF; $(call run_stage,strg_top,flow/strg_top/views.tcl,$(TOP)/final.odb,$@,views_ff)
	export STRG_CORNER=TT; $(call run_stage,strg_top,flow/strg_top/views.tcl,$(TOP)/final.odb,$@,views_tt)
	export STRG_CORNER=SS; $(call run_stage,strg_top,flow/strg_top/views.tcl,$(TOP)/final.odb,$@,views)
	test -f $@

top-views: $(TOP)/views.ok
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_2_route.odb
top-eco: $(TOP)/5_5_eco_route.odb
top-final: $(TOP)/final.gds

top-place: $(TOP)/3_1_global_place.odb
top-placed: $(TOP)/3_place.odb

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------
# Both levels are held to the floorplan and scan plan. CI checks the lane on
# its stitched global placement, and the top is checked after make top-placed.
floorplan-check: $(LANE)/3_2_scan_stitch.odb
	STRG_LEVEL=strg_lane STRG_DB=$(LANE)/3_2_scan_stitch.odb \
	    timeout 10m $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

floorplan-check-top: $(TOP)/3_place.odb
	STRG_LEVEL=strg_top STRG_DB=$(TOP)/3_place.odb \
	    timeout 10m $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

slvt-share:
	STRG_ROOT=$(CURDIR) timeout 10m $(OPENROAD) -exit -no_init scripts/slvt_share.tcl

# The saved image is reduced to a 64-colour palette to keep it small.
layout-pictures: $(LANE)/3_place.odb $(TOP)/final.odb
	STRG_DB=$(LANE)/3_place.odb STRG_PICTURE=$(LANE)/picture.png \
	    QT_QPA_PLATFORM=offscreen timeout 10m $(OPENROAD) -no_init -gui scripts/layout_picture.tcl
	convert $(LANE)/picture.png -resize 400x400 -colors 64 PNG8:runs/strg_lane.png
	STRG_DB=$(TOP)/final.odb STRG_PICTURE=$(TOP)/picture.png \
	    QT_QPA_PLATFORM=offscreen timeout 10m $(OPENROAD) -no_init -gui scripts/layout_picture.tcl
	convert $(TOP)/picture.png -resize 600x600 -colors 64 PNG8:runs/strg_top.png

# ----------------------------------------------------------------------------
# Hand-off maps
# ----------------------------------------------------------------------------
# Cells by unit, clock nets and static IR drop of one level, drawn from its
# final database and from the IR pin voltages of its sign-off run. MAP_RUN
# names the run in each picture's title (MAP_RUN="lane run 38").
MAP_RUN     ?=
MAP_DIR     ?= runs
LANE_MAP_DB ?= $(LANE)/final.odb
LANE_MAP_IR ?= build/signoff/strg_lane/ir
TOP_MAP_DB  ?= $(TOP)/final.odb
TOP_MAP_IR  ?= build/signoff/strg_top/ir

# The sign-off's IR runs hold VDD at 0.70 V and VSS at 0 V.
MAP_VDD := 0.70

comma := ,
map_title = $(1)$(if $(MAP_RUN),$(comma) $(MAP_RUN))

# $(call unit_clock_maps,level,database,clock ports,drawn ports,their clocks,long edge)
define unit_clock_maps
	mkdir -p build/$(1)/maps
	STRG_DB=$(2) STRG_CLOCKS="$(3)" STRG_OUT=build/$(1)/maps \
	    timeout 10m $(OPENROAD) -exit -no_init -threads 2 scripts/layout_cells.tcl
	$(FLOW_PYTHON) scripts/layout_maps.py units --cells build/$(1)/maps/cells.csv \
	    --outline build/$(1)/maps/outline.csv --size $(6) \
	    --title "$(call map_title,$(1) $(notdir $(2)))" --out $(MAP_DIR)/$(1)_units.png
	rm -f build/$(1)/maps/clock_nets.png
	STRG_DB=$(2) STRG_CLOCKS="$(4)" STRG_CLOCK_NETS=build/$(1)/maps/clock_nets.txt \
	    STRG_SIZE=$(6) STRG_PICTURE=$(CURDIR)/build/$(1)/maps/clock_nets.png \
	    QT_QPA_PLATFORM=offscreen timeout 10m $(OPENROAD) -no_init -threads 2 -gui scripts/layout_clock.tcl
	$(FLOW_PYTHON) scripts/layout_maps.py clock --picture build/$(1)/maps/clock_nets.png \
	    --cells build/$(1)/maps/cells.csv --outline build/$(1)/maps/outline.csv \
	    --clocks build/$(1)/maps/clocks.csv --ports $(4) --names $(5) --size $(6) \
	    --title "$(call map_title,$(1) $(notdir $(2)))" --out $(MAP_DIR)/$(1)_clock.png
endef

# $(call ir_maps,level,IR folder,long edge)
define ir_maps
	$(FLOW_PYTHON) scripts/layout_maps.py ir --voltages $(2)/VDD.voltage.csv \
	    --outline build/$(1)/maps/outline.csv --nominal $(MAP_VDD) --supply $(MAP_VDD) --size $(3) \
	    --title "$(call map_title,$(1) VDD static IR drop)" --out $(MAP_DIR)/$(1)_ir_vdd.png
	$(FLOW_PYTHON) scripts/layout_maps.py ir --voltages $(2)/VSS.voltage.csv \
	    --outline build/$(1)/maps/outline.csv --nominal 0 --supply $(MAP_VDD) --size $(3) \
	    --title "$(call map_title,$(1) VSS static IR drop)" --out $(MAP_DIR)/$(1)_ir_vss.png
endef

layout-maps-lane: $(LANE_MAP_DB) $(LANE_MAP_IR)/VDD.voltage.csv $(LANE_MAP_IR)/VSS.voltage.csv
	$(call unit_clock_maps,strg_lane,$(LANE_MAP_DB),lane_clk core_clk,lane_clk core_clk,LANE_CLK CORE_CLK,520)
	$(call ir_maps,strg_lane,$(LANE_MAP_IR),520)

# Every clock port is traced, so that no clock's buffers are counted in a
# unit, and CORE_CLK alone is drawn.
TOP_CLOCK_PORTS := core_clk hclk $(foreach lane,0 1 2 3 4 5 6 7,lane$(lane)_clk)

layout-maps-top: $(TOP_MAP_DB) $(TOP_MAP_IR)/VDD.voltage.csv $(TOP_MAP_IR)/VSS.voltage.csv
	$(call unit_clock_maps,strg_top,$(TOP_MAP_DB),$(TOP_CLOCK_PORTS),core_clk,CORE_CLK,800)
	$(call ir_maps,strg_top,$(TOP_MAP_IR),800)

flow-clean:
	rm -rf $(LANE) $(TOP)

FORCE:

# The top's IR sources follow its M9 straps. The file is committed.
top-power-sources: $(TOP)/2_2_grid.odb
	STRG_DB=$(TOP)/2_2_grid.odb STRG_SOURCES=signoff/strg_top.power.toml \
	    timeout 10m $(OPENROAD) -exit -no_init scripts/bump_sources.tcl

# Drop of the top's grid alone, before placement, with the macros' loads at
# the bump sources. The top's cells add to it at sign-off.
top-grid-ir: $(TOP)/2_2_grid.odb
	STRG_DB=$(TOP)/2_2_grid.odb STRG_SOURCES=signoff/strg_top.power.toml STRG_OUT=$(TOP)/grid_ir \
	    timeout 30m $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) scripts/grid_ir.tcl \
	    > $(TOP)/logs/grid_ir.log 2>&1; status=$$?; \
	grep -E '^(VDD|VSS|PASS|FAIL| )' $(TOP)/logs/grid_ir.log; \
	[ $$status -eq 0 ] && [ $$(grep -c '^PASS' $(TOP)/logs/grid_ir.log) -eq 2 ] || \
	    { tail -5 $(TOP)/logs/grid_ir.log; echo "FAIL  top grid drop"; exit 1; }
