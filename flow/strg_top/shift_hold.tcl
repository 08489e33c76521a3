# ============================================================================
# shift_hold.tcl  Lane reset delay for hold in scan shift mode
# ============================================================================

source $::env(STRG_ROOT)/flow/common/open_post.tcl
open_stage
set ::clock_tree_built 1

# The other stages time the functional mode only, in which the reset ports
# have no hold check. In shift mode test_mode passes each lane reset pin to
# the lane's flops, and the lane's model asks for about 190 ps of hold at SS
# from its reset pin, while the top's port buffer reaches it in 20 ps. This
# session reads the shift constraints alone and delays the eight lane reset
# pins only. General hold repair here buffered functional paths as well,
# against gated clock arrivals that differ from sign-off's in this mode.
read_sdc $root/constraints/strg_top.shift.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set delay_cell BUFx2_ASAP7_75t_R
set hold_margin 20.0
# Each BUFx2 at RVT adds about 14 ps at SS, the corner that binds here.
set step_estimate 14.0

proc pin_hold_slack {pin} {
    set worst ""
    foreach path [find_timing_paths -to [get_pins $pin] -path_delay min -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no hold path to $pin"
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------
set chains [dict create]
for {set round 0} {$round < 4} {incr round} {
    set added 0
    foreach lane {0 1 2 3 4 5 6 7} {
        set pin "gen_lane\[$lane\].u_lane/lane_rst_n"
        set slack [pin_hold_slack $pin]
        puts [format "Round %d lane %d: hold %.1f ps at %s" $round $lane $slack $pin]
        if {$slack >= $hold_margin} {
            continue
        }
        set stages [expr {int(ceil(($hold_margin - $slack) / $step_estimate))}]
        # The chain stands beside the port buffer in the rows under the
        # lanes, and its nets stay kept like the port's own.
        set term [sta::sta_to_db_pin [get_pins $pin]]
        set driver ""
        foreach other [[$term getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            error "no driver on [[$term getNet] getName]"
        }
        set box [[$driver getInst] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set master [[ord::get_db] findMaster $delay_cell]
        for {set stage 0} {$stage < $stages} {incr stage} {
            dict incr chains $lane
            set index [dict get $chains $lane]
            set buffer [odb::dbInst_create $block $master lane${lane}_rst_delay_$index]
            $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $buffer setPlacementStatus PLACED
            set out [odb::dbNet_create $block lane${lane}_rst_delay_net_$index]
            set in [$term getNet]
            $in setDoNotTouch 0
            $term disconnect
            $term connect $out
            [$buffer findITerm Y] connect $out
            [$buffer findITerm A] connect $in
            $in setDoNotTouch 1
            $out setDoNotTouch 1
            incr added
        }
    }
    if {$added == 0} {
        break
    }
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    estimate_parasitics -placement
}

dict for {lane count} $chains {
    puts "Lane $lane reset: $count delay buffers"
}
foreach lane {0 1 2 3 4 5 6 7} {
    set slack [pin_hold_slack "gen_lane\[$lane\].u_lane/lane_rst_n"]
    if {$slack < 0} {
        error [format "lane %d reset hold still %.1f ps in shift mode" $lane $slack]
    }
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Shift mode after the chains
# ----------------------------------------------------------------------------
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -format end

save_stage
