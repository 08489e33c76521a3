# ============================================================================
# scan_stitch.tcl  Lane port cells freed, then chains by location
# ============================================================================

source $::env(STRG_ROOT)/flow/common/open.tcl
open_stage

# The lane port cells were held north of their lanes through global
# placement. Detailed placement legalizes them from there.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^gen_port\\?\[[0-7]\\?\]\.u_port\.} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        incr freed
    }
}
puts "$freed lane port cells freed"

source $::env(STRG_ROOT)/flow/common/scan_chains.tcl

# ----------------------------------------------------------------------------
# Taps in long gaps
# ----------------------------------------------------------------------------
# Tapcell leaves the rows in the halo along a lane's north and south edges
# uncut but puts taps only at their ends, so cells there stood up to 187 um
# from a tap. Each well is shared by two rows, whose taps alternate 25 um
# apart. Wherever a well runs more than 40 um without a tap in either row, a
# tap is added to the row.
set block     [ord::get_db_block]
set dbu       [[[ord::get_db] getTech] getDbUnitsPerMicron]
set tap       [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_width [$tap getWidth]
set tap_x     {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap} {
        lassign [$inst getLocation] x y
        dict lappend tap_x $y $x
    }
}

proc well_marks {box rows} {
    set marks [list [$box xMin] [$box xMax]]
    foreach y $rows {
        if {[dict exists $::tap_x $y]} {
            foreach x [dict get $::tap_x $y] {
                if {$x >= [$box xMin] && $x < [$box xMax]} {
                    lappend marks $x
                }
            }
        }
    }
    return [lsort -integer $marks]
}

set gap  [expr {40 * $dbu}]
set step [expr {20 * $dbu}]
set added 0
foreach row [$block getRows] {
    set box    [$row getBBox]
    set y      [$box yMin]
    set height [expr {[$box yMax] - $y}]
    set site   [[$row getSite] getWidth]
    foreach rows [list [list $y [expr {$y + $height}]] [list $y [expr {$y - $height}]]] {
        set marks [well_marks $box $rows]
        for {set i 1} {$i < [llength $marks]} {incr i} {
            set low  [lindex $marks [expr {$i - 1}]]
            set high [lindex $marks $i]
            if {$high - $low <= $gap} {
                continue
            }
            for {set x [expr {$low + $step}]} {$x < $high - $step + $site} {set x [expr {$x + $step}]} {
                set x_site [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
                if {$x_site + $tap_width > [$box xMax]} {
                    continue
                }
                set inst [odb::dbInst_create $block $tap "TAP_GAP_$added"]
                $inst setOrient [$row getOrient]
                $inst setLocation $x_site $y
                $inst setPlacementStatus FIRM
                dict lappend tap_x $y $x_site
                incr added
            }
        }
    }
}
puts "$added taps added in long row gaps"

# Global placement kept the channels between lanes clear. Their blockages are
# soft from here on, because the taps and endcaps at the lane edges stand in
# the channels and the legalizer reads a hard blockage as no row (DPL-0004).
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "strg_lane"} {
        set lane_box [$inst getBBox]
    }
}
set softened 0
foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] == [$lane_box yMin] && [$box yMax] == [$lane_box yMax]} {
        $blockage setSoft
        incr softened
    }
}
puts "$softened placement blockages made soft"
if {$softened != 7} {
    error "$softened channel blockages found, 7 expected"
}

# ----------------------------------------------------------------------------
# Leftover scan output nets
# ----------------------------------------------------------------------------
# Global placement buffers some scan outputs of the swap's first chains. Once
# a port moves to its new last flop, those buffers drive nothing, and their
# net keeps the port's name, which a written netlist would turn into a second
# driver of the port. The dead buffers are removed and the net renamed.
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            return 0
        }
    }
    set removed 0
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $inst
        incr removed
        foreach input $inputs {
            incr removed [remove_dead_drivers $input]
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
    return $removed
}

set dead 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![regexp {^scan_out\[([0-9]+)\]$} $name -> chain]} {
        continue
    }
    set kept [$block findNet $name]
    if {$kept eq "NULL" || $kept eq [$port getNet]} {
        continue
    }
    incr dead [remove_dead_drivers $kept]
    set kept [$block findNet $name]
    if {$kept eq "NULL"} {
        continue
    }
    set suffix 0
    while {[$block findNet "scan_out_unstitched_${chain}_$suffix"] ne "NULL"} {
        incr suffix
    }
    if {![$kept rename "scan_out_unstitched_${chain}_$suffix"]} {
        error "net $name left behind by the stitch could not be renamed"
    }
}
puts "$dead dead scan output buffers removed"

# ----------------------------------------------------------------------------
# Port nets of the lanes
# ----------------------------------------------------------------------------
# Global placement buffers the long scan nets between a south-edge port in a
# channel and a lane's north edge, and legalization scatters those buffers:
# run 28 lost 150 ps on such chains. Each port whose net reaches only lane
# and SRAM pins through buffers is joined to those pins directly and kept
# from repair. The tree stage then gives each port one buffer of its own.
# Walks from a port's net through buffers only. Returns the macro pins
# reached and the buffers passed, or an empty list if any other cell hangs
# on the tree.
proc buffer_tree {net} {
    set pins {}
    set buffers {}
    set nets [list $net]
    set seen [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach term [$current getITerms] {
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                lappend pins $term
                continue
            }
            if {![regexp {^BUF} [$master getName]]} {
                return {}
            }
            if {[lsearch -exact $buffers $inst] >= 0} {
                continue
            }
            lappend buffers $inst
            foreach other [$inst getITerms] {
                set other_net [$other getNet]
                if {$other_net eq "NULL" || [$other_net isSpecial] || [lsearch -exact $seen $other_net] >= 0} {
                    continue
                }
                if {[llength [$other_net getBTerms]] > 0} {
                    return {}
                }
                lappend seen $other_net
                lappend nets $other_net
            }
        }
    }
    if {[llength $pins] == 0} {
        return {}
    }
    return [list $pins $buffers [lrange $seen 1 end]]
}

set joined 0
set direct 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] == 0} {
        continue
    }
    set tree [buffer_tree $net]
    if {[llength $tree] == 0} {
        continue
    }
    lassign $tree pins buffers inner
    foreach inst $buffers {
        odb::dbInst_destroy $inst
    }
    foreach term $pins {
        if {[$term getNet] ne $net} {
            $term disconnect
            $term connect $net
        }
    }
    foreach other $inner {
        if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
            odb::dbNet_destroy $other
        } else {
            error "net [$other getName] still has pins after its buffers were removed"
        }
    }
    incr joined [llength $buffers]
    $net setDoNotTouch 1
    incr direct
}
puts "$direct port nets to macro pins kept direct, $joined buffers removed from them"

foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$block findNet $name]
    if {[string match scan_out* $name] && $net ne "NULL" && $net ne [$port getNet]} {
        error "net $name is not the net of its port"
    }
}

save_stage
