# ============================================================================
# global_place.tcl  Timing-driven global placement
# ============================================================================

source $::env(STRG_ROOT)/flow/common/open.tcl
open_stage
read_constraints

# A density of 0.60 leaves the 50% core room for repair buffers.
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement

report_design_area
report_tns
report_wns

save_stage
