# ============================================================================
# fix_route.tcl  Detailed route of the nets that the fix stage changed
# ============================================================================
# Every other net keeps its wires from the routed top; the router takes up
# the changed nets from their new guides.

source $::env(STRG_ROOT)/flow/common/open_post.tcl
open_stage
set ::clock_tree_built 1
read_constraints

detailed_route -output_drc $build/logs/fix_route_drc.rpt -droute_end_iter 64 -verbose 1

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted > 0} {
    error "$unrouted nets left without wires"
}

save_stage
