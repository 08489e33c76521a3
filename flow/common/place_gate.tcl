# ============================================================================
# place_gate.tcl  Constraint, macro and supply checks after placement
# ============================================================================

source $::env(STRG_ROOT)/flow/common/open.tcl
open_stage

set block  [ord::get_db_block]
set faults {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every message of the reader counts as a fault, so that a pattern that
# matches nothing (STA-0366 and the like) stops the landing.
tee -variable sdc_log read_constraints
foreach line [split $sdc_log "\n"] {
    if {[regexp {^\[(WARNING|ERROR) STA-[0-9]+\]} $line] || [string match Error* $line]} {
        lappend faults "sdc: $line"
    }
}

# check_setup also lists endpoints that only a set_max_delay times (the
# static cfg_* inputs and the synchroniser first stages). An endpoint counts
# as unconstrained here only when no path to it is timed at all.
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
foreach line [split $setup_log "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
        continue
    }
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $line]]
    if {[llength $pins] == 1} {
        tee -quiet -variable path_log [list report_checks -to $pins -format end]
        if {[regexp {\(MET\)|\(VIOLATED\)} $path_log]} {
            continue
        }
    }
    lappend faults "check_setup: $line"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# A macro must be fixed, lie inside the core on the manufacturing grid and
# overlap no other macro.
set grid [[ord::get_db] getTech]
set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} {
        lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Cells are not yet on their rows, so the grid is checked as drawn and every
# cell's own supply pins by their connection.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend faults "grid $net: $message"
    }
}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            lappend faults "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a supply net"
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "Placement gate: [llength $macros] macros, [llength $faults] faults"
foreach fault $faults {
    puts "  $fault"
}
if {[llength $faults]} {
    exit 1
}
set marker [open $::env(STRG_OUTPUT) w]
puts $marker "placement gate passed"
close $marker
