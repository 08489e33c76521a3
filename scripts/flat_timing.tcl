# ============================================================================
# flat_timing.tcl  Setup and hold of top and lanes, flat
# ============================================================================

source [file join [file dirname [info script]] flat_open.tcl]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Placement estimates come before the clock tree, so their clocks stay
# ideal. Extracted parasitics come with the tree, which is propagated.
set ::clock_tree_built [expr {$parasitics eq "extracted"}]
set mode [setting STRG_MODE func]
if {$mode ni {func shift}} {
    fail "STRG_MODE is $mode, not func or shift"
}
set sdc      [setting STRG_SDC constraints/strg_top.$mode.sdc]
set resolved [setting STRG_RESOLVED_SDC build/checks/flat_timing_${mode}_$corner.sdc]

# A port budget taken at a clock's mean arrival averages the registers that
# the session sees, and flat those include every lane register. The model
# view reads the mode's constraints as sign-off does, with each lane as its
# timing model, and writes them out resolved for the netlist view to read.
if {$lane_view eq "model"} {
    read_sdc $sdc
    write_sdc -digits 4 $resolved
    puts "PASS  $mode constraints of $sdc resolved on the lane models at $corner into $resolved"
    exit 0
}
if {![file readable $resolved]} {
    fail "cannot read $resolved, which the model view writes"
}

# Sign-off took the lane budgets at a lane model's clock pin, which is a
# hierarchical pin here. OpenSTA crashes on a hierarchical reference pin, so
# each one is replaced by the first cell input on its net inside the lane.
set file [open $resolved]
set text [read $file]
close $file
set moved {}
foreach {match name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
    if {[dict exists $moved $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || ![get_property $pin is_hierarchical]} {
        continue
    }
    set inputs {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $name]] {
        if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
            lappend inputs [get_full_name $load]
        }
    }
    if {![llength $inputs]} {
        fail "no cell input inside reference pin $name"
    }
    dict set moved $name [lindex [lsort $inputs] 0]
}
dict for {name load} $moved {
    set text [string map [list "-reference_pin \[get_pins \{$name\}\]" "-reference_pin \[get_pins \{$load\}\]"] $text]
}
set flat_sdc [file rootname $resolved]_flat.sdc
set file [open $flat_sdc w]
puts -nonewline $file $text
close $file
read_sdc $flat_sdc
puts "Constraints: $mode, from $sdc as resolved on the lane models, [dict size $moved] lane clock pin references moved inside the lanes"
puts "Clocks: [expr {$::clock_tree_built ? {propagated} : {ideal, no clock tree in a placement estimate}}]"

# The top's constraints see a lane as its timing model, which hides the
# lane's own crossings. They are restated here for each lane instance, with
# that lane's clock in place of its clock in the lane's constraints.
set lane_clock_names {func LANE_CLK shift SCAN_CLK_LANE}
set core_clock_names {func CORE_CLK shift SCAN_CLK_CORE}
set core_clock [get_clocks [dict get $core_clock_names $mode]]
for {set lane 0} {$lane < 8} {incr lane} {
    set lane_clock [get_clocks [dict get $lane_clock_names $mode]$lane]
    set_max_delay 800 -ignore_clock_latency -from $lane_clock -to $core_clock
    set_max_delay 800 -ignore_clock_latency -from $core_clock -to $lane_clock
    set_false_path -hold -from $lane_clock -to $core_clock
    set_false_path -hold -from $core_clock -to $lane_clock
}
set_max_delay 200 -ignore_clock_latency -from [get_pins -hierarchical *wr_gray_q*/CLK] \
    -to [get_pins -hierarchical *u_sync_wr_gray*meta_q*/D]
set_max_delay 200 -ignore_clock_latency -from [get_pins -hierarchical *rd_gray_q*/CLK] \
    -to [get_pins -hierarchical *u_sync_rd_gray*meta_q*/D]

# ----------------------------------------------------------------------------
# Slack by clock group
# ----------------------------------------------------------------------------
# Paths are grouped by their capturing clock. The worst path of every path
# group gives the slack where it is positive, and every failing endpoint
# counts once, with its worst path, in the total. A group can hold
# 100,000 paths, more than the flat design has endpoints.
proc group_of {end} {
    set clock [get_property $end endpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} {
        return unclocked
    }
    return [get_name $clock]
}

# Path ends are read at once, because the next search frees them.
proc slack_table {side} {
    set worst {}
    set total {}
    set found {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
        lappend found [list [group_of $end] [get_property $end slack] 0]
    }
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max 0] {
        lappend found [list [group_of $end] [get_property $end slack] 1]
    }
    foreach entry $found {
        lassign $entry group slack failing
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
            dict set worst $group $slack
        }
        if {![dict exists $total $group]} {
            dict set total $group 0.0
        }
        if {$failing} {
            dict set total $group [expr {[dict get $total $group] + $slack}]
        }
    }
    return [list $worst $total]
}

# Worst paths of each failing check come first, and the tables last.
set faults 0
set tables {}
foreach side {max min} {
    set name [expr {$side eq "max" ? "setup" : "hold"}]
    lassign [slack_table $side] worst total
    if {![dict size $worst]} {
        fail "no $name paths found"
    }
    foreach group [lsort -dictionary [dict keys $worst]] {
        set wns [dict get $worst $group]
        set result ok
        if {$wns < 0} {
            set result FAIL
            incr faults
        }
        lappend tables [format "%-12s %-6s %12.1f %12.1f  %s" $group $name $wns [dict get $total $group] $result]
    }
    if {[tcl::mathfunc::min {*}[dict values $worst]] < 0} {
        puts "\nWorst $name paths:"
        report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -slack_max 0 \
            -fields {slew cap fanout} -digits 1
    }
}

puts ""
puts [format "%-12s %-6s %12s %12s  %s" Group Check "WNS (ps)" "TNS (ps)" Result]
foreach line $tables {
    puts $line
}
puts ""

if {$faults} {
    puts "FAIL  $faults clock group checks with negative slack in $mode mode at $corner ($parasitics)"
    exit 1
}
puts "PASS  setup and hold met in every clock group in $mode mode at $corner ($parasitics)"
