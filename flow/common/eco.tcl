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
global_route -start_incremental
set_placement_padding -global -left 1 -right 1

# Every port gets a buffer of its own. Repair had hung functional loads on
# the nets of the scan outputs, which carry the ports' names, so that
# sign-off's equivalence check matched them to the placeholder scan logic of
# the RTL. A net that still has a port's name but not its pin is renamed.
buffer_ports -inputs -outputs
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [[ord::get_db_block] findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        $net rename "[$bterm getName]_inside"
    }
}

repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 12
detailed_placement
global_route -end_incremental

# Rerouting only the nets on changed cells broke the router's connectivity
# check, because legalization also moves their neighbours. Every signal and
# clock wire is taken up and the whole block routed again from the updated
# guides.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "$cleared nets cleared for routing"

detailed_route -output_drc $build/logs/eco_drc.rpt -droute_end_iter 64 -verbose 1

save_stage
