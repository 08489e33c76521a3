# ============================================================================
# global_place.tcl  Top global placement, timing and routability driven
# ============================================================================

source $::env(STRG_ROOT)/flow/common/open.tcl
open_stage
read_constraints

# The matcher at the band's centre overflowed global routing at a target
# density of 0.60, so the top is spread further and placed with the
# router's congestion estimate.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3-M7 0.25
global_placement -timing_driven -routability_driven -density 0.50 -pad_left 2 -pad_right 2
estimate_parasitics -placement

report_design_area
report_tns
report_wns

save_stage
