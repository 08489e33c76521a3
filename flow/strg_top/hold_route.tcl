# ============================================================================
# hold_route.tcl  Detailed route of the hold repair
# ============================================================================

source $::env(STRG_ROOT)/flow/common/open_post.tcl
open_stage
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]

# The two earlier rounds' first routes stopped with DRT-1231 on the scan
# enable pin of one of these registers, which neither round had touched.
# Their nets are routed again from their guides.
foreach name [list {u_deskew.g_hold\[1\].time_q\[1\]$_DFF_P_} {u_sequencer.hist_wr_valid\[1\]$_SDFF_PP0_}] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        puts "wire of [$net getName] taken up"
    }
}

detailed_route -output_drc $build/logs/hold_route_drc.rpt -droute_end_iter 64 -verbose 1

set unrouted 0
foreach net [$block getNets] {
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
