# ============================================================================
# eco.tcl  Repair of the routed top on its extraction
# ============================================================================
# Clock nets stay as routed, so that hold is repaired against extracted
# clocks and only the new buffers' nets are estimated. The constraints are
# read after the SPEF, because the port budgets take the mean clock
# arrival when they are read, and sign-off takes it on routed clocks.

source $::env(STRG_ROOT)/flow/common/open_post.tcl
open_stage
set ::clock_tree_built 1

set block [ord::get_db_block]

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

proc cell_state {inst} {
    regsub {_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
    set box [$inst getBBox]
    return [list $footprint [$box xMin] [$box yMin] [$inst getOrient]]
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

# ----------------------------------------------------------------------------
# 1. Routed database
# ----------------------------------------------------------------------------
# New nets keep a placement estimate, every other net its extraction.
set pins_before [net_pins]
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef
read_constraints
report_fix "routed database"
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
# 2. Repair
# ----------------------------------------------------------------------------
repair_design {*}$repair_margins
report_fix "after electrical repair"

# Repair judges a net by its estimate, and left one routed wire from a
# BUFx16f 113 um long with 324 ps of slew at its far sink. A pin still
# over 300 ps on its routed wire gets a BUFx12f half way from the driver.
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

    # A driver's own pin can be over its limit too, such as a lane's scan
    # output on a long net. Run 41 treated such a pin as a sink: the lane
    # output moved to the repeater's output net, which then had two drivers,
    # and the repeater's input net none, which broke five scan chains. Here
    # the driver keeps a short net into the repeater, which takes every
    # sink, half way to the farthest of them.
    if {[$term isOutputSignal]} {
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
            continue
        }
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        set far_box [$far getBBox]
        set x [expr {([$driver_box xMin] + [$far_box xMin]) / 2}]
        set y [expr {([$driver_box yMin] + [$far_box yMin]) / 2}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] slew_repeater_$repeaters]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set in [odb::dbNet_create $block slew_repeater_${repeaters}_in]
        $term disconnect
        $term connect $in
        [$buffer findITerm A] connect $in
        [$buffer findITerm Y] connect $net
        if {$kept} {
            $net setDoNotTouch 1
            $in setDoNotTouch 1
        }
        puts "  $pin_name at $slew ps drives its net through a repeater half way to [[$far getInst] getName]"
        incr repeaters
        continue
    }

    # The nets from the port buffers to the lane pins are kept from repair,
    # and run up to 250 um round a lane. The lane pins carry the 320 ps
    # limit, so such a net gets its repeater too and is kept again.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set driver_box [$driver getBBox]
    set sink_box [$term getBBox]
    set x [expr {([$driver_box xMin] + [$sink_box xMin]) / 2}]
    set y [expr {([$driver_box yMin] + [$sink_box yMin]) / 2}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] slew_repeater_$repeaters]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block slew_repeater_${repeaters}_net]
    $term disconnect
    $term connect $out
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    if {$kept} {
        $net setDoNotTouch 1
        $out setDoNotTouch 1
    }
    puts "  $pin_name at $slew ps, repeater half way from [[$driver getInst] getName]"
    incr repeaters
}
puts "$repeaters slew repeaters inserted"
global_connect

# Every repeater's nets have one driver each.
foreach inst [$block getInsts] {
    if {![string match slew_repeater_* [$inst getName]]} {
        continue
    }
    foreach pin {A Y} {
        set net [[$inst findITerm $pin] getNet]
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
        if {$drivers != 1} {
            error "[$inst getName]/$pin is on [$net getName], which has $drivers drivers"
        }
    }
}

# Setup repair reads the repeaters' nets from the global router, which
# stopped with GRT-0703 while their routes still ended at the old pins. The
# repeaters are legalized with every other cell held, since a midpoint can
# fall inside a lane, and the router takes their nets up before repair.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match slew_repeater_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef
report_fix "after slew repeaters"
# Setup repair with buffering stopped with GRT-0703 in its first pass,
# with and without the repeaters' nets routed again, so setup is repaired
# here by sizing and threshold swaps alone, which keep every net.
repair_timing -setup -setup_margin 5 -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
report_fix "after setup repair by sizing"
# After the tree over 5,000 endpoints miss hold at FF, the SRAM write
# data by up to 167 ps, which is more than a 2% buffer budget can cover.
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
report_fix "after hold repair, changed nets estimated"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

# Repair estimates every net whose driver it resizes, and on two reset
# nets of run 41 the placement estimate read 19% and 25% less wire
# capacitance than the extraction. Run 41's stage read -25.04 ps on those
# estimates (the reset path into gen_port[7] +16.49 ps, -71.2 ps before
# it), and its routed top -97.74 ps on that path. Read again, the
# extraction restores each net whose wires stay, which gives a truer
# figure for the route to come; the nets that the stage splits or adds
# keep a partial or estimated load.
read_spef -corner slow $spef
read_spef -corner fast $spef
report_fix "extraction read again for nets whose wires stay"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end

# ----------------------------------------------------------------------------
# 3. Legalization, global route and wires of the changed nets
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

global_route -end_incremental -congestion_report_file $build/logs/congestion_eco.rpt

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

set file [open $build/eco_nets.txt w]
puts $file [join [lsort [dict keys $changed_nets]] "\n"]
close $file

report_design_area
save_stage
