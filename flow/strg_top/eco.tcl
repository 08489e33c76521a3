# ============================================================================
# eco.tcl  Top timing and electrical repair on the routed database
# ============================================================================
# The routed top is extracted, repaired at SS and FF with the extracted
# parasitics, and legalized with every unchanged cell locked. The global
# route is brought up to date for the changed nets, and every signal and
# clock wire is then taken up, so that the next stage routes the whole top
# again from its guides. A detailed route over kept wires gave 509,277
# violations in its first pass, because the router assigns tracks to every
# guide it reads, on top of the wire.

source $::env(STRG_ROOT)/flow/common/open_post.tcl
open_stage
set ::clock_tree_built 1
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]

# Limits of the structural edits, from the sign-off's electrical and clock
# groups: clock pins at most 60 ps at TT, signal pins at most 320 ps. The
# slow corner reads about a quarter more than TT on the clock leaves, so a
# leaf is split from 65 ps at SS.
set clock_leaf_limit 65.0
set lane_wire_limit  100.0

# ----------------------------------------------------------------------------
# Stage helpers
# ----------------------------------------------------------------------------
proc report_eco {title} {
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

# Flavours of one cell share their layout, so a swap between them is no
# change of footprint.
proc cell_state {inst} {
    regsub {_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
    set box [$inst getBBox]
    return [list $footprint [$box xMin] [$box yMin] [$inst getOrient]]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                 [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc extract_and_read {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/$name.spef
    # Placement estimates come first, so that nets made by the edits and by
    # repair keep an estimate while every routed net reads its extraction.
    # The extraction rules have one corner, so both corners read one file.
    estimate_parasitics -placement
    read_spef -corner slow $::build/$name.spef
    read_spef -corner fast $::build/$name.spef
}

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------
extract_and_read eco_input
report_eco "routed database"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

# ----------------------------------------------------------------------------
# Cells before the edits
# ----------------------------------------------------------------------------
# Cells made below are new, so legalization moves them.
remove_fillers

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}

# ----------------------------------------------------------------------------
# Incremental global route
# ----------------------------------------------------------------------------
# Same layer adjustments as the top's global route
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25

# The incremental route must be open before any net or cell changes, since
# only nets changed after this point get new guides. Nets that the edits
# below made before it was opened had no guide, and three split clock
# leaves of run 30 were left unrouted.
global_route -start_incremental
set_placement_padding -global -left 1 -right 1

# A net left without guides by an earlier round is not taken into the
# incremental route by joining a pin again or by moving its cells, but a
# net made now is. Its pins move to a new net, and the old one goes.
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getGuides]] > 0 || [llength [$net getBTerms]] > 0
        || [llength [$net getITerms]] < 2} {
        continue
    }
    set name [$net getName]
    set fresh [odb::dbNet_create $block ${name}_rerouted]
    $fresh setSigType [$net getSigType]
    $net setDoNotTouch 0
    foreach term [$net getITerms] {
        $term disconnect
        $term connect $fresh
    }
    odb::dbNet_destroy $net
    incr touched
}
puts "$touched nets without guides made again for the incremental route"

# ----------------------------------------------------------------------------
# Buffers at the lanes' output pins
# ----------------------------------------------------------------------------
# A lane output that leaves the top (the scan outputs) was joined to its port
# buffer in the rows under the lanes by one kept net, so the lane's own
# output drove about 210 um of wire, up to 0.79 ns of slew at the port
# buffer. Each such net gets a BUFx12f just outside the lane's edge at the
# pin, which then drives the long wire; both nets stay kept.
proc outside_lane {inst term} {
    set lane [$inst getBBox]
    lassign [centre [$term getBBox]] x y
    set gap [expr {round(1.0 * $::dbu)}]
    if {$y >= [$lane yMax] - $gap} {
        return [list $x [expr {[$lane yMax] + $gap}]]
    } elseif {$y <= [$lane yMin] + $gap} {
        return [list $x [expr {[$lane yMin] - 2 * $gap}]]
    } elseif {$x <= [$lane xMin] + $gap} {
        return [list [expr {[$lane xMin] - 2 * $gap}] $y]
    }
    return [list [expr {[$lane xMax] + $gap}] $y]
}

set lane_buffers 0
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
foreach net [$block getNets] {
    if {[$net isSpecial] || ![$net isDoNotTouch]} {
        continue
    }
    set driver ""
    set far 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [[[$term getInst] getMaster] isBlock]} {
            set driver $term
        }
    }
    if {$driver eq ""} {
        continue
    }
    lassign [centre [$driver getBBox]] dx dy
    foreach term [$net getITerms] {
        lassign [centre [$term getBBox]] x y
        set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
    }
    if {$far < $lane_wire_limit * $dbu} {
        continue
    }
    set lane_inst [$driver getInst]
    lassign [outside_lane $lane_inst $driver] x y
    set buffer [odb::dbInst_create $block $buffer_master lane_out_buf_$lane_buffers]
    $buffer setLocation [expr {$x - [[$buffer getBBox] getDX] / 2}] $y
    $buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block lane_out_buf_${lane_buffers}_in]
    $net setDoNotTouch 0
    $driver disconnect
    $driver connect $pin_net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm Y] connect $net
    $net setDoNotTouch 1
    $pin_net setDoNotTouch 1
    incr lane_buffers
}
puts "$lane_buffers lane output nets buffered at the lane pin"

# ----------------------------------------------------------------------------
# Split clock leaves
# ----------------------------------------------------------------------------
# The tree builder's leaves behind the clock gates of the matcher, the
# sequencer and the deskew slots drive 10 to 19 registers spread far enough
# that their clock pins read up to 112 ps of slew at TT. Each leaf whose
# pins pass the limit at SS is split: its sinks are sorted along the wider
# spread, and a copy of the leaf buffer, fed from the same net and placed at
# their centre, drives the half further from the leaf.
set leaves [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $clock_leaf_limit} {
        continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
        continue
    }
    dict set leaves [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] 1
}

set split 0
foreach name [dict keys $leaves] {
    set leaf [$block findInst $name]
    if {$leaf eq "NULL" || [[$leaf getMaster] isBlock] || [llength [$leaf getITerms]] == 0} {
        continue
    }
    set in  [[$leaf findITerm A] getNet]
    set out [[$leaf findITerm Y] getNet]
    if {$in eq "NULL" || $out eq "NULL"} {
        continue
    }
    set sinks {}
    set xs {}
    set ys {}
    foreach term [$out getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        lassign [centre [$term getBBox]] x y
        lappend sinks [list $term $x $y]
        lappend xs $x
        lappend ys $y
    }
    if {[llength $sinks] < 4} {
        continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    lassign [centre [$leaf getBBox]] lx ly
    set low  [lrange $sinks 0 [expr {$half - 1}]]
    set high [lrange $sinks $half end]
    # The half whose centre lies further from the leaf moves.
    set moved {}
    set best -1
    foreach group [list $low $high] {
        set cx 0
        set cy 0
        foreach sink $group {
            set cx [expr {$cx + [lindex $sink 1]}]
            set cy [expr {$cy + [lindex $sink 2]}]
        }
        set cx [expr {$cx / [llength $group]}]
        set cy [expr {$cy / [llength $group]}]
        set distance [expr {abs($cx - $lx) + abs($cy - $ly)}]
        if {$distance > $best} {
            set best $distance
            set moved [list $group $cx $cy]
        }
    }
    lassign $moved group cx cy
    # A later round can split a leaf again, so the copy's name is numbered.
    set suffix _split
    set round 1
    while {[$block findInst $name$suffix] ne "NULL" || [$block findNet [$out getName]$suffix] ne "NULL"} {
        incr round
        set suffix _split$round
    }
    set copy [odb::dbInst_create $block [$leaf getMaster] $name$suffix]
    $copy setLocation [expr {$cx - [[$copy getBBox] getDX] / 2}] $cy
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block [$out getName]$suffix]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $in
    [$copy findITerm Y] connect $copy_net
    set kept [$out isDoNotTouch]
    $out setDoNotTouch 0
    foreach sink $group {
        set term [lindex $sink 0]
        $term disconnect
        $term connect $copy_net
    }
    $out setDoNotTouch $kept
    $copy_net setDoNotTouch $kept
    incr split
}
puts "$split clock leaves split"

# ----------------------------------------------------------------------------
# Lane input nets opened to repair
# ----------------------------------------------------------------------------
# The port buffers under the lanes drive the lane inputs over kept nets. A
# lane's scan inputs then missed hold by up to 74 ps at FF with no net left
# to delay, so every kept net from a buffer to lane input pins is opened to
# repair, except those of the clock pins.
set opened 0
foreach net [$block getNets] {
    if {[$net isSpecial] || ![$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set drivers 0
    set lane_inputs 0
    set other 0
    foreach term [$net getITerms] {
        set master [[$term getInst] getMaster]
        if {[$term isOutputSignal] && ![$master isBlock]} {
            incr drivers
        } elseif {[$term isInputSignal] && [$master isBlock]
                  && ![string match *clk* [[$term getMTerm] getName]]} {
            incr lane_inputs
        } else {
            incr other
        }
    }
    if {$drivers == 1 && $lane_inputs > 0 && $other == 0 && [llength [$net getBTerms]] == 0} {
        $net setDoNotTouch 0
        incr opened
    }
}
puts "$opened lane input nets opened to repair"
global_connect

# The edited nets are extracted again from the routed wires, which still
# reach every old pin; the new nets keep their placement estimates.
extract_and_read eco_edited
report_eco "after lane output buffers and clock leaf splits"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design -slew_margin 10 -cap_margin 10
report_eco "after electrical repair"
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_buffer_percent 3
report_eco "after setup repair"
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
report_eco "after hold repair, changed nets estimated"

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------
# Every other cell is locked, so that the placement the router saw stays.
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
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr new_cells
    } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
        incr moved_cells
    }
}
puts "$new_cells cells new, $moved_cells resized or moved"

global_route -end_incremental -congestion_report_file $build/logs/congestion_eco.rpt

# Every net that joins two pins or more needs guides, or the router skips
# it. Should the incremental route leave one out, the whole top is routed
# globally again, since every wire is taken up below anyway.
proc unguided_nets {} {
    set unguided {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
            lappend unguided [$net getName]
        }
    }
    return $unguided
}

set unguided [unguided_nets]
if {[llength $unguided] > 0} {
    puts "[llength $unguided] nets have no guides after the incremental route: [lrange $unguided 0 19]"
    global_route -congestion_report_file $build/logs/congestion_eco_full.rpt
    set unguided [unguided_nets]
}
if {[llength $unguided] > 0} {
    error "[llength $unguided] nets have no guides: [lrange $unguided 0 19]"
}

# ----------------------------------------------------------------------------
# Wires taken up
# ----------------------------------------------------------------------------
set cleared 0
foreach net [$block getNets] {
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

estimate_parasitics -global_routing
report_eco "after legalization, global-route parasitics"
report_design_area

save_stage
