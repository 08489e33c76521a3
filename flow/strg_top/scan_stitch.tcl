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

set block [ord::get_db_block]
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

foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$block findNet $name]
    if {[string match scan_out* $name] && $net ne "NULL" && $net ne [$port getNet]} {
        error "net $name is not the net of its port"
    }
}

save_stage
