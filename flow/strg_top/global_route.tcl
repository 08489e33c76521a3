# ============================================================================
# global_route.tcl  Top global route and repair on routed parasitics
# ============================================================================

source $::env(STRG_ROOT)/flow/common/open_post.tcl
open_stage
set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The band above the lanes carries every lane's data to the centre on the
# horizontal layers alone, because M7 over the lanes runs vertically. At
# 0.25 on M4 and M6 and with the tree's double-spacing rules, the route
# overflowed there on M2, M4 and M6 (17,990 before its extra iterations).
# M4 and M6 keep 0.10, and clock nets route at the default rule.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "$ndr_nets clock nets set to the default rule"

set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25
pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build/logs/congestion.rpt

estimate_parasitics -global_routing
report_corners

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
repair_design {*}$repair_margins
# The repair is bounded in iterations: on runs 41 and 46 it had reached
# about -78 ps by its 1,400th iteration, with the worst endpoint a scan
# output that sizing and repeaters did not move further, and the ECO stages
# repair on extracted parasitics.
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 2500
# Hold was repaired after the tree. Hold repair on global-route parasitics
# had not finished 2,470 endpoints after 35 minutes, so the last hold
# misses are left to the ECO on extracted parasitics.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/logs/congestion_repair.rpt

check_placement -verbose

estimate_parasitics -global_routing
report_corners
report_check_types -max_slew -max_capacitance -violators -scenes {slow fast}
report_clock_skew

save_stage
