# ============================================================================
# eco.tcl  Top timing repair on the routed database
# ============================================================================

source $::env(STRG_ROOT)/flow/common/open_post.tcl
open_stage
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The extraction rules have one corner, so both corners read the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_input.spef
read_spef -corner slow $build/eco_input.spef
read_spef -corner fast $build/eco_input.spef
report_corners

# ----------------------------------------------------------------------------
# Repair with the routed cells held
# ----------------------------------------------------------------------------
# A full reroute of the top takes longer than its first route. Every placed
# cell is locked, so legalization moves only new and resized cells, and only
# the nets on those cells are routed again.
set masters [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
        dict set statuses [$inst getName] $status
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental
set_placement_padding -global -left 1 -right 1
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 12 -max_buffer_percent 10

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend touched $inst
    }
}
puts "[llength $touched] cells added or resized"

if {[llength $touched] > 0} {
    detailed_placement
}
dict for {name status} $statuses {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Reroute of the changed nets
# ----------------------------------------------------------------------------
set cleared 0
foreach inst $touched {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
}
puts "$cleared nets cleared for routing"

if {[llength $touched] > 0} {
    detailed_route -output_drc $build/logs/eco_drc.rpt -droute_end_iter 64 -verbose 1
}

save_stage
