# ============================================================================
# gray_bus.tcl  Delay and bit spread of the crossing buses
# ============================================================================

source [file join [file dirname [info script]] flat_open.tcl]

set max_delay  800.0
set max_spread 200.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Placement estimates come before the clock tree, so their clocks stay
# ideal. Extracted parasitics come with the tree, which is propagated.
if {$level eq "strg_top"} {
    create_clock -name CORE_CLK -period 1000 [get_ports core_clk]
    for {set lane 0} {$lane < 8} {incr lane} {
        create_clock -name LANE_CLK$lane -period 1000 [get_ports lane${lane}_clk]
    }
} else {
    create_clock -name CORE_CLK -period 1000 [get_ports core_clk]
    create_clock -name LANE_CLK -period 1000 [get_ports lane_clk]
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
if {$parasitics eq "extracted"} {
    set_propagated_clock [all_clocks]
    puts "Clocks: propagated"
} else {
    puts "Clocks: ideal, no clock tree in a placement estimate"
}

# ----------------------------------------------------------------------------
# Bits of each bus
# ----------------------------------------------------------------------------
# A bus is named by its lane instance and its register. The write pointer
# and phase are launched on the lane clock, the read ones on the core clock.
set widths {wr_gray 5 rd_gray 5 wr_phase 2 rd_phase 2}
set buses {}
foreach register [dict keys $widths] {
    foreach pin [get_pins -hierarchical *${register}_q*/CLK] {
        set name [get_full_name $pin]
        if {[regexp "^(.*?)u_elastic_buffer\\.${register}_q\\\[(\\d+)\\\]" $name -> prefix bit]} {
            dict set buses "${prefix}${register}" $bit launch $pin
        }
    }
    foreach pin [get_pins -hierarchical *u_sync_${register}*meta_q*/D] {
        set name [get_full_name $pin]
        if {[regexp "^(.*?)u_elastic_buffer\\.u_sync_${register}\\.meta_q\\\[(\\d+)\\\]" $name -> prefix bit]} {
            dict set buses "${prefix}${register}" $bit capture $pin
        }
    }
}

set expected [expr {$level eq "strg_top" ? 32 : 4}]
if {[dict size $buses] != $expected} {
    fail "[dict size $buses] pointer and phase buses found in $level, not $expected"
}

# ----------------------------------------------------------------------------
# Delay of each bit
# ----------------------------------------------------------------------------
# The delay runs from the launch flop's clock pin to the first synchroniser
# stage's D pin, late and early, without clock latency, as the crossing's
# own bound in the constraints. The exceptions below only make every bit a
# path of its own. The spread is the latest bit's late delay
# less the earliest bit's early delay.
proc bit_delay {launch capture side} {
    set ends [find_timing_paths -from $launch -to $capture -path_delay $side]
    if {[llength $ends] != 1} {
        fail "no $side path from [get_full_name $launch] to [get_full_name $capture]"
    }
    set points [get_property $ends points]
    set arrival [get_property [lindex $points end] arrival]

    # Path points still carry the launch clock's latency, which a
    # propagated clock adds at the clock pin.
    if {$::parasitics eq "extracted"} {
        set arrival [expr {$arrival - [get_property $launch arrival_${side}_rise]}]
    }
    return $arrival
}

dict for {bus bits} $buses {
    set width [dict get $widths [regsub {^.*/} $bus {}]]
    if {[dict size $bits] != $width} {
        fail "$bus has [dict size $bits] bits, not $width"
    }
    dict for {bit pins} $bits {
        if {![dict exists $pins launch] || ![dict exists $pins capture]} {
            fail "$bus bit $bit has no launch flop or no synchroniser"
        }
        set launch  [dict get $pins launch]
        set capture [dict get $pins capture]
        set_max_delay 1000 -ignore_clock_latency -from $launch -to $capture
        set_min_delay 0    -ignore_clock_latency -from $launch -to $capture
    }
}

# Launch and capture clocks of a bit, by the clocks of its path
proc bit_clocks {launch capture} {
    set ends [find_timing_paths -from $launch -to $capture -path_delay max]
    set clocks {}
    foreach side {startpoint_clock endpoint_clock} {
        set clock [get_property $ends $side]
        lappend clocks [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
    }
    return $clocks
}

set faults 0
set rows {}
puts ""
puts [format "%-40s %4s %10s %10s %10s  %s" Bus Bits "Late (ps)" "Early (ps)" "Spread" Result]
foreach bus [lsort -dictionary [dict keys $buses]] {
    set late  {}
    set early {}
    dict for {bit pins} [dict get $buses $bus] {
        set launch  [dict get $pins launch]
        set capture [dict get $pins capture]
        lappend late  [bit_delay $launch $capture max]
        lappend early [bit_delay $launch $capture min]
        lappend rows [list $bus $bit {*}[bit_clocks $launch $capture] [lindex $late end] [lindex $early end]]
    }
    set longest  [tcl::mathfunc::max {*}$late]
    set shortest [tcl::mathfunc::min {*}$early]
    set spread   [expr {$longest - $shortest}]
    set result   ok
    if {$longest > $max_delay || $spread >= $max_spread} {
        set result FAIL
        incr faults
    }
    puts [format "%-40s %4d %10.1f %10.1f %10.1f  %s" $bus [llength $late] $longest $shortest $spread $result]
}
puts ""

# Each bit's delays, for the Gray-bus report
set table [setting STRG_GRAY_TABLE ""]
if {$table ne ""} {
    set file [open $table w]
    puts $file "# bus bit launch capture late_ps early_ps ($level, $corner, $parasitics)"
    foreach row [lsort -dictionary -index 0 $rows] {
        puts $file [format "%s %s %s %s %.2f %.2f" {*}$row]
    }
    close $file
}

if {$faults} {
    puts "FAIL  $faults of [dict size $buses] pointer and phase buses over ${max_delay} ps or spread at ${max_spread} ps or more ($parasitics)"
    exit 1
}
puts "PASS  [dict size $buses] pointer and phase buses within ${max_delay} ps and a spread under ${max_spread} ps ($parasitics)"
