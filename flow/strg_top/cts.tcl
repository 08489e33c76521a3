# ============================================================================
# cts.tcl  Top clock trees with lane and SRAM taps
# ============================================================================

source $::env(STRG_ROOT)/flow/common/open_post.tcl
open_stage
read_constraints

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts the lanes and SRAMs on one macro tree, unbalanced
# against the registers. Their clock pins are taken off before the tree is
# built and tapped from it afterwards at a chosen arrival.
set taps {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "strg_lane"} {
        set term [$inst findITerm core_clk]
    } elseif {$master eq "fakeram7_256x256"} {
        set term [$inst findITerm clk]
    } else {
        continue
    }
    lappend taps [list $inst $term $master]
    $term disconnect
}
puts "[llength $taps] macro clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L
set_placement_padding -global -left 1 -right 1
detailed_placement

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register arrival at SS
# ----------------------------------------------------------------------------
set total 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -clock CORE_CLK -edge_triggered] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
        set total [expr {$total + $arrival}]
        incr count
    }
}
if {$count == 0} {
    error "no CORE_CLK register arrivals"
}
set register_arrival [expr {$total / $count}]
puts [format "CORE_CLK mean register arrival %.1f ps over %d registers" $register_arrival $count]

# ----------------------------------------------------------------------------
# Tap points
# ----------------------------------------------------------------------------
# Every ungated net of the CORE_CLK tree with its arrival and driver
# location.
proc on_core_trunk {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "core_clk"}]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
}
set tree_nets {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    if {![on_core_trunk $net]} {
        continue
    }
    set pin [get_pins [$inst getName]/Y]
    set arrival [get_property $pin arrival_max_rise]
    lassign [$inst getLocation] x y
    lappend tree_nets [list $net $arrival [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "[llength $tree_nets] CORE_CLK tree nets"

# A lane's own CORE_CLK tree is read from its timing model, and an SRAM is
# clocked 55 ps ahead of the history write registers to ease their hold.
proc lane_insertion {} {
    set file [open $::build/../strg_lane/strg_lane.lib]
    set text [read $file]
    close $file
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
        error "the lane model is not in ps"
    }
    if {![regexp {pin\("core_clk"\).*?max_clock_tree_path.*?values\("([0-9.]+)"\)} $text -> value]} {
        error "no max_clock_tree_path on core_clk in the lane model"
    }
    return $value
}
set lane_early [lane_insertion]
set sram_early 55.0
puts [format "Lane CORE_CLK insertion %.1f ps" $lane_early]

# The nearest tree net whose arrival lies within 15 ps of the target, or
# else the one closest in arrival. About 10 ps is left for the new wire.
foreach tap $taps {
    lassign $tap inst term master
    set early [expr {$master eq "strg_lane" ? $lane_early : $sram_early}]
    set target [expr {$register_arrival - $early - 10.0}]
    set box [$term getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set best ""
    set best_cost 1e30
    foreach entry $tree_nets {
        lassign $entry net arrival x y
        set miss [expr {abs($arrival - $target)}]
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        set cost [expr {$miss <= 15.0 ? $distance : 1e6 + $miss}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $entry
        }
    }
    lassign $best net arrival x y
    $term connect $net
    puts [format "Tap %s to %s, arrival %.1f ps for %.1f ps, %.1f um away" \
        [$inst getName] [$net getName] $arrival $target [expr {abs($x - $px) + abs($y - $py)}]]
}

estimate_parasitics -placement
foreach tap $taps {
    lassign $tap inst term master
    set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
    puts [format "Clock pin %s arrival %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
report_corners

# ----------------------------------------------------------------------------
# Setup at SS, hold at FF
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 12 -max_buffer_percent 20
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners
report_check_types -max_slew -max_capacitance -violators

save_stage
