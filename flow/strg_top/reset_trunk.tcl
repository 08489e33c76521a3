# ============================================================================
# reset_trunk.tcl  Core reset trunks of repeater lines
# ============================================================================

source $::env(STRG_ROOT)/flow/common/open.tcl
open_stage
read_constraints
estimate_parasitics -placement

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]

# Both core reset nets cross the die under the 800 ps reset bound: the
# port's own net to the lanes and the core synchroniser, and the
# synchroniser's output to every core register. Repair built the second as
# a fanout tree fourteen buffers deep, which missed the bound by 97.7 ps
# once routed. Each net is built here instead like the clock trunk: a tap
# buffer at the centre of the net's pins in each region of a grid, reached
# from the driver by lines of BUFx12f repeaters one every 90 um, and kept
# from repair. Repair then buffers each tap's net within its region.
set region_columns 8
set region_rows    4
set region_width   [expr {[$die dx] / double($dbu) / $region_columns}]
set region_height  [expr {[$die dy] / double($dbu) / $region_rows}]
set trunk_segment  90.0

proc new_buffer {name master x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc pin_centre {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc region_of {x y} {
    set column [expr {min($::region_columns - 1, max(0, int($x / $::region_width)))}]
    set row    [expr {min($::region_rows - 1, max(0, int($y / $::region_height)))}]
    return ${column}_$row
}

# The driver's pin and location: the port, or the one output on the net
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list $bterm {*}[pin_centre $bterm]]
        }
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [list $term {*}[pin_centre $term]]
        }
    }
    error "net [$net getName] has no driver"
}

proc plan_reset_trunk {prefix net} {
    lassign [net_driver $net] driver driver_x driver_y
    set groups [dict create]
    foreach term [$net getITerms] {
        if {$term eq $driver || [$term isOutputSignal]} {
            continue
        }
        lassign [pin_centre $term] x y
        dict lappend groups [region_of $x $y] [list $term $x $y]
    }

    # One tap a region, at the centre of its pins
    set nodes {}
    dict for {region sinks} $groups {
        set sx 0.0
        set sy 0.0
        foreach sink $sinks {
            set sx [expr {$sx + [lindex $sink 1]}]
            set sy [expr {$sy + [lindex $sink 2]}]
        }
        set x [expr {$sx / [llength $sinks]}]
        set y [expr {$sy / [llength $sinks]}]
        set tap [new_buffer ${prefix}_tap_$region BUFx16f_ASAP7_75t_L $x $y]
        set tap_net [odb::dbNet_create $::block ${prefix}_tap_${region}_net]
        [$tap findITerm Y] connect $tap_net
        foreach sink $sinks {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $tap_net
        }
        lappend nodes [list [$tap findITerm A] $x $y [llength $sinks]]
    }

    # Lines from the driver, the farthest tap first. Each later tap branches
    # from the point that gives it the shortest way, the one furthest along
    # when several do within 5%.
    set joined [list [list $net $driver_x $driver_y 0.0]]
    set by_distance {}
    foreach node $nodes {
        lassign $node term x y
        lappend by_distance [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $node]
    }
    set index 0
    set kept [list $net]
    foreach entry [lsort -real -decreasing -index 0 $by_distance] {
        lassign [lindex $entry 1] term x y count
        set shortest 1e9
        foreach point $joined {
            lassign $point point_net point_x point_y point_path
            set shortest [expr {min($shortest, $point_path + abs($x - $point_x) + abs($y - $point_y))}]
        }
        set best ""
        foreach point $joined {
            lassign $point point_net point_x point_y point_path
            set path [expr {$point_path + abs($x - $point_x) + abs($y - $point_y)}]
            if {$path <= 1.05 * $shortest && ($best eq "" || $point_path > [lindex $best 3])} {
                set best $point
            }
        }
        lassign $best point_net origin_x origin_y point_path
        set distance [expr {abs($x - $origin_x) + abs($y - $origin_y)}]
        set stages [expr {max(0, int(ceil($distance / $::trunk_segment)) - 1)}]
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set fraction [expr {double($stage) / ($stages + 1)}]
            set bx [expr {$origin_x + ($x - $origin_x) * $fraction}]
            set by [expr {$origin_y + ($y - $origin_y) * $fraction}]
            set buffer [new_buffer ${prefix}_line_${index}_$stage BUFx12f_ASAP7_75t_L $bx $by]
            set line_net [odb::dbNet_create $::block ${prefix}_line_${index}_${stage}_net]
            [$buffer findITerm Y] connect $line_net
            [$buffer findITerm A] connect $point_net
            set point_net $line_net
            set point_path [expr {$point_path + $distance / ($stages + 1)}]
            lappend joined [list $line_net $bx $by $point_path]
            lappend kept $line_net
        }
        $term connect $point_net
        puts [format "  tap of %d pins %.0f um along the trunk by %d repeaters" \
            $count [expr {$point_path + $distance / ($stages + 1)}] $stages]
        incr index
    }
    foreach kept_net $kept {
        $kept_net setDoNotTouch 1
    }
    puts "$prefix: [llength $nodes] taps, [expr {[llength $kept] - 1}] repeaters"
}

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------
# Global placement's repair has already buffered both nets. Those buffers
# are removed first, each list checked, because remove_buffers with no
# names strips every buffer of the design.
proc tree_buffers {net} {
    set found {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        lappend found [$inst getName]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[tree_buffers [$output getNet]]
            }
        }
    }
    return $found
}

proc port_net {} {
    return [[$::block findBTerm core_rst_n] getNet]
}

proc sync_net {} {
    set found ""
    set most 0
    foreach inst [$::block getInsts] {
        if {![string match u_core_reset.* [$inst getName]]} {
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {[$term isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > $most} {
                set found $net
                set most [llength [$net getITerms]]
            }
        }
    }
    if {$found eq ""} {
        error "no core reset net behind u_core_reset"
    }
    return $found
}

foreach finder {port_net sync_net} {
    set names [tree_buffers [$finder]]
    puts "[llength $names] buffers removed from the tree of [[$finder] getName]"
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
}

plan_reset_trunk core_rst_n_trunk [port_net]
plan_reset_trunk core_reset_trunk [sync_net]

estimate_parasitics -placement
report_checks -path_delay max -from [get_ports core_rst_n] -format end -group_path_count 5
report_wns
save_stage
