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

# legalize_and_release CELLS_BEFORE PINS_BEFORE NETS_FILE CONGESTION_FILE:
# legalizes new and resized cells with every unchanged cell held, closes
# the incremental global route, takes up the wires of every net whose pins
# changed or moved, and lists those nets in NETS_FILE.
proc legalize_and_release {cells_before pins_before nets_file congestion_file} {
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

    global_route -end_incremental -congestion_report_file $congestion_file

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
