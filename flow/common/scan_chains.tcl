# ============================================================================
# scan_chains.tcl  Chain plan, clock domains and stitching by location
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain plan
# ----------------------------------------------------------------------------
# Each clock port owns a list of scan ports. The lane has eleven LANE_CLK
# chains and one CORE_CLK chain; the top has 23 CORE_CLK and five HCLK
# chains after the 96 lane chains it passes through.
set max_length 600
if {$level eq "strg_lane"} {
    set chains_of {lane_clk {0 1 2 3 4 5 6 7 8 9 10} core_clk {11}}
} else {
    set chains_of {core_clk {96 97 98 99 100 101 102 103 104 105 106 107
                             108 109 110 111 112 113 114 115 116 117 118}
                   hclk     {119 120 121 122 123}}
}

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------
# The clock net is followed up through buffers, inverters and clock gates to
# its port.
proc clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input ""
        foreach term [$driver getITerms] {
            set pin [[$term getMTerm] getName]
            if {[$term isInputSignal] && $pin in {A CLK}} {
                set input [$term getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            return ""
        }
        set net $input
    }
}

dict for {port chains} $chains_of {
    set flops($port) {}
}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![info exists flops($port)]} {
        error "Scan flop [$inst getName] is clocked from '$port', which has no chains"
    }
    lappend flops($port) $inst
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Flops are taken in 5 um stripes from south to north, in alternate
# directions, and the ordered list is cut into equal chains. Before
# placement every flop is at the origin, so the chains follow netlist order
# until they are stitched again after placement. Falling-edge
# flops go to the head of their chain, so that no bit passes two flops in
# one shift cycle.
set stripe 5.0
proc location_key {inst} {
    global stripe
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    set row [expr {int($y / $dbu / $stripe)}]
    set along [expr {$row % 2 ? -$x : $x}]
    return [list $row $along]
}

dict for {port chains} $chains_of {
    set keyed {}
    foreach inst $flops($port) {
        lappend keyed [list {*}[location_key $inst] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }

    set count [llength $chains]
    set total [llength $ordered]
    set length [expr {($total + $count - 1) / $count}]
    # A chain plan that is too short is stitched all the same, so that the
    # netlist stays complete, and the floorplan check fails it.
    if {$length > $max_length} {
        puts "WARNING: $total flops on $port need chains of $length, over $max_length"
    }

    set first 0
    foreach chain $chains {
        set members [lrange $ordered $first [expr {$first + $length - 1}]]
        incr first $length
        set falling {}
        set rising {}
        foreach inst $members {
            if {[string match SDFL* [[$inst getMaster] getName]]} {
                lappend falling $inst
            } else {
                lappend rising $inst
            }
        }
        set members [concat $falling $rising]

        # Scan input port to the first flop, each QN to the next SI, and the
        # last QN to the scan output port in place of its tie cell.
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        if {[$scan_in getNet] eq "NULL"} {
            $scan_in connect [odb::dbNet_create $block "scan_in_net$chain"]
        }
        set previous [$scan_in getNet]
        foreach inst $members {
            set scan_pin [$inst findITerm SI]
            $scan_pin disconnect
            $scan_pin connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
                $output connect $net
            }
            set previous [$output getNet]
        }
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$scan_out getNet]
        $scan_out disconnect
        if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
            set loads 0
            foreach term [$old_net getITerms] {
                if {[$term isInputSignal]} {
                    incr loads
                }
            }
            set ties {}
            foreach term [$old_net getITerms] {
                if {[string match TIE* [[[$term getInst] getMaster] getName]]} {
                    lappend ties [$term getInst]
                }
            }
            if {$loads == 0 && [llength $ties] == [llength [$old_net getITerms]]} {
                foreach tie $ties {
                    odb::dbInst_destroy $tie
                }
                odb::dbNet_destroy $old_net
            }
        }
        $scan_out connect $previous

        # A net left behind keeps the port's name, and a netlist written
        # later would then give the port a second driver.
        set kept [$block findNet "scan_out\[$chain\]"]
        if {$kept ne "NULL" && $kept ne $previous} {
            $kept rename "scan_out_unstitched_$chain"
        }
        puts "Scan chain $chain on $port: [llength $members] flops, [llength $falling] on the falling edge"
    }
}
