# ============================================================================
# eco_hold_procs.tcl  Procedures of the top's third repair stage
# ============================================================================
# Sizing on a routed database with every instance of a barred cell held,
# and the check that no such instance changed its cell.

# barred_instances: each instance whose cell the flow's exclusions
# ($::dont_use) bar, as a dictionary of instance name to cell name.
proc barred_instances {} {
    set barred [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        foreach pattern $::dont_use {
            if {[string match $pattern $master]} {
                dict set barred [$inst getName] $master
                break
            }
        }
    }
    return $barred
}

# size_with_barred_held ARGS: repair_timing -setup ARGS, by sizing alone,
# with every instance of a barred cell held (dont_touch) and released
# afterwards. The resizer's choices for a barred cell, such as
# HB4xp67_ASAP7_75t_R, are other cells' layouts (BUFx4f, BUFx4 at another
# threshold), so a barred instance would otherwise change its layout.
# Returns the number of instances held.
proc size_with_barred_held {arguments} {
    set held {}
    set barred [barred_instances]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $barred [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    puts "[llength $held] instances of barred cells held during sizing"
    repair_timing -setup {*}$arguments \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    return [llength $held]
}

# check_barred_unchanged BARRED: stops unless each instance of the
# dictionary BARRED (from barred_instances) still stands with its cell.
proc check_barred_unchanged {barred} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name master} $barred {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend changed "$name removed"
        } elseif {[[$inst getMaster] getName] ne $master} {
            lappend changed "$name $master to [[$inst getMaster] getName]"
        }
    }
    if {[llength $changed] > 0} {
        error "[llength $changed] instances of barred cells changed: [lrange $changed 0 9]"
    }
    puts "[dict size $barred] instances of barred cells unchanged"
}
