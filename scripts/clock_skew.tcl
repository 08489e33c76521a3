# ============================================================================
# clock_skew.tcl  Flat clock skew and insertion delay of every clock
# ============================================================================

source [file join [file dirname [info script]] flat_open.tcl]

# Limits in ps: {skew insertion}. HCLK has none and is only reported.
set limits {CORE_CLK {100 600}}
for {set lane 0} {$lane < 8} {incr lane} {
    dict set limits LANE_CLK$lane {80 350}
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The functional constraints give the clocks and the case analysis on the
# clock gates' test enables. Skew and insertion are properties of the tree,
# so the on-chip variation derate is taken off again.
set ::clock_tree_built 1
read_sdc [setting STRG_SDC constraints/strg_top.func.sdc]
set_timing_derate -early 1.0
set_timing_derate -late  1.0

# ----------------------------------------------------------------------------
# Latency at the register clock pins
# ----------------------------------------------------------------------------
# report_clock_latency gives, for each clock and edge, the smallest and
# largest arrival at a register clock pin, lanes' registers included.
with_output_to_variable report { report_clock_latency -digits 1 }

set clock ""
set measured {}
foreach line [split $report "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
        continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> early late]} {
        if {$clock eq ""} {
            fail "latency line before any clock: $line"
        }
        dict lappend measured $clock [list $early $late]
    } elseif {[regexp {latency|skew} $line] && ![regexp {source latency|network latency|^\s*[\d.]+\s+skew\s*$} $line]} {
        fail "unparsed report line: $line"
    }
}

set faults 0
puts ""
puts [format "%-10s %10s %10s %10s %10s %12s  %s" Clock "Min (ps)" "Max (ps)" "Skew" "Skew max" "Insert max" Result]
foreach clock [lsort -dictionary [dict keys $limits]] {
    if {![dict exists $measured $clock]} {
        incr faults
        puts [format "%-10s %s" $clock "no register clock pins found  FAIL"]
        continue
    }
    set skew   0.0
    set insert 0.0
    set least  1e9
    foreach edge [dict get $measured $clock] {
        lassign $edge early late
        set skew   [expr {max($skew, $late - $early)}]
        set insert [expr {max($insert, $late)}]
        set least  [expr {min($least, $early)}]
    }
    lassign [dict get $limits $clock] skew_limit insert_limit
    set result ok
    if {$skew > $skew_limit || $insert > $insert_limit} {
        set result FAIL
        incr faults
    }
    puts [format "%-10s %10.1f %10.1f %10.1f %10d %12d  %s" $clock $least $insert $skew $skew_limit $insert_limit $result]
}
foreach clock [dict keys $measured] {
    if {![dict exists $limits $clock]} {
        foreach edge [dict get $measured $clock] {
            lassign $edge early late
            puts [format "%-10s %10.1f %10.1f %10.1f %10s %12s  %s" $clock $early $late [expr {$late - $early}] - - "no limit"]
        }
    }
}
puts ""

if {$faults} {
    puts "FAIL  $faults of [dict size $limits] clocks over their skew or insertion limit ($parasitics)"
    exit 1
}
puts "PASS  [dict size $limits] clocks within their skew and insertion limits ($parasitics)"
