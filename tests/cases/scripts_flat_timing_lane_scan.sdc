# ============================================================================
# scripts_flat_timing_lane_scan.sdc  Bad input: lane 0 scan budget overspent
# ============================================================================

source constraints/strg_top.func.sdc

# 700 ps of input delay leaves lane 0's scan inputs too little of the cycle
# for the top wire and the lane's hold buffers. The reference repeats the
# one taken above, because a delay with a reference pin can't be moved.
set lane_side [at_mean_arrival LANE_CLK0]
set chain_in  {}
for {set chain 0} {$chain < 11} {incr chain} {
    lappend chain_in "scan_in\[$chain\]"
}
set_input_delay {*}$lane_side -max 700 [get_ports $chain_in]
