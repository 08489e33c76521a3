# ============================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan plan
# ============================================================================

set level $::env(STRG_LEVEL)
read_db $::env(STRG_DB)

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$tech getDbUnitsPerMicron]
set faults {}
set die    [$block getDieArea]
set core   [$block getCoreArea]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc fault {message} {
    lappend ::faults $message
    puts "FAIL  $message"
}

proc pass {message} {
    puts "ok    $message"
}

# ----------------------------------------------------------------------------
# Bounds
# ----------------------------------------------------------------------------
# Each bound can be tightened from the environment, which is how the script
# is shown to fail.
proc bound {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

if {$level eq "strg_lane"} {
    set start_target  0.50
    set placed_max    [bound STRG_UTIL_MAX 0.70]
    set signal_layer  M6
} else {
    set start_target  0.52
    set placed_max    [bound STRG_UTIL_MAX 0.70]
    set signal_layer  M7
}
set start_tolerance [bound STRG_UTIL_TOLERANCE 0.03]
set max_chain       [bound STRG_CHAIN_MAX 600]

# ----------------------------------------------------------------------------
# Outline and notch
# ----------------------------------------------------------------------------
# The top's notch is the northeast corner that the timebase macro fills.
# Every shape there must be a blockage.
set notch {}
if {$level eq "strg_top"} {
    set notch_file [file join [file dirname $::env(STRG_DB)] notch.txt]
    set handle [open $notch_file]
    set notch [string trim [read $handle]]
    close $handle
}

proc in_notch {box} {
    if {![llength $::notch]} {
        return 0
    }
    lassign $::notch x1 y1 x2 y2
    return [expr {[um [$box xMax]] > $x1 && [um [$box xMin]] < $x2 &&
                  [um [$box yMax]] > $y1 && [um [$box yMin]] < $y2}]
}

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {[llength $notch]} {
    lassign $notch x1 y1 x2 y2
    set overlap_x [expr {max(0.0, min($x2, [um [$core xMax]]) - max($x1, [um [$core xMin]]))}]
    set overlap_y [expr {max(0.0, min($y2, [um [$core yMax]]) - max($y1, [um [$core yMin]]))}]
    set core_area [expr {$core_area - $overlap_x * $overlap_y}]
}

# ----------------------------------------------------------------------------
# Utilization and keep-outs
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set macros     {}
set outside    0
set in_notch_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        # Global placement lets a cell overhang the core edge by a few nm
        # until legalization, so a cell counts as outside by its centre.
        # Detailed placement checks legality on its own.
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
            incr outside
        }
    }
    if {[in_notch $box]} {
        incr in_notch_count
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$utilization > $placed_max} {
    fault [format "utilization %.3f over %.2f" $utilization $placed_max]
} else {
    pass [format "utilization %.3f, at most %.2f" $utilization $placed_max]
}

# The starting utilization counts the synthesized cells and the macros.
# Synthesis already counts the SRAMs, which have a Liberty area, but not the
# black-box lanes.
set stat [file join [file dirname $::env(STRG_DB)] synth_stat.txt]
set handle [open $stat]
set stat_text [read $handle]
close $handle
regexp {Chip area for (?:top )?module '\\?\S+': ([0-9.]+)} $stat_text -> synth_area
set start_area $synth_area
foreach macro $macros {
    set master [$macro getMaster]
    if {![regexp "\[0-9.E+\]+\\s+[$master getName]\\s*\n" $stat_text]} {
        set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set start [expr {$start_area / $core_area}]
if {abs($start - $start_target) > $start_tolerance} {
    fault [format "starting utilization %.3f, not %.2f within %.2f" $start $start_target $start_tolerance]
} else {
    pass [format "starting utilization %.3f for a target of %.2f" $start $start_target]
}

if {$outside} {
    fault "$outside cells outside the core"
} else {
    pass "every cell inside the core"
}
if {[llength $notch]} {
    if {$in_notch_count} {
        fault "$in_notch_count instances in the notch"
    } else {
        pass "no instance in the notch"
    }
}

# Cells keep out of each macro's halo.
set halo_faults 0
foreach macro $macros {
    set halo [$macro getHalo]
    if {$halo eq "NULL"} {
        continue
    }
    set box [$macro getBBox]
    set x1 [expr {[$box xMin] - [$halo xMin]}]
    set y1 [expr {[$box yMin] - [$halo yMin]}]
    set x2 [expr {[$box xMax] + [$halo xMax]}]
    set y2 [expr {[$box yMax] + [$halo yMax]}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
            incr halo_faults
        }
    }
}
if {$halo_faults} {
    fault "$halo_faults cells inside macro halos"
} elseif {[llength $macros]} {
    pass "macro halos clear"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc pin_box {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return $box
        }
    }
    return ""
}

proc pin_side {box} {
    global die notch
    set x1 [um [$box xMin]]
    set y1 [um [$box yMin]]
    set x2 [um [$box xMax]]
    set y2 [um [$box yMax]]
    if {$y1 <= [um [$die yMin]]} { return south }
    if {$y2 >= [um [$die yMax]]} { return north }
    if {$x1 <= [um [$die xMin]]} { return west }
    if {$x2 >= [um [$die xMax]]} { return east }
    if {[llength $notch]} {
        lassign $notch notch_x1 notch_y1
        if {abs($x2 - $notch_x1) < 0.5 && $y1 >= $notch_y1 - 0.5} { return notch }
        if {abs($y2 - $notch_y1) < 0.5 && $x1 >= $notch_x1 - 0.5} { return notch }
    }
    return inside
}

proc expected_side {name} {
    global level
    if {$level eq "strg_lane"} {
        if {[regexp {^(lane_clk|lane_rst_n|lane_sample)} $name]} { return south }
        return north
    }
    if {[regexp {^lane[0-7]_} $name]} { return south }
    if {[regexp {^(core_clk|core_rst_n|trig_)} $name]} { return notch }
    if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain] && $chain < 96} {
        return south
    }
    return west
}

set misplaced 0
set lane_span {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [pin_box $bterm]
    if {$box eq ""} {
        fault "pin $name is not placed"
        incr misplaced
        continue
    }
    set side [pin_side $box]
    set want [expected_side $name]
    if {$side ne $want} {
        fault "pin $name on the $side side, not $want"
        incr misplaced
    }
    if {[regexp {^lane([0-7])_} $name -> lane]} {
        set x [um [$box xMin]]
        if {![dict exists $lane_span $lane]} {
            dict set lane_span $lane [list $x $x]
        }
        lassign [dict get $lane_span $lane] low high
        dict set lane_span $lane [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    }
}
if {!$misplaced} {
    pass "every pin on its side"
}

# Lane groups run west to east in lane order.
for {set lane 1} {$lane < 8} {incr lane} {
    if {[dict exists $lane_span $lane] && [dict exists $lane_span [expr {$lane - 1}]]} {
        set west_high [lindex [dict get $lane_span [expr {$lane - 1}]] 1]
        set east_low  [lindex [dict get $lane_span $lane] 0]
        if {$east_low <= $west_high} {
            fault "lane $lane pins are not east of lane [expr {$lane - 1}]"
        }
    }
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------
# SRAM pins are on the west edge in R0, facing the channel and the logic
# west of each SRAM. Lanes keep their samples south.
foreach macro $macros {
    set name   [$macro getName]
    set master [[$macro getMaster] getName]
    set orient [$macro getOrient]
    set allowed [expr {$master eq "strg_lane" ? {R0 MY} : {R0 MX}}]
    if {$orient ni $allowed} {
        fault "macro $name ($master) in $orient, not one of $allowed"
    } else {
        pass "macro $name ($master) in $orient"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set input ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                foreach other [[$term getInst] getITerms] {
                    if {[$other isInputSignal] && [[$other getMTerm] getName] in {A CLK}} {
                        set input [$other getNet]
                    }
                }
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            return ""
        }
        set net $input
    }
    return ""
}

# The scan inputs reached from a net through buffers and inverters.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach current $nets {
            foreach term [$current getITerms] {
                set inst [$term getInst]
                set pin [[$term getMTerm] getName]
                if {$pin eq "SI"} {
                    lappend found $inst
                } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    set output [$inst findITerm Y]
                    if {[$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

proc reaches_port {net port} {
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach current $nets {
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq $port} {
                    return 1
                }
            }
            foreach term [$current getITerms] {
                set inst [$term getInst]
                if {[[$term getMTerm] getName] eq "A" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    set output [$inst findITerm Y]
                    if {[$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}

if {$level eq "strg_lane"} {
    set chain_ports {0 1 2 3 4 5 6 7 8 9 10 11}
} else {
    set chain_ports {96 97 98 99 100 101 102 103 104 105 106 107 108 109 110 111
                     112 113 114 115 116 117 118 119 120 121 122 123}
}

set chained 0
set chain_count 0
foreach chain $chain_ports {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        fault "chain $chain has no scan input"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set domains {}
    set ended 0
    while {$length <= 2 * $max_chain} {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} {
            set ended [reaches_port $net "scan_out\[$chain\]"]
            break
        }
        if {[llength $loads] > 1} {
            fault "chain $chain forks after $length flops"
            break
        }
        set flop [lindex $loads 0]
        incr length
        set domain [clock_port [[$flop findITerm CLK] getNet]]
        if {$domain ni $domains} {
            lappend domains $domain
        }
        set net [[$flop findITerm QN] getNet]
    }
    incr chained $length
    incr chain_count
    set summary "chain $chain: $length flops on [join $domains {, }]"
    if {!$ended} {
        fault "$summary, does not reach scan_out\[$chain\]"
    } elseif {$length > $max_chain} {
        fault "$summary, over $max_chain"
    } elseif {[llength $domains] != 1 || [lindex $domains 0] eq ""} {
        fault "$summary, not one clock domain"
    } else {
        pass $summary
    }
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$chained != $scan_flops} {
    fault "$chained of $scan_flops scan flops on chains"
} else {
    pass "$chain_count chains hold all $scan_flops scan flops"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
if {$max_layer eq "NULL" || [$max_layer getName] ne $signal_layer} {
    set name [expr {$max_layer eq "NULL" ? "none" : [$max_layer getName]}]
    fault "signal routing stops at $name, not $signal_layer"
} else {
    pass "signal routing up to $signal_layer"
}
set limit [[$tech findLayer $signal_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                incr high_pins
            }
        }
    }
}
if {$high_pins} {
    fault "$high_pins signal pin shapes above $signal_layer"
} else {
    pass "no signal pin above $signal_layer"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $faults]} {
    puts "FLOORPLAN CHECK FAIL: [llength $faults] faults"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
