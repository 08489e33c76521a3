# ============================================================================
# fix3.tcl  Third fix round on the routed top
# ============================================================================
# The constraints are read after the extraction, so that the port budgets'
# mean clock arrivals are taken from routed clocks, as sign-off takes them.
# Read before it, the AHB inputs' reference at FF was 23 ps late and their
# hold misses went unseen.

source $::env(STRG_ROOT)/flow/common/open_post.tcl
open_stage
set ::clock_tree_built 1

# New clock nets are estimated on M5, where the routed clock nets run.
set_wire_rc -clock -layer M5

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]

set spef $::env(STRG_SPEF)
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

# New nets keep a placement estimate, every unchanged net its extraction.
# A net whose pins changed would take its old wires' values from the SPEF
# under the same name, so it is renamed before the SPEF is read.
proc read_parasitics {} {
    set block [ord::get_db_block]
    set count 0
    dict for {name pins} [net_pins] {
        set net [$block findNet $name]
        if {[dict exists $::pins_before $name] && [dict get $::pins_before $name] ne $pins
            && [llength [$net getBTerms]] == 0} {
            $net rename ${name}_fix3
            incr count
        }
    }
    puts "$count changed nets renamed"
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

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# A buffer of the given master between a net's driver and the given sink
# terms, placed at x y (dbu); returns the buffer.
proc insert_on_sinks {net sinks master_name name x y sig_type} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {round($x) - [[$buffer getBBox] getDX] / 2}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType $sig_type
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach term $sinks {
        $term disconnect
        $term connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $net setDoNotTouch $kept
    $out setDoNotTouch $kept
    return $buffer
}

# The sinks of a clock net are parted in two by distance (two means,
# seeded with the sink nearest the driver and the one furthest from it);
# the far group is driven by a new BUFx12f at its centre.
proc split_clock_net {net name} {
    set driver [net_driver $net]
    set sinks {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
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
    set far_terms {}
    foreach entry $group_b {
        lappend far_terms [lindex $entry 0]
    }
    insert_on_sinks $net $far_terms BUFx12f_ASAP7_75t_L $name [lindex $b 0] [lindex $b 1] CLOCK
    return 1
}

proc slow_clock_pins {limit} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $limit} {
            lappend pins $pin
        }
    }
    return $pins
}

proc register_clock_pin {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_clock]} {
            return $pin
        }
    }
    return ""
}

proc core_port_registers {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ends {}
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        lappend ends $pin
    }
    foreach port [all_inputs] {
        if {[lsearch -exact $clock_ports [get_full_name $port]] < 0} {
            foreach pin [get_fanout -from $port -endpoints_only -flat] {
                lappend ends $pin
            }
        }
    }
    set registers [dict create]
    foreach inst [all_registers] {
        dict set registers [get_full_name $inst] 1
    }
    set pins [dict create]
    foreach pin $ends {
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        if {[dict exists $registers [get_full_name $inst]]} {
            set clock_pin [register_clock_pin $inst]
            if {$clock_pin ne "" && ![[[[sta::sta_to_db_pin $clock_pin] getInst] getMaster] isBlock]} {
                dict set pins [get_full_name $clock_pin] 1
            }
        }
    }
    set core {}
    foreach name [dict keys $pins] {
        set pin [get_pins $name]
        foreach clock [get_property $pin clocks] {
            if {[get_name $clock] eq "CORE_CLK"} {
                lappend core $pin
                break
            }
        }
    }
    return $core
}

proc port_register_spread {pins} {
    set sum 0.0
    set rows {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        set sum [expr {$sum + $arrival}]
        lappend rows [list $pin $arrival]
    }
    return [list [expr {$sum / [llength $pins]}] $rows]
}

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------
set pins_before [net_pins]
read_parasitics
read_constraints
report_fix "routed database"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_check_types -max_slew -violators

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}

set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25
global_route -start_incremental
set_placement_padding -global -left 1 -right 1

# ----------------------------------------------------------------------------
# 1. Clock nets split for clock-pin slew
# ----------------------------------------------------------------------------
# Nets that the second round split or changed were judged on estimates,
# and one routed leaf of the sequencer reached 79 ps at SS and 77 ps at TT,
# where the limit is 60 ps.
set clock_pin_slew_limit 48.0
set split_nets {}
foreach pin [slow_clock_pins $clock_pin_slew_limit] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [lsearch -exact $split_nets $net] < 0} {
        lappend split_nets $net
    }
}
set splits 0
foreach net $split_nets {
    puts "splitting [$net getName], [llength [$net getITerms]] terms"
    incr splits [split_clock_net $net clock_split3_$splits]
}
puts "$splits clock nets split for clock-pin slew over $clock_pin_slew_limit ps at SS"

# ----------------------------------------------------------------------------
# 2. CORE_CLK port register skew
# ----------------------------------------------------------------------------
# As in the second round, an early register gets BUFx2 stages on its own
# clock pin and a late one a larger leaf buffer, now up to BUFx24. Moving a
# late register to the net ahead of its leaf buffer was tried, and put it
# 77 ps ahead of the mean.
set port_skew_target 35.0
set port_skew_stage  16.0

set_case_analysis 0 [get_ports {scan_en test_mode}]
set port_pins [core_port_registers]
unset_case_analysis [get_ports {scan_en test_mode}]
if {[llength $port_pins] == 0 || [llength $port_pins] > 200} {
    error "[llength $port_pins] CORE_CLK port registers found, against about 90 expected"
}
lassign [port_register_spread $port_pins] mean rows
puts [format "%d CORE_CLK port registers, mean clock arrival %.1f ps at SS" [llength $port_pins] $mean]
set delayed 0
set upsized [dict create]
foreach row $rows {
    lassign $row pin arrival
    set early [expr {$mean - $arrival}]
    if {abs($early) > $port_skew_target} {
        puts [format "  %s at %.1f ps, %+.1f ps from the mean" [get_full_name $pin] $arrival [expr {-$early}]]
    }
    if {-$early > $port_skew_target} {
        set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $upsized [$inst getName]]
            || ![regexp {^BUFx(8|12f|16f)_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
            continue
        }
        set next [dict get {8 12f 12f 16f 16f 24} $size]
        $inst swapMaster [$db findMaster BUFx${next}_ASAP7_75t_$flavour]
        dict set upsized [$inst getName] 1
        puts "    [$inst getName] from $master to BUFx${next}_ASAP7_75t_$flavour"
        continue
    }
    if {$early <= $port_skew_target} {
        continue
    }
    set stages [expr {int(ceil(($early - $port_skew_target) / $port_skew_stage))}]
    set term [sta::sta_to_db_pin $pin]
    lassign [centre [[$term getInst] getBBox]] x y
    for {set i 0} {$i < $stages} {incr i} {
        set net [$term getNet]
        insert_on_sinks $net [list $term] BUFx2_ASAP7_75t_L port_clock_delay3_${delayed}_$i $x $y CLOCK
    }
    incr delayed
}
puts "$delayed CORE_CLK port registers given clock delay buffers, [dict size $upsized] leaf clock buffers upsized"
global_connect
read_parasitics
set slow_pins [slow_clock_pins $clock_pin_slew_limit]
puts "[llength $slow_pins] register clock pins still over $clock_pin_slew_limit ps at SS, estimated"
lassign [port_register_spread $port_pins] mean rows
set worst 0.0
foreach row $rows {
    set worst [expr {max($worst, abs([lindex $row 1] - $mean))}]
}
puts [format "CORE_CLK port registers: mean %.1f ps, furthest %.1f ps from it, estimated" $mean $worst]
report_fix "after clock changes"

# ----------------------------------------------------------------------------
# 3. Clock gate enables
# ----------------------------------------------------------------------------
# The deskew slot gates' enables come from one OA21x2 each over about
# 25 fF of wire, and reach the gate with 146 ps of slew, which doubles the
# gate's setup time. Repair did not buffer them. A BUFx6f beside the
# driver now takes the wire.
set enable_buffers 0
foreach pin [get_pins */ENA] {
    set term [sta::sta_to_db_pin $pin]
    if {![string match ICG* [[[$term getInst] getMaster] getName]]} {
        continue
    }
    set slew [get_property $pin slew_max]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slew] || $slew < 80.0
        || ![string is double -strict $slack] || $slack > 20.0} {
        continue
    }
    set net [$term getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] != 2} {
        continue
    }
    lassign [centre [[$driver getInst] getBBox]] x y
    insert_on_sinks $net [list $term] BUFx6f_ASAP7_75t_SL enable_buffer_$enable_buffers $x $y SIGNAL
    puts [format "  %s: %.1f ps slew, %.1f ps slack, buffered at its driver" [get_full_name $pin] $slew $slack]
    incr enable_buffers
}
puts "$enable_buffers clock gate enables buffered"
global_connect
read_parasitics
report_fix "after clock gate enable buffers"

# ----------------------------------------------------------------------------
# 4. Repair
# ----------------------------------------------------------------------------
# The lane models carry no slew limit on their input pins, so top wires
# into the lanes reached them with up to 1977 ps. The library's limit is
# applied to every pin of the design, lane pins included, for this repair.
set_max_transition 320 [current_design]
set lane_pins_over 0
set freed 0
foreach inst [get_cells gen_lane*] {
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= 305.0} {
            continue
        }
        incr lane_pins_over
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {[$net isDoNotTouch] && [$net getSigType] ne "CLOCK"} {
            $net setDoNotTouch 0
            puts "  [$net getName] freed for repair, [get_full_name $pin] at [format %.1f $slew] ps"
            incr freed
        }
    }
}
puts "$lane_pins_over lane input pins over 305 ps at SS, $freed of their nets freed for repair"
repair_design -slew_margin 15 -cap_margin 10
report_fix "after electrical repair"
report_check_types -max_slew -violators

# Buffer removal is left out: merging two nets' global routes stopped
# repair with GRT-0703 on the routed top.
set setup_margin 15
set hold_margin  10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_buffer_percent 1 \
    -skip_buffer_removal
report_fix "after setup repair"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
report_fix "after hold repair, changed nets estimated"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
# ----------------------------------------------------------------------------
# 5. Legalization, global route and wires of the changed nets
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

global_route -end_incremental -congestion_report_file $build/logs/congestion_fix3.rpt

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

set file [open $build/fix3_nets.txt w]
puts $file [join [lsort [dict keys $changed_nets]] "\n"]
close $file

report_design_area
save_stage
