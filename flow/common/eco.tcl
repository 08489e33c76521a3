# ============================================================================
# eco.tcl  Timing repair on the routed database
# ============================================================================

source $::env(STRG_ROOT)/flow/common/open_post.tcl
open_stage
set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# Extraction annotates one corner only, so the result is written and read
# back for both.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_input.spef
read_spef $build/eco_input.spef
report_corners

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
set_placement_padding -global -left 1 -right 1
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 12
detailed_placement

# Every net on a new, moved or resized cell loses its wires and is routed
# again, since a pin that moved under an old wire leaves an open.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "[dict size $changed] nets rerouted"
global_route -end_incremental

detailed_route -output_drc $build/logs/eco_drc.rpt -droute_end_iter 64 -verbose 1

save_stage
