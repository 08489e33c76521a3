# ============================================================================
# layout_cells.tcl  Cell boxes by unit and clock nets of one level
# ============================================================================

read_db $::env(STRG_DB)
set block [ord::get_db_block]
set top_name [$block getName]
set clock_ports $::env(STRG_CLOCKS)
set out_dir $::env(STRG_OUT)
file mkdir $out_dir

proc is_sequential {inst} {
    regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

proc is_physical {inst} {
    expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}}
}

# Clock nets
# Each clock is followed from its port through buffers, inverters and clock
# gates (CLK to GCLK) to register clock pins and macro pins.
set clock_net_owner [dict create]
set clock_cells [dict create]
set clock_summary {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        puts stderr "Error: no clock port $port in $top_name"
        exit 1
    }
    set queue [list [$bterm getNet]]
    set nets 0
    set routed 0
    set pins 0
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $clock_net_owner $net]} {
            continue
        }
        dict set clock_net_owner $net $port
        incr nets
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] getType] eq "BLOCK"} {
                incr pins
                continue
            }
            if {[is_sequential $inst]} {
                if {[string match ICG* [[$inst getMaster] getName]] && $pin eq "CLK"} {
                    set next [[$inst findITerm GCLK] getNet]
                    if {$next ne "NULL"} {
                        lappend queue $next
                    }
                } else {
                    incr pins
                }
                continue
            }
            dict set clock_cells $inst 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    lappend clock_summary [list $port $nets $routed $pins]
}

set clock_file [open $out_dir/clock_nets.txt w]
dict for {net port} $clock_net_owner {
    puts $clock_file "$port [$net getName]"
}
close $clock_file

set clock_file [open $out_dir/clocks.csv w]
puts $clock_file "port,nets,routed,pins"
foreach clock $clock_summary {
    puts $clock_file [join $clock ,]
}
close $clock_file

# Units from instance names
# Synthesis keeps the hierarchical name of every register (u_cdr.*,
# gen_port[3].u_port.*), while its gates and the flow's buffers carry plain
# names. Registers named at the level's own scope form the unit "own".
set unit [dict create]
set open_cells {}
foreach inst [$block getInsts] {
    if {[is_physical $inst]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        dict set unit $inst [[$inst getMaster] getName]
    } elseif {[dict exists $clock_cells $inst]} {
        dict set unit $inst "clock tree"
    } elseif {[string first . $name] > 0} {
        regsub {\[[0-9]+\]$} [lindex [split $name .] 0] {} group
        dict set unit $inst $group
    } elseif {[is_sequential $inst]} {
        dict set unit $inst own
    } else {
        lappend open_cells $inst
    }
}
set named [dict size $unit]

# Gates by their fan-out
# A gate joins the unit of the nearest register its output feeds through data
# pins, searched backwards level by level. Scan, enable and reset pins of the
# registers are not followed, so their buffer trees stay open for the next
# pass.
set driver_of [dict create]
proc driver {net} {
    global driver_of
    if {![dict exists $driver_of $net]} {
        set found NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set found [$iterm getInst]
                break
            }
        }
        dict set driver_of $net $found
    }
    dict get $driver_of $net
}

set front [dict keys $unit]
while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            continue
        }
        set group [dict get $unit $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_sequential $inst] && [[$iterm getMTerm] getName] ni {D ENA}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $clock_net_owner $net]} {
                continue
            }
            set source [driver $net]
            if {$source eq "NULL" || [dict exists $unit $source] || [is_sequential $source]} {
                continue
            }
            if {[[$source getMaster] getType] eq "BLOCK"} {
                continue
            }
            dict set unit $source $group
            lappend next $source
        }
    }
    set front $next
}
set by_fanout [expr {[dict size $unit] - $named}]

# Gates by their fan-in
# What is left feeds no register's data pin of a unit: output buffers, and
# the scan enable, scan chain and reset trees. A gate takes the unit of the
# driver of its first input that has one, repeated until nothing changes, so
# the trees stay with the registers they start from.
set changed 1
while {$changed} {
    set changed 0
    foreach inst $open_cells {
        if {[dict exists $unit $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set source [driver [$iterm getNet]]
            if {$source ne "NULL" && [dict exists $unit $source]
                && [[$source getMaster] getType] ne "BLOCK"} {
                dict set unit $inst [dict get $unit $source]
                set changed 1
                break
            }
        }
    }
}
set by_fanin [expr {[dict size $unit] - $named - $by_fanout}]

# Remaining gates hang from ports or macro outputs alone
set trees 0
foreach inst $open_cells {
    if {![dict exists $unit $inst]} {
        dict set unit $inst "port and scan trees"
        incr trees
    }
}

# Cell boxes in microns
set cells [open $out_dir/cells.csv w]
puts $cells "unit,x0,y0,x1,y1"
dict for {inst group} $unit {
    set box [$inst getBBox]
    puts $cells [format "%s,%.3f,%.3f,%.3f,%.3f" $group \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $cells

# Die and rows
set outline [open $out_dir/outline.csv w]
puts $outline "shape,x0,y0,x1,y1"
set die [$block getDieArea]
puts $outline [format "die,%.3f,%.3f,%.3f,%.3f" \
    [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $outline [format "row,%.3f,%.3f,%.3f,%.3f" \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $outline

puts "Cells of $top_name"
puts [format "  %-22s %7d" "named" $named]
puts [format "  %-22s %7d" "by fan-out" $by_fanout]
puts [format "  %-22s %7d" "by fan-in" $by_fanin]
puts [format "  %-22s %7d" "port and scan trees" $trees]
puts "Clock nets of $top_name"
foreach clock $clock_summary {
    puts [format "  %-12s %6d nets %6d routed %7d clock pins" {*}$clock]
}
exit
