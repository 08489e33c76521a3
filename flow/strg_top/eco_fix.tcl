# ============================================================================
# eco_fix.tcl  Second repair of the routed top, on the extraction of its route
# ============================================================================
# The ECO stage repairs on the route before it, and estimates every net
# that it changes; run 41 read -25.04 ps there and -97.74 ps once routed.
# This stage reads the ECO route's own extraction and repairs with moves that keep
# almost every wire: threshold swaps for setup, which keep each cell's
# footprint, repeaters for the pins still over their slew limit, hold
# buffers, and the slew repeaters that the first ECO stage of run 41 put in
# the wrong way round on lane scan outputs. The extraction is read again
# after each repair, so that each figure stands on routed wires wherever
# the wires stay.

source $::env(STRG_ROOT)/flow/common/open_post.tcl
open_stage
set ::clock_tree_built 1

set block [ord::get_db_block]
source $root/flow/strg_top/eco_procs.tcl

proc read_route_extraction {} {
    read_spef -corner slow $::spef
    read_spef -corner fast $::spef
}

# ----------------------------------------------------------------------------
# 1. Extraction of the routed top
# ----------------------------------------------------------------------------
# The extraction is a stage of its own (5_6_extract): run in this session,
# it dropped the router's patches from the database that this stage saves,
# and the route after it then started from 1.6 million violations.
set spef $::env(STRG_SPEF)
if {![file exists $spef]} {
    error "no extraction of the ECO route at $spef"
}

set pins_before [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}

# New nets keep a placement estimate, every other net its extraction. The
# constraints are read after the SPEF, as sign-off reads them.
estimate_parasitics -placement
read_route_extraction
read_constraints
report_fix "ECO route, extracted"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

# ----------------------------------------------------------------------------
# 2. Slew repeaters turned round
# ----------------------------------------------------------------------------
# A repeater whose input net has no driver, while its output net has a
# driver besides the repeater, was put in on a driver's own pin as if it
# were a sink. The driver's net (now the output net) becomes the
# repeater's input, and the net of the sinks its output.
set turned 0
foreach inst [$block getInsts] {
    if {![string match slew_repeater_* [$inst getName]]} {
        continue
    }
    set a [$inst findITerm A]
    set y [$inst findITerm Y]
    set in_net [$a getNet]
    set out_net [$y getNet]
    if {[net_drivers $in_net] != 0 || [net_drivers $out_net] != 2} {
        continue
    }
    # The nets between the port buffers and the lanes are kept from repair.
    set kept_in [$in_net isDoNotTouch]
    set kept_out [$out_net isDoNotTouch]
    $in_net setDoNotTouch 0
    $out_net setDoNotTouch 0
    $a disconnect
    $y disconnect
    $a connect $out_net
    $y connect $in_net
    $in_net setDoNotTouch $kept_in
    $out_net setDoNotTouch $kept_out
    puts "  [$inst getName] turned round: [$out_net getName] into A, [$in_net getName] from Y"
    incr turned
}
puts "$turned slew repeaters turned round"
check_repeater_drivers slew_repeater_*

set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
estimate_parasitics -placement
read_route_extraction
report_fix "repeaters turned round"

# ----------------------------------------------------------------------------
# 3. Clock balance on the ECO route
# ----------------------------------------------------------------------------
shorten_lane_trunk 600.0 15.0
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef
redrive_late_leaves 15.0
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef
balance_clock_sinks clock_trim 75.0 $spef
read_constraints
report_fix "after clock balance"

# ----------------------------------------------------------------------------
# 4. Threshold swaps for setup
# ----------------------------------------------------------------------------
# Flavours of one cell share their layout, so a swap keeps every wire.
# The hold delay cells of the ECO stage are kept (see threshold_swap_pass).
# Repair estimates the nets of each cell that it swaps, so the extraction
# is read again after each pass and the next pass starts from it.
foreach pass {1 2} {
    threshold_swap_pass
    read_route_extraction
    report_fix "threshold swaps, pass $pass, extraction read again"
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        continue
    }
    if {[lindex [dict get $cells_before $name] 0] ne [lindex [cell_state $inst] 0]} {
        error "threshold swaps changed the footprint of $name"
    }
}

# ----------------------------------------------------------------------------
# 5. Slew repeaters and hold buffers
# ----------------------------------------------------------------------------
insert_slew_repeaters fix_repeater
global_connect
check_repeater_drivers fix_repeater_*
estimate_parasitics -placement
read_route_extraction
report_fix "after slew repeaters"

hold_repair_with_delay_cells {-hold_margin 10 -max_buffer_percent 2}
report_fix "after hold repair, changed nets estimated"
read_route_extraction
report_fix "after hold repair, extraction read again"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

# ----------------------------------------------------------------------------
# 6. Legalization, global route and wires of the changed nets
# ----------------------------------------------------------------------------
legalize_and_release $cells_before $pins_before $build/eco_fix_nets.txt $build/logs/congestion_eco_fix.rpt

report_design_area
save_stage
