# ============================================================================
# fix.tcl  Last timing and clock fixes on the routed top
# ============================================================================
# Works on the routed database after the threshold swaps, with the
# parasitics that the swap stage extracted from the same wires (a swap
# changes no wire). Four edits, each read from the routed top's reports:
#
#   1. The lane trunk's delay line is set again, stage by stage, to the
#      number of stages that gives the best setup slack. The routed lanes'
#      core_clk pins lie about 80 ps later than the ECO stage estimated, so
#      the lane status outputs reach the deskew slot clock gates late.
#   2. Clock nets whose register clock pins read more slew than the limit
#      below at SS are split: the sinks far from the driver get a buffer of
#      their own. At TT such pins read within 3% of their SS slew, since the
#      wire sets it.
#   3. Electrical, setup and hold repair at SS and FF.
#   4. New and resized cells are legalized with every other cell locked,
#      the global route is brought up to date, and the wires of every net
#      whose pins changed are taken up. The next stage routes those nets
#      and keeps every other wire.

source $::env(STRG_ROOT)/flow/common/open_post.tcl
open_stage
set ::clock_tree_built 1
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]

# Register clock pins above this slew at SS get their net split.
set clock_pin_slew_limit 55.0
# The delay line's stage count is searched from its present count down to
# this many stages taken out.
set delay_line_search 7
# Repair margins
set setup_margin 5
set hold_margin  5

set spef $build/vt_swap_input.spef
if {![file exists $spef]} {
    error "no extraction of the routed top at $spef"
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc report_fix {title} {
    puts "---- $title"
    foreach corner {slow fast} {
        set scene [sta::find_scenes $corner]
        foreach min_max {max min} {
            set worst [sta::worst_slack_scene $scene $min_max]
            set total [sta::total_negative_slack_scene_cmd $scene $min_max]
            puts [format "%-5s %-4s  worst %9.2f  tns %11.2f" \
                $corner $min_max [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
        }
    }
    puts "failing endpoints   setup [sta::endpoint_violation_count max]\
        hold [sta::endpoint_violation_count min]"
    puts "electrical          slew [sta::max_slew_violation_count]\
        capacitance [sta::max_capacitance_violation_count]"
}

# New nets keep a placement estimate, every routed net its extraction.
proc read_parasitics {} {
    estimate_parasitics -placement
    read_spef -corner slow $::spef
    read_spef -corner fast $::spef
}

proc cell_state {inst} {
    regsub {_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
    set box [$inst getBBox]
    return [list $footprint [$box xMin] [$box yMin] [$inst getOrient]]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                 [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pins of every signal and clock net, to find afterwards the nets whose
# pins changed
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach term [$net getITerms] {
            lappend names "[[$term getInst] getName]/[[$term getMTerm] getName]"
        }
        foreach term [$net getBTerms] {
            lappend names [$term getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc worst_setup {} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scenes slow] max]]
}

proc worst_hold {} {
    return [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scenes slow] min]],
                      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scenes fast] min]])}]
}

proc lane_pin_arrival {} {
    set total 0.0
    set pins [get_pins gen_lane*/core_clk]
    if {[llength $pins] != 8} {
        error "expected 8 lane core_clk pins, found [llength $pins]"
    }
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "no arrival at [get_full_name $pin]"
        }
        set total [expr {$total + $arrival}]
    }
    return [expr {$total / 8.0}]
}

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------
read_parasitics
report_fix "routed database"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [net_pins]

# Same layer adjustments as the top's global route. The incremental route
# is opened before any net or cell changes, since only nets changed after
# this point get new guides.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25
global_route -start_incremental
set_placement_padding -global -left 1 -right 1

# ----------------------------------------------------------------------------
# 1. Lane trunk delay line
# ----------------------------------------------------------------------------
# The line is a chain of BUFx2 stages ahead of lane_trunk_launch. Stages
# come out at the launch buffer's end one at a time, and each count is
# timed at SS and FF on the extracted top; the line is then set to the
# count with the best worst setup slack at SS whose worst hold slack is no
# worse than that of the routed top less 20 ps, which hold repair below
# takes up.
proc line_stage_before_launch {} {
    set launch_in [[[ord::get_db_block] findInst lane_trunk_launch] findITerm A]
    set net [$launch_in getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set inst [$term getInst]
            if {[string match lane_trunk_delay* [$inst getName]]} {
                return $inst
            }
        }
    }
    return ""
}

proc remove_line_stage {} {
    set block [ord::get_db_block]
    set launch_in [[$block findInst lane_trunk_launch] findITerm A]
    set stage [line_stage_before_launch]
    if {$stage eq ""} {
        return 0
    }
    set net [$launch_in getNet]
    if {[llength [$net getITerms]] != 2} {
        error "[$net getName] drives more than the launch buffer"
    }
    set feed [[$stage findITerm A] getNet]
    set kept [$feed isDoNotTouch]
    $net setDoNotTouch 0
    $feed setDoNotTouch 0
    $launch_in disconnect
    [$stage findITerm A] disconnect
    [$stage findITerm Y] disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
    $launch_in connect $feed
    $feed setDoNotTouch $kept
    return 1
}

proc add_line_stage {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set launch [$block findInst lane_trunk_launch]
    set launch_in [$launch findITerm A]
    set box [$launch getBBox]
    set net [$launch_in getNet]
    set kept [$net isDoNotTouch]
    set index 0
    while {[$block findInst lane_trunk_delay_fix$index] ne "NULL"} {
        incr index
    }
    set stage [odb::dbInst_create $block $master lane_trunk_delay_fix$index]
    $stage setLocation [$box xMin] [$box yMin]
    $stage setPlacementStatus PLACED
    set out [odb::dbNet_create $block lane_trunk_delay_fix${index}_net]
    $out setSigType CLOCK
    $net setDoNotTouch 0
    $launch_in disconnect
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $out
    $launch_in connect $out
    $net setDoNotTouch $kept
    $out setDoNotTouch $kept
}

set hold_floor [expr {[worst_hold] - 20.0}]
set trials [list [list 0 [worst_setup] [worst_hold] [lane_pin_arrival]]]
for {set taken 1} {$taken <= $delay_line_search} {incr taken} {
    if {![remove_line_stage]} {
        break
    }
    read_parasitics
    lappend trials [list $taken [worst_setup] [worst_hold] [lane_pin_arrival]]
}
set best ""
foreach trial $trials {
    lassign $trial taken setup hold arrival
    puts [format "delay line less %d stages: lane pins %.1f ps, setup %.2f ps, hold %.2f ps" \
        $taken $arrival $setup $hold]
    if {$hold >= $hold_floor && ($best eq "" || $setup > [lindex $best 1])} {
        set best $trial
    }
}
if {$best eq ""} {
    error "no delay line count keeps hold above [format %.2f $hold_floor] ps"
}
set chosen [lindex $best 0]
set back [expr {[llength $trials] - 1 - $chosen}]
for {set i 0} {$i < $back} {incr i} {
    add_line_stage
}
read_parasitics
puts [format "delay line set to %d stages fewer; lane core_clk pins at %.1f ps" $chosen [lane_pin_arrival]]
report_fix "after the lane trunk's delay line"

# ----------------------------------------------------------------------------
# 2. Clock nets split for clock-pin slew
# ----------------------------------------------------------------------------
# The sinks of a net are parted in two by distance (two means, seeded with
# the sink nearest the driver and the one furthest from it); the far group
# is driven by a new BUFx12f at its centre, fed from the old driver.
proc split_clock_net {net index} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set driver ""
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
        } else {
            lappend sinks $term
        }
    }
    if {$driver eq "" || [llength $sinks] < 2} {
        return 0
    }
    lassign [centre [$driver getBBox]] dx dy
    set points {}
    foreach term $sinks {
        lappend points [centre [$term getBBox]]
    }
    set near ""
    set far ""
    foreach point $points {
        lassign $point x y
        set d [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$near eq "" || $d < [lindex $near 2]} {
            set near [list $x $y $d]
        }
        if {$far eq "" || $d > [lindex $far 2]} {
            set far [list $x $y $d]
        }
    }
    set a [lrange $near 0 1]
    set b [lrange $far 0 1]
    for {set round 0} {$round < 10} {incr round} {
        set group_a {}
        set group_b {}
        foreach term $sinks point $points {
            lassign $point x y
            set da [expr {abs($x - [lindex $a 0]) + abs($y - [lindex $a 1])}]
            set db_ [expr {abs($x - [lindex $b 0]) + abs($y - [lindex $b 1])}]
            if {$da <= $db_} {
                lappend group_a [list $term $x $y]
            } else {
                lappend group_b [list $term $x $y]
            }
        }
        if {[llength $group_b] == 0} {
            return 0
        }
        set sx 0.0; set sy 0.0
        foreach entry $group_a { set sx [expr {$sx + [lindex $entry 1]}]; set sy [expr {$sy + [lindex $entry 2]}] }
        set a [list [expr {$sx / [llength $group_a]}] [expr {$sy / [llength $group_a]}]]
        set sx 0.0; set sy 0.0
        foreach entry $group_b { set sx [expr {$sx + [lindex $entry 1]}]; set sy [expr {$sy + [lindex $entry 2]}] }
        set b [list [expr {$sx / [llength $group_b]}] [expr {$sy / [llength $group_b]}]]
    }
    set name clock_split_$index
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {round([lindex $b 0]) - [[$buffer getBBox] getDX] / 2}] [expr {round([lindex $b 1])}]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach entry $group_b {
        set term [lindex $entry 0]
        $term disconnect
        $term connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $net setDoNotTouch $kept
    $out setDoNotTouch $kept
    return 1
}

set split_nets {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $clock_pin_slew_limit} {
        # The database net is found through the pin, since names with
        # brackets come escaped from the timer.
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && [lsearch -exact $split_nets $net] < 0} {
            lappend split_nets $net
        }
    }
}
set splits 0
foreach net $split_nets {
    incr splits [split_clock_net $net $splits]
}
puts "$splits clock nets split for clock-pin slew over $clock_pin_slew_limit ps at SS"
global_connect
read_parasitics
set left 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $clock_pin_slew_limit} {
        incr left
    }
}
puts "$left register clock pins still over $clock_pin_slew_limit ps at SS, estimated"
report_fix "after clock net splits"

# ----------------------------------------------------------------------------
# 3. Repair
# ----------------------------------------------------------------------------
# The lane output nets that leave the top run from a buffer at the lane's
# pin to the port buffer over a kept net, on which the routed top read up
# to 0.42 ns of slew at the port buffer. A kept net between two standard
# cells, with no port and no lane pin on it, is opened to repair; nets
# with a port's name stay kept.
set opened 0
foreach net [$block getNets] {
    if {[$net isSpecial] || ![$net isDoNotTouch] || [$net getSigType] eq "CLOCK"
        || [llength [$net getBTerms]] > 0} {
        continue
    }
    set cells_only 1
    foreach term [$net getITerms] {
        if {[[[$term getInst] getMaster] isBlock]} {
            set cells_only 0
        }
    }
    if {$cells_only} {
        $net setDoNotTouch 0
        incr opened
    }
}
puts "$opened kept nets between standard cells opened to repair"

repair_design -slew_margin 10 -cap_margin 10
report_fix "after electrical repair"
report_check_types -max_slew -violators
# Buffer removal is left out: merging the two nets' global routes stopped
# repair with GRT-0703 on the routed top.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_buffer_percent 1 \
    -skip_buffer_removal
report_fix "after setup repair"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
report_fix "after hold repair, changed nets estimated"

# ----------------------------------------------------------------------------
# 4. Legalization, global route and wires of the changed nets
# ----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
        continue
    }
    if {[lindex [dict get $cells_before $name] 0] eq [lindex [cell_state $inst] 0]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "[llength $locked] unchanged cells locked"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set new_cells 0
set moved_cells 0
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr new_cells
        lappend changed_cells $inst
    } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
        incr moved_cells
        lappend changed_cells $inst
    }
}
puts "$new_cells cells new, $moved_cells resized or moved"

global_route -end_incremental -congestion_report_file $build/logs/congestion_fix.rpt

# Nets whose pins changed, and the nets of every new, moved or resized cell
set pins_after [net_pins]
set changed_nets [dict create]
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set changed_nets $name 1
    }
}
foreach inst $changed_cells {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] 1
        }
    }
}

set unguided {}
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        lappend unguided $name
    }
}
if {[llength $unguided] > 0} {
    error "[llength $unguided] changed nets have no guides: [lrange $unguided 0 19]"
}

set cleared 0
foreach name [dict keys $changed_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "[dict size $changed_nets] nets changed, $cleared routed wires taken up"

set file [open $build/fix_nets.txt w]
puts $file [join [lsort [dict keys $changed_nets]] "\n"]
close $file

report_design_area
save_stage
