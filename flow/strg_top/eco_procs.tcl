# ============================================================================
# eco_procs.tcl  Procedures of the top's ECO stages
# ============================================================================
# Sourced by the ECO stages of the top: the slack report, slew repeaters on
# routed wires, the check of the repeaters' drivers, and each cell's state
# and net's pins, by which a stage finds what it changed.

# report_fix TITLE: worst slack and TNS at both corners, failing endpoints
# and electrical violations.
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
    puts "instances           [llength [[ord::get_db_block] getInsts]]"
}

# cell_state INST: footprint, origin and orientation, which a threshold
# swap leaves as they are.
proc cell_state {inst} {
    regsub {_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
    set box [$inst getBBox]
    return [list $footprint [$box xMin] [$box yMin] [$inst getOrient]]
}

# net_pins: each signal net's pins, by net name.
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

# insert_slew_repeaters PREFIX: each pin that the timer still reads over
# its slew limit gets a BUFx12f half way along its net, named PREFIX_N.
# The caller legalizes the repeaters and routes their nets. Returns the
# number of repeaters put in.
proc insert_slew_repeaters {prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set slew_report [sta::redirect_string_end]
    set repeaters 0
    set handled [dict create]
    foreach line [split $slew_report "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name slew]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {[dict exists $handled $pin_name] || [llength $pin] != 1} {
            continue
        }
        dict set handled $pin_name 1
        set term [sta::sta_to_db_pin $pin]
        set net [$term getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            puts "  $pin_name at $slew ps left to sign-off"
            continue
        }

        # The nets from the port buffers to the lane pins are kept from
        # repair, and run up to 250 um round a lane. The lane pins carry
        # the 320 ps limit, so such a net gets its repeater too and is kept
        # again.
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        set name ${prefix}_$repeaters
        while {[$block findInst $name] ne "NULL"} {
            incr repeaters
            set name ${prefix}_$repeaters
        }

        if {[$term isOutputSignal]} {
            # A driver's own pin can be over its limit too, such as a lane's
            # scan output on a long net. Run 41 treated such a pin as a
            # sink: the lane output moved to the repeater's output net,
            # which then had two drivers, and the repeater's input net none,
            # which broke five scan chains. Here the driver keeps a short
            # net into the repeater, which takes every sink, half way to the
            # farthest of them.
            set driver_box [$term getBBox]
            set far ""
            set far_distance -1
            foreach other [$net getITerms] {
                if {$other eq $term} {
                    continue
                }
                set box [$other getBBox]
                set distance [expr {abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin])}]
                if {$distance > $far_distance} {
                    set far $other
                    set far_distance $distance
                }
            }
            if {$far eq ""} {
                puts "  $pin_name at $slew ps drives no cell pin, left to sign-off"
                if {$kept} {
                    $net setDoNotTouch 1
                }
                continue
            }
            set far_box [$far getBBox]
            set x [expr {([$driver_box xMin] + [$far_box xMin]) / 2}]
            set y [expr {([$driver_box yMin] + [$far_box yMin]) / 2}]
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set in [odb::dbNet_create $block ${name}_in]
            $term disconnect
            $term connect $in
            [$buffer findITerm A] connect $in
            [$buffer findITerm Y] connect $net
            if {$kept} {
                $net setDoNotTouch 1
                $in setDoNotTouch 1
            }
            puts "  $pin_name at $slew ps drives its net through $name, half way to [[$far getInst] getName]"
        } else {
            set driver_box [$driver getBBox]
            set sink_box [$term getBBox]
            set x [expr {([$driver_box xMin] + [$sink_box xMin]) / 2}]
            set y [expr {([$driver_box yMin] + [$sink_box yMin]) / 2}]
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set out [odb::dbNet_create $block ${name}_net]
            $term disconnect
            $term connect $out
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $out
            if {$kept} {
                $net setDoNotTouch 1
                $out setDoNotTouch 1
            }
            puts "  $pin_name at $slew ps, $name half way from [[$driver getInst] getName]"
        }
        incr repeaters
    }
    puts "$repeaters slew repeaters inserted"
    return $repeaters
}

# net_drivers NET: the number of cell outputs and input ports on NET.
proc net_drivers {net} {
    set drivers 0
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            incr drivers
        }
    }
    foreach other [$net getBTerms] {
        if {[$other getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    return $drivers
}

# check_repeater_drivers PATTERN: stops unless each net of each matching
# repeater has exactly one driver.
proc check_repeater_drivers {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        foreach pin {A Y} {
            set net [[$inst findITerm $pin] getNet]
            set drivers [net_drivers $net]
            if {$drivers != 1} {
                error "[$inst getName]/$pin is on [$net getName], which has $drivers drivers"
            }
        }
    }
}

# legalize_and_release CELLS_BEFORE PINS_BEFORE NETS_FILE CONGESTION_FILE
# ?ROUTE?: legalizes new and resized cells with every unchanged cell held,
# counts the new cells by name and master, closes the incremental global
# route (ROUTE incremental) or routes every net globally again (ROUTE
# full), takes up the wires of every net whose pins changed or moved, and
# lists those nets in NETS_FILE.
proc legalize_and_release {cells_before pins_before nets_file congestion_file {route incremental}} {
    set block [ord::get_db_block]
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
    # New cells by name with their numbers taken out, and by master
    set by_name [dict create]
    set by_master [dict create]
    foreach inst $changed_cells {
        if {![dict exists $cells_before [$inst getName]]} {
            regsub -all {[0-9]+} [$inst getName] {N} key
            dict incr by_name $key
            dict incr by_master [[$inst getMaster] getName]
        }
    }
    foreach {title counts} [list "new cells by name" $by_name "new cells by master" $by_master] {
        puts $title
        foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
            puts [format "  %7d  %s" $count $key]
        }
    }
    flush stdout

    if {$route eq "full"} {
        # The global router keeps the route of every net that has wires:
        # run 46's stage, with the wires still in place, routed only the
        # 14,480 new nets and left the changed nets on their old guides.
        # Every wire is taken up first, as the next stage would.
        set taken_up 0
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr taken_up
            }
        }
        puts "wires of $taken_up nets taken up before the global route"
        pin_access
        global_route -congestion_iterations 50 -verbose -congestion_report_file $congestion_file
    } else {
        global_route -end_incremental -congestion_report_file $congestion_file
    }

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

    set file [open $nets_file w]
    puts $file [join [lsort [dict keys $changed_nets]] "\n"]
    close $file

}

# ----------------------------------------------------------------------------
# Lane trunk delay
# ----------------------------------------------------------------------------
# shorten_lane_trunk LIMIT MARGIN: the tree stage starts the lanes' trunk
# with a line of BUFx2 delay stages at the clock port (lane_trunk_delay*),
# sized on placement estimates so that the lanes' registers meet the top's.
# On run 46's route the lanes are the latest sinks, at 583.4 ps rising and
# 615.1 ps falling with their model insertion, over the 600 ps insertion
# limit, lanes 0 to 3 about 40 ps after lanes 4 to 7 on their longer trunk
# arm. Stages are taken out of that line until the latest lane register
# is MARGIN inside LIMIT, each worth the line's mean stage delay on the
# falling edge. Returns the number of stages taken out.
proc shorten_lane_trunk {limit margin} {
    set block [ord::get_db_block]
    set_timing_derate -early 1.0
    set_timing_derate -late  1.0
    set latest -1e9
    foreach sink [clock_sinks] {
        lassign $sink term kind - rise_late - fall_late
        if {$kind eq "lane"} {
            set latest [expr {max($latest, $rise_late, $fall_late)}]
        }
    }
    set excess [expr {$latest - ($limit - $margin)}]

    set stages {}
    foreach inst [$block getInsts] {
        if {[regexp {^lane_trunk_delay[0-9]+$} [$inst getName]]} {
            lappend stages $inst
        }
    }
    if {[llength $stages] == 0} {
        error "no lane trunk delay stages"
    }
    set launch [$block findInst lane_trunk_launch]
    if {$launch eq "NULL"} {
        error "no lane_trunk_launch buffer"
    }
    # The line runs from the port's net to the launch buffer.
    set first ""
    foreach inst $stages {
        set driver ""
        foreach other [[[$inst findITerm A] getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            set first $inst
        }
    }
    if {$first eq ""} {
        error "lane trunk delay line has no first stage on the clock port's net"
    }
    lassign [clock_edges [get_pins [$first getName]/A]] - - - fall_in
    lassign [clock_edges [get_pins lane_trunk_launch/A]] - - - fall_out
    set stage_delay [expr {($fall_out - $fall_in) / [llength $stages]}]
    puts [format "lane trunk: latest lane register %.1f ps, %d delay stages of %.1f ps" \
        $latest [llength $stages] $stage_delay]
    if {$excess <= 0.0} {
        return 0
    }
    set count [expr {int(ceil($excess / $stage_delay))}]
    if {$count > [llength $stages] - 1} {
        error [format "lane trunk: %.1f ps over, more than the line's %d stages can give" $excess [llength $stages]]
    }

    # Each stage taken out hands its loads to its input net.
    set removed 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stages] {
        if {$removed == $count} {
            break
        }
        set in [[$inst findITerm A] getNet]
        set out [[$inst findITerm Y] getNet]
        set loads {}
        foreach term [$out getITerms] {
            if {[$term getInst] ne $inst} {
                lappend loads $term
            }
        }
        if {[llength [$out getBTerms]] > 0 || [llength $loads] == 0} {
            error "lane trunk stage [$inst getName] drives a port or nothing"
        }
        puts "  [$inst getName] taken out: [llength $loads] loads of [$out getName] onto [$in getName]"
        # The tree stage keeps every trunk net from repair, and ODB refuses
        # to change a kept net's connections, so the keep is lifted for the
        # edit and set again on the net that takes the loads.
        set kept_in [$in isDoNotTouch]
        $in setDoNotTouch 0
        $out setDoNotTouch 0
        $inst setDoNotTouch 0
        foreach term $loads {
            set load [$term getInst]
            set kept_load [$load isDoNotTouch]
            $load setDoNotTouch 0
            $term disconnect
            $term connect $in
            $load setDoNotTouch $kept_load
        }
        [$inst findITerm A] disconnect
        [$inst findITerm Y] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        $in setDoNotTouch $kept_in
        incr removed
    }
    puts [format "lane trunk: %d of %d delay stages taken out for %.1f ps over %.1f ps" \
        $removed [llength $stages] $excess [expr {$limit - $margin}]]
    return $removed
}

# ----------------------------------------------------------------------------
# CORE_CLK balance on routed clock nets
# ----------------------------------------------------------------------------
# The tree stage balances CORE_CLK on placement estimates with its clock
# wires on M5. Run 41's route read 186.1 ps of flat skew on the tree that
# the stage had estimated at 92.9 ps. The sinks are taken here as the flat
# skew check takes them: each top register's clock pin, each lane's
# core_clk pin plus the lane's own insertion from its SS model, and each
# SRAM's clock pin, on the rising and the falling edge, without the
# on-chip variation derate. Sinks more than SPREAD ahead of the latest one
# are delayed by BUFx2 stages, as long as no sink becomes the latest. The
# SRAM clock pins count as register clock pins in the skew check, and the
# tree stage sets them about 40 ps ahead for the hold of their inputs, so
# they are allowed 15 ps more than SPREAD and keep part of that lead. The
# caller reads the constraints again afterwards, which restores the
# derates.

proc lane_model_insertion {} {
    set file [open $::build/../strg_lane/strg_lane.lib]
    set text [read $file]
    close $file
    set insertion [dict create]
    foreach kind {min max} {
        foreach edge {rise fall} {
            set pattern [string map [list KIND $kind EDGE $edge] {pin\("core_clk"\).*?KIND_clock_tree_path.*?cell_EDGE\(scalar\)\s*.\s*values\("([0-9.]+)"\)}]
            if {![regexp $pattern $text -> value]} {
                error "no ${kind}_clock_tree_path $edge on core_clk in the lane model"
            }
            dict set insertion $kind,$edge $value
        }
    }
    return $insertion
}

# clock_edges PIN: early and late arrival of the rising and the falling
# clock edge at PIN at SS, {rise_early rise_late fall_early fall_late}. The
# session holds both corners, and a pin's own min and max arrivals would
# mix them, so the slow scene's report is read.
proc clock_edges {pin} {
    sta::redirect_string_begin
    report_arrival -scene slow $pin
    set report [sta::redirect_string_end]
    set edges {}
    foreach {pattern} {{\(CORE_CLK \^\) r ([-0-9.]+):([-0-9.]+)} {\(CORE_CLK v\) r ---:--- f ([-0-9.]+):([-0-9.]+)}} {
        if {![regexp $pattern $report -> early late]} {
            error "no CORE_CLK arrival at [get_full_name $pin]: $report"
        }
        lappend edges $early $late
    }
    return $edges
}

# clock_sinks: one entry a sink, {term kind rise_early rise_late
# fall_early fall_late}, the falling arrivals counted from the falling edge.
proc clock_sinks {} {
    set half [expr {[get_property [get_clocks CORE_CLK] period] / 2.0}]
    set lane [lane_model_insertion]
    set sinks {}
    foreach pin [get_pins -of_objects [all_registers -clock CORE_CLK -edge_triggered] -filter "is_clock==1"] {
        set term [sta::sta_to_db_pin $pin]
        if {[[[$term getInst] getMaster] isBlock]} {
            continue
        }
        lassign [clock_edges $pin] rise_early rise_late fall_early fall_late
        lappend sinks [list $term register $rise_early $rise_late \
            [expr {$fall_early - $half}] [expr {$fall_late - $half}]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "strg_lane"} {
            set term [$inst findITerm core_clk]
            lassign [clock_edges [get_pins [$inst getName]/core_clk]] rise_early rise_late fall_early fall_late
            lappend sinks [list $term lane \
                [expr {$rise_early + [dict get $lane min,rise]}] [expr {$rise_late + [dict get $lane max,rise]}] \
                [expr {$fall_early - $half + [dict get $lane min,fall]}] [expr {$fall_late - $half + [dict get $lane max,fall]}]]
        } elseif {$master eq "fakeram7_256x256"} {
            set term [$inst findITerm clk]
            lassign [clock_edges [get_pins [$inst getName]/clk]] rise_early rise_late fall_early fall_late
            lappend sinks [list $term sram $rise_early $rise_late \
                [expr {$fall_early - $half}] [expr {$fall_late - $half}]]
        }
    }
    return $sinks
}

proc clock_spread {sinks} {
    set bounds {1e9 -1e9 1e9 -1e9}
    foreach sink $sinks {
        lassign $sink term kind rise_early rise_late fall_early fall_late
        set bounds [list [expr {min([lindex $bounds 0], $rise_early)}] [expr {max([lindex $bounds 1], $rise_late)}] \
                         [expr {min([lindex $bounds 2], $fall_early)}] [expr {max([lindex $bounds 3], $fall_late)}]]
    }
    return $bounds
}

proc report_clock_spread {title sinks} {
    lassign [clock_spread $sinks] rise_low rise_high fall_low fall_high
    puts [format "%-32s rising %6.1f to %6.1f ps (%5.1f), falling %6.1f to %6.1f ps (%5.1f)" $title \
        $rise_low $rise_high [expr {$rise_high - $rise_low}] \
        $fall_low $fall_high [expr {$fall_high - $fall_low}]]
}

# clock_input TERM: the clock input of the buffer, inverter or clock gate
# that drives TERM's net, or "" at the clock port or any other driver.
proc clock_input {term} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
            continue
        }
        set inst [$other getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst findITerm CLK]
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
            return [$inst findITerm A]
        }
    }
    return ""
}

# delay_chain PREFIX TERMS STAGES LAST: STAGES delay buffers between the
# net of TERMS and TERMS, the one next to the pins of master LAST, placed
# at the pins' centre. Returns the number of buffers put in.
proc delay_chain {prefix terms stages last} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set net [[lindex $terms 0] getNet]
    set sx 0.0
    set sy 0.0
    foreach term $terms {
        set box [$term getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {round($sx / [llength $terms])}]
    set y [expr {round($sy / [llength $terms])}]

    # The tree stage keeps its trunk, tap and pad nets from repair, and
    # the delay stages' nets are kept alike.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set new_nets {}
    set head ""
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name ${prefix}_$::clock_delay_count
        while {[$block findInst $name] ne "NULL"} {
            incr ::clock_delay_count
            set name ${prefix}_$::clock_delay_count
        }
        incr ::clock_delay_count
        set master [expr {$stage == 0 ? $last : "BUFx2_ASAP7_75t_L"}]
        set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set out [odb::dbNet_create $block ${name}_net]
        $out setSigType CLOCK
        lappend new_nets $out
        [$buffer findITerm Y] connect $out
        if {$head eq ""} {
            foreach term $terms {
                $term disconnect
                $term connect $out
            }
        } else {
            $head connect $out
        }
        set head [$buffer findITerm A]
    }
    $head connect $net
    foreach kept_net [concat $net $new_nets] {
        $kept_net setDoNotTouch $kept
    }
    return $stages
}

# Delay goes in as high up the tree as every sink below a point can take
# it, from the trunk's taps down to the clock gates and leaf buffers, so
# that a branch that is early as a whole takes one chain. What is left
# goes ahead of the early pins of each leaf net.
proc balance_clock_sinks {prefix spread spef} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    # A BUFx2 that drives one clock input adds about 15 ps at SS. Each
    # round counts that much a stage and rounds down, and the next round
    # takes what is still missing.
    set stage_delay 15.0
    set added 0
    set ::clock_delay_count 0
    set_timing_derate -early 1.0
    set_timing_derate -late  1.0
    set sinks [clock_sinks]
    report_clock_spread "CORE_CLK before balance" $sinks

    # The latest arrivals are taken once, so that no round chases a sink
    # that an earlier round made late.
    lassign [clock_spread $sinks] - rise_high - fall_high
    for {set round 0} {$round < 4} {incr round} {

        # Delay that each sink still lacks, within its room to the latest
        set remaining {}
        foreach sink $sinks {
            lassign $sink term kind rise_early rise_late fall_early fall_late
            set allowed [expr {$kind eq "sram" ? $spread + 15.0 : $spread}]
            set need [expr {max($rise_high - $allowed - $rise_early, $fall_high - $allowed - $fall_early)}]
            set room [expr {min($rise_high - $rise_late, $fall_high - $fall_late)}]
            lappend remaining [expr {$need < $stage_delay / 2.0 ? 0.0 : max(0.0, min($need, $room))}]
        }

        # Tree points above each sink, from the root down
        set below [dict create]
        set point_term [dict create]
        set depth [dict create]
        set index 0
        foreach sink $sinks {
            set path {}
            set term [lindex $sink 0]
            while {[set input [clock_input $term]] ne ""} {
                set key "[[$input getInst] getName]/[[$input getMTerm] getName]"
                set path [linsert $path 0 $key]
                dict set point_term $key $input
                set term $input
                if {[llength $path] > 64} {
                    error "clock tree above [[[lindex $sink 0] getInst] getName] is deeper than 64"
                }
            }
            set level 0
            foreach key $path {
                dict lappend below $key $index
                dict set depth $key $level
                incr level
            }
            incr index
        }

        set points 0
        foreach key [lsort -command [list apply {{depth a b} {
                expr {[dict get $depth $a] - [dict get $depth $b]}}} $depth] [dict keys $below]] {
            set least 1e9
            foreach member [dict get $below $key] {
                set least [expr {min($least, [lindex $remaining $member])}]
            }
            set stages [expr {int(floor($least / $stage_delay + 0.25))}]
            if {$stages < 1} {
                continue
            }
            incr added [delay_chain $prefix [list [dict get $point_term $key]] $stages BUFx2_ASAP7_75t_L]
            incr points
            foreach member [dict get $below $key] {
                lset remaining $member [expr {[lindex $remaining $member] - $stages * $stage_delay}]
            }
        }

        # Early pins of each leaf net, at most eight a stage within a 15 um
        # square, so that the stage's own wire adds little
        set square [expr {15 * $dbu}]
        set groups [dict create]
        set index 0
        foreach sink $sinks {
            set term [lindex $sink 0]
            set stages [expr {int(floor([lindex $remaining $index] / $stage_delay + 0.25))}]
            incr index
            if {$stages < 1} {
                continue
            }
            set box [$term getBBox]
            dict lappend groups [list [[$term getNet] getName] $stages \
                [expr {[$box xMin] / $square}] [expr {[$box yMin] / $square}]] $term
        }
        set leaves 0
        dict for {key terms} $groups {
            set stages [lindex $key 1]
            for {set first 0} {$first < [llength $terms]} {incr first 8} {
                set chunk [lrange $terms $first [expr {$first + 7}]]
                set last [expr {[llength $chunk] <= 4 ? "BUFx2_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L"}]
                if {[[[[lindex $chunk 0] getInst] getMaster] isBlock]} {
                    set last BUFx12f_ASAP7_75t_L
                }
                incr added [delay_chain $prefix $chunk $stages $last]
                incr leaves
            }
        }
        puts "round $round: delay at $points tree points and $leaves groups of leaf pins"
        if {$points == 0 && $leaves == 0} {
            break
        }

        estimate_parasitics -placement
        if {$spef ne ""} {
            read_spef -corner slow $spef
            read_spef -corner fast $spef
        }
        set_timing_derate -early 1.0
        set_timing_derate -late  1.0
        set sinks [clock_sinks]
        report_clock_spread "CORE_CLK after round $round" $sinks
        set late 0
        foreach sink $sinks {
            lassign $sink term kind - rise_late - fall_late
            if {$rise_late > $rise_high + 5.0 || $fall_late > $fall_high + 5.0} {
                if {[incr late] <= 10} {
                    puts [format "  %s/%s %s now latest at %.1f ps rising, %.1f ps falling" \
                        [[$term getInst] getName] [[$term getMTerm] getName] $kind $rise_late $fall_late]
                }
            }
        }
        puts "$late clock pins more than 5 ps past the latest arrival before the balance"
    }
    puts "$added clock delay stages inserted"
    flush stdout
    return $added
}

# redrive_late_leaves MARGIN: a register clocked more than MARGIN after
# the 99.5th percentile of the top's registers hangs on a leaf buffer far
# from the rest of its leaf tree (run 46: two deskew slot registers on a
# split buffer 118 um from its driver, 96 ps after their slot's mean). Such
# a leaf buffer is fed from the highest net of its own branch below the
# first clock gate up the tree, so that it keeps its gate. Returns the
# number of leaf buffers moved.
proc redrive_late_leaves {margin} {
    set_timing_derate -early 1.0
    set_timing_derate -late  1.0
    set sinks [clock_sinks]
    set lates {}
    foreach sink $sinks {
        if {[lindex $sink 1] eq "register"} {
            lappend lates [lindex $sink 3]
        }
    }
    set lates [lsort -real $lates]
    set limit [expr {[lindex $lates [expr {int(0.995 * [llength $lates])}]] + $margin}]

    set moved [dict create]
    foreach sink $sinks {
        lassign $sink term kind - rise_late
        if {$kind ne "register" || $rise_late <= $limit} {
            continue
        }
        set input [clock_input $term]
        if {$input eq "" || [dict exists $moved [[$input getInst] getName]]} {
            continue
        }

        # Up the branch, as far as the net of the first buffer below a clock
        # gate or below the trunk
        set top_net ""
        set point $input
        while {1} {
            set driver ""
            foreach other [[$point getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] ||
                [regexp {^(core_clk_|clock_balance|clock_trim)} [$driver getName]]} {
                break
            }
            set feeder ""
            foreach other [[[$driver findITerm A] getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set feeder [$other getInst]
                }
            }
            if {$feeder eq "" || ![regexp {^(BUF|HB)} [[$feeder getMaster] getName]] ||
                [regexp {^(core_clk_|clock_balance|clock_trim)} [$feeder getName]]} {
                break
            }
            set point [$driver findITerm A]
            set top_net [$point getNet]
        }
        if {$top_net eq "" || $top_net eq [$input getNet] || [$top_net isDoNotTouch]} {
            continue
        }
        set leaf [$input getInst]
        puts [format "  %s (%.1f ps at %s) fed from %s in place of %s" [$leaf getName] $rise_late \
            [[$term getInst] getName] [$top_net getName] [[$input getNet] getName]]
        $input disconnect
        $input connect $top_net
        dict set moved [$leaf getName] 1
    }
    puts [format "%d late leaf buffers fed higher up their branch (registers after %.1f ps)" [dict size $moved] $limit]
    return [dict size $moved]
}

# threshold_swap_pass: one setup repair by threshold swaps alone. The
# resizer takes a cell's flavours from the unbarred cells of the same area
# and function at the other thresholds, the closest name first. Every
# flavour of a barred cell is barred too, so a hold delay cell would take
# another cell's layout, with its pins elsewhere (HB4xp67_R becomes
# BUFx4_SL). Instances of barred cells are kept out of the pass for that
# reason. Returns the number kept.
proc threshold_swap_pass {} {
    set kept {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            continue
        }
        set master [[$inst getMaster] getName]
        foreach pattern $::dont_use {
            if {[string match $pattern $master]} {
                lappend kept $inst
                break
            }
        }
    }
    puts "[llength $kept] instances of barred cells kept from threshold swaps"

    foreach inst $kept {
        $inst setDoNotTouch 1
    }
    repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence vt_swap \
        -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering \
        -skip_buffer_removal -skip_last_gasp
    foreach inst $kept {
        $inst setDoNotTouch 0
    }
    return [llength $kept]
}

# hold_repair_with_delay_cells ARGS: repair_timing -hold ARGS with the
# library's RVT hold delay cells (HB1xp67 to HB4xp67) freed, and barred
# again afterwards, so that no other repair uses them. Hold repair takes
# the buffer with the most hold delay for its area among the least leaky
# threshold's buffers: BUFx2_ASAP7_75t_R with the flow's exclusions,
# HB4xp67_ASAP7_75t_R with the delay cells freed. The chosen cell is
# printed, and the stage stops if it is not a delay cell.
proc hold_repair_with_delay_cells {arguments} {
    set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
    if {[llength $delay_cells] == 0} {
        error "no RVT hold delay cells in the libraries"
    }
    unset_dont_use $delay_cells
    sta::redirect_string_begin
    report_buffers
    set report [sta::redirect_string_end]
    if {![regexp {(\S+) is the buffer chosen for hold fixing} $report -> chosen]} {
        error "report_buffers names no hold buffer"
    }
    puts "hold repair buffer: $chosen"
    if {![string match HB*xp67_ASAP7_75t_R $chosen]} {
        error "hold repair would use $chosen, not a hold delay cell"
    }
    repair_timing -hold {*}$arguments
    set_dont_use $delay_cells
}
