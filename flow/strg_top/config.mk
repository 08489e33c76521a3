# ============================================================================
# config.mk  ORFS synthesis settings of the top
# ============================================================================

export DESIGN_NAME     = strg_top
export DESIGN_NICKNAME = strg_top
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
STRG_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
STRG_TOP_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(STRG_ROOT)/design.json)

export VERILOG_FILES      = $(addprefix $(STRG_ROOT)/,$(STRG_TOP_FILES))
export SDC_FILE           = $(STRG_ROOT)/constraints/strg_top.func.sdc
export SYNTH_HDL_FRONTEND = slang

# The lane is a hardened block. Synthesis keeps it as a black box, so the
# top does not wait for the lane's views, and placement reads its abstract.
export SYNTH_BLACKBOXES = strg_lane
export SYNTH_SCRIPT     = $(STRG_ROOT)/flow/strg_top/synth.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export SYNTH_HIERARCHICAL      = 0
