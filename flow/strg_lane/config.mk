# ============================================================================
# config.mk  ORFS synthesis settings of the lane partition
# ============================================================================

export DESIGN_NAME     = strg_lane
export DESIGN_NICKNAME = strg_lane
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
STRG_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
STRG_LANE_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(STRG_ROOT)/designs/strg_lane.json)

export VERILOG_FILES      = $(addprefix $(STRG_ROOT)/,$(STRG_LANE_FILES))
export SDC_FILE           = $(STRG_ROOT)/constraints/strg_lane.func.sdc
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT first, so flops and clock buffers are LVT. SLVT is allowed for the
# CDR and gearbox recurrences and its share is counted at every stage.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The stock adder map puts FAx1 chains into the phase and fill-count loops,
# which miss 1 ns at SS. Without it ABC builds the adders for delay.
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export SYNTH_HIERARCHICAL      = 0
