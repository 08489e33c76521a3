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
# Threshold-voltage swaps
# ----------------------------------------------------------------------------
# A full reroute of the top takes longer than its first route, and a
# detailed route over the kept wires of a routed block gave 509,277
# violations and 15.6 GB halfway through. The top's ECO therefore only swaps
# cells to a faster flavour, which keeps every pin and wire in place.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
}

repair_timing -setup -setup_margin 10 -sequence vt_swap

set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "the ECO added $name"
    }
    set before [dict get $masters $name]
    set after [$inst getMaster]
    if {$before ne $after} {
        if {[$before getWidth] != [$after getWidth] || [$before getHeight] != [$after getHeight]} {
            error "$name changed size from [$before getName] to [$after getName]"
        }
        incr swapped
    }
}
if {[dict size $masters] != [llength [$block getInsts]]} {
    error "the ECO removed cells"
}
puts "$swapped cells swapped to a faster flavour"

report_corners
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end

save_stage
