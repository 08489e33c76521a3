# ============================================================================
# eco_route.tcl  Detailed route of the top after its ECO stage
# ============================================================================

source $::env(STRG_ROOT)/flow/common/open_post.tcl
open_stage
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Wires taken up
# ----------------------------------------------------------------------------
# Every incremental route of an ECO round on this top (runs 35, 36 and 41)
# stopped with DRT-1231 on a pin of a net that the round had not touched,
# once the router took that net up near a violation. In run 41 the
# incremental route reached its second optimization pass after about 70
# minutes, against 78 minutes for the whole detailed route of the placed
# top. Every signal and clock net therefore loses its wires here and is
# routed again from its guide, which the ECO stage keeps for every net, so
# that each pin's access is computed afresh. The route after the second
# repair (STRG_TAKE_UP_ALL = 0) keeps every wire that its stage left, since
# that stage takes up only the wires of the few nets that it changes.
set taken_up 0
if {$::env(STRG_TAKE_UP_ALL)} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr taken_up
    }
}
puts "wires of $taken_up nets taken up"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Should the route still stop with DRT-1231, a pin without an access point,
# the wires of every net on the named instances are taken up, and the route
# runs again from their guides.
set route_args [list -output_drc $build/logs/[file rootname [file tail $::env(STRG_OUTPUT)]]_drc.rpt -droute_end_iter 64 -verbose 1]
for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
        break
    }
    # The error returns only its code, so the pins are read from the
    # stage's output and log; the log is written in blocks, so the output,
    # which is written line by line, is read as well.
    set instances {}
    set log_text ""
    set stage [file rootname [file tail $::env(STRG_OUTPUT)]]
    foreach path [list $build/logs/$stage.out $build/logs/$stage.log] {
        if {[file exists $path]} {
            set log [open $path]
            append log_text [read $log]
            close $log
        }
    }
    foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log_text] {
        foreach candidate [list [file dirname $pin] [string map {"\\" ""} [file dirname $pin]]] {
            if {[$block findInst $candidate] ne "NULL"} {
                lappend instances $candidate
            }
        }
    }
    foreach line [split $message "\n"] {
        if {![string match *1231* $line]} {
            continue
        }
        foreach token [split $line " "] {
            set token [string trim $token ".,;:'\""]
            foreach candidate [list $token [file dirname $token]] {
                if {[$block findInst $candidate] ne "NULL"} {
                    lappend instances $candidate
                }
            }
        }
    }
    if {$attempt >= 2 || [llength $instances] == 0} {
        error "detailed route failed: $message"
    }
    foreach name [lsort -unique $instances] {
        set inst [$block findInst $name]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
                continue
            }
            odb::dbWire_destroy [$net getWire]
            puts "wire of [$net getName] taken up after DRT-1231"
        }
    }
}

# ----------------------------------------------------------------------------
# Every net routed
# ----------------------------------------------------------------------------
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
