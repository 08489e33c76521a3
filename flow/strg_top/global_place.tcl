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
# The scan swap creates its flops anew, so the lane port registers set
# north of their lanes at the floorplan are held again here.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^gen_port\\?\[[0-7]\\?\]\.u_port\.} [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr held
    }
}
puts "$held lane port cells held"

global_placement -timing_driven -routability_driven -density 0.50 -pad_left 2 -pad_right 2
estimate_parasitics -placement

report_design_area
report_tns
report_wns

save_stage
