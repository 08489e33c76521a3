# ============================================================================
# eco_hold.tcl  Third repair of the routed top, on the second route's extraction
# ============================================================================
# The second repair's clock balance is judged with its new clock nets on
# placement estimates, and their routed wires make the balanced sinks later
# than estimated. This round therefore leaves every clock net as routed and
# repairs on the route's own clocks: setup by sizing, slew by repeaters and
# hold by the library's hold delay cells. Only the nets that it changes are
# estimated, and the next stage routes only those.
#
# Every instance of a barred cell (the hold delay cells among them) is held
# while cells are resized, because the resizer's choices for a barred cell
# are other cells' layouts, and the stage stops if any of them changed its
# cell.

source $::env(STRG_ROOT)/flow/common/open_post.tcl
open_stage
set ::clock_tree_built 1

set block [ord::get_db_block]
source $root/flow/strg_top/eco_procs.tcl
source $root/flow/strg_top/eco_hold_procs.tcl

set spef $::env(STRG_SPEF)
if {![file exists $spef]} {
    error "no extraction of the second repair's route at $spef"
}

proc read_route_extraction {} {
    read_spef -corner slow $::spef
    read_spef -corner fast $::spef
}

# ----------------------------------------------------------------------------
# 1. Routed database
# ----------------------------------------------------------------------------
set pins_before [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set barred_before [barred_instances]
puts "[dict size $barred_before] instances of barred cells"

estimate_parasitics -placement
read_route_extraction
read_constraints
report_fix "second repair's route, extracted"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_check_types -max_slew -violators

set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25
global_route -start_incremental
set_placement_padding -global -left 1 -right 1

# ----------------------------------------------------------------------------
# 2. Setup by sizing, with barred cells held
# ----------------------------------------------------------------------------
size_with_barred_held {-setup_margin 5 -repair_tns 100}
read_route_extraction
report_fix "after setup repair by sizing, extraction read again"

# ----------------------------------------------------------------------------
# 3. Slew repeaters and hold
# ----------------------------------------------------------------------------
insert_slew_repeaters hold_stage_repeater
global_connect
check_repeater_drivers hold_stage_repeater_*
estimate_parasitics -placement
read_route_extraction
report_fix "after slew repeaters"

hold_repair_with_delay_cells {-hold_margin 10 -max_buffer_percent 2}
report_fix "after hold repair, changed nets estimated"
read_route_extraction
report_fix "after hold repair, extraction read again"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_check_types -max_slew -violators

# ----------------------------------------------------------------------------
# 4. Barred cells unchanged
# ----------------------------------------------------------------------------
check_barred_unchanged $barred_before

# ----------------------------------------------------------------------------
# 5. Legalization and the changed nets
# ----------------------------------------------------------------------------
legalize_and_release $cells_before $pins_before $build/eco_hold_nets.txt $build/logs/congestion_eco_hold.rpt

report_design_area
save_stage
