# ============================================================================
# slvt_share.tcl  SLVT share of the cells at every stage
# ============================================================================

set limit [expr {[info exists ::env(STRG_SLVT_MAX)] ? $::env(STRG_SLVT_MAX) : 0.28}]
set levels [expr {[info exists ::env(STRG_LEVELS)] ? $::env(STRG_LEVELS) : {strg_lane strg_top}}]
set build  $::env(STRG_ROOT)/build
set stages {synth.v 2_1_floorplan.odb 2_2_grid.odb 2_3_scan_swap.odb 3_1_global_place.odb
            3_2_scan_stitch.odb 3_3_repair.odb 3_place.odb 4_cts.odb 5_route.odb final.odb}

# Physical cells (taps, fill, decap) carry no logic and are not counted.
set physical {^(TAPCELL|FILLER|DECAP)}

# ----------------------------------------------------------------------------
# Counting
# ----------------------------------------------------------------------------
proc count_netlist {file} {
    set total 0
    set slvt 0
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(\S+)_ASAP7_75t_(L|R|SL)\s} $line -> cell vt]} {
            if {[regexp $::physical $cell]} {
                continue
            }
            incr total
            if {$vt eq "SL"} {
                incr slvt
            }
        }
    }
    close $handle
    return [list $total $slvt]
}

proc count_database {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set total 0
    set slvt 0
    foreach inst [[[$db getChip] getBlock] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(\S+)_ASAP7_75t_(L|R|SL)$} $master -> cell vt]} {
            continue
        }
        if {[regexp $::physical $cell]} {
            continue
        }
        incr total
        if {$vt eq "SL"} {
            incr slvt
        }
    }
    odb::dbDatabase_destroy $db
    return [list $total $slvt]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set failed 0
set counted 0
puts [format "%-10s %-22s %8s %8s %7s" level stage cells slvt share]
foreach level $levels {
    foreach stage $stages {
        set file $build/$level/$stage
        if {![file exists $file]} {
            continue
        }
        if {[string match *.v $stage]} {
            lassign [count_netlist $file] total slvt
        } else {
            lassign [count_database $file] total slvt
        }
        if {$total == 0} {
            continue
        }
        incr counted
        set share [expr {double($slvt) / $total}]
        set mark [expr {$share > $limit ? "over" : ""}]
        if {$share > $limit} {
            incr failed
        }
        puts [format "%-10s %-22s %8d %8d %6.1f%% %s" $level $stage $total $slvt [expr {100 * $share}] $mark]
    }
}

if {!$counted} {
    puts "SLVT SHARE FAIL: no stage found under $build"
    exit 1
}
if {$failed} {
    puts [format "SLVT SHARE FAIL: %d stages over %.0f%%" $failed [expr {100 * $limit}]]
    exit 1
}
puts [format "SLVT SHARE PASS: every stage at most %.0f%%" [expr {100 * $limit}]]
