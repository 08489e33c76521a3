# ============================================================================
# strg_lane.func.sdc  Lane partition constraints, functional mode
# ============================================================================
# ASAP7 libraries set the units: ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name LANE_CLK -period 1000 [get_ports lane_clk]
create_clock -name CORE_CLK -period 1000 [get_ports core_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds scan shift and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# LANE_CLK interface
# ----------------------------------------------------------------------------
# Samples are timed against the pin, so the lane tree's insertion delay is
# spent inside the 450 to 1050 ps window.
set_input_delay -clock LANE_CLK -max 450 [get_ports lane_sample*]
set_input_delay -clock LANE_CLK -min 50  [get_ports lane_sample*]

set lane_side [at_mean_arrival LANE_CLK]
set lane_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set lane_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
# Scan ports are timed against the pin, like the samples. Against the mean
# arrival they left 230 ps of hold to be fixed at the top on every lane's
# scan inputs, which the lane now fixes once for all eight copies.
set_input_delay  -clock LANE_CLK -max 300 $lane_scan_in
set_input_delay  -clock LANE_CLK -min 0   $lane_scan_in
set_output_delay -clock LANE_CLK -max 300 $lane_scan_out
set_output_delay -clock LANE_CLK -min 0   $lane_scan_out

# ----------------------------------------------------------------------------
# CORE_CLK interface
# ----------------------------------------------------------------------------
set core_side [at_mean_arrival CORE_CLK]
set core_outputs [get_ports {eb_valid eb_block* eb_type* eb_marker eb_gap eb_time* eb_lane_cycle* st_*}]
set_input_delay  {*}$core_side -max 500 [get_ports eb_pop]
set_input_delay  {*}$core_side -min 20  [get_ports eb_pop]
set_output_delay {*}$core_side -max 300 $core_outputs
set_output_delay {*}$core_side -min -30 $core_outputs

set_input_delay  -clock CORE_CLK -max 300 [get_ports {scan_in[11]}]
set_input_delay  -clock CORE_CLK -min 0   [get_ports {scan_in[11]}]
set_output_delay -clock CORE_CLK -max 300 [get_ports {scan_out[11]}]
set_output_delay -clock CORE_CLK -min 0   [get_ports {scan_out[11]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs and outputs
# ----------------------------------------------------------------------------
# Resets are asserted asynchronously and released through synchronisers,
# and the cfg_* words are static while cfg_load equals cfg_load_ack. Each is
# bounded by the crossing limit and has no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_ports {lane_rst_n core_rst_n}]
set_max_delay 800 -ignore_clock_latency -from [get_ports -filter "direction == input" cfg_*]

# The acknowledge and the reset state are synchronised by the receiver at the
# top, in the HCLK and CORE_CLK domains.
set_max_delay 800 -ignore_clock_latency -to [get_ports {cfg_load_ack lane_in_reset}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The Gray pointer buses get the spread limit as their bound, so that no bit
# can trail another by more than 200 ps wherever the placer puts them.
set write_gray [get_pins -hierarchical *wr_gray_q*/CLK]
set read_gray  [get_pins -hierarchical *rd_gray_q*/CLK]
set write_sync [get_pins -hierarchical *u_sync_wr_gray*meta_q*/D]
set read_sync  [get_pins -hierarchical *u_sync_rd_gray*meta_q*/D]
set_max_delay 200 -ignore_clock_latency -from $write_gray -to $write_sync
set_max_delay 200 -ignore_clock_latency -from $read_gray  -to $read_sync

# The handshake phases get the same bound, so that a stop reaches its
# synchroniser within the spread limit of the last pointer change.
set write_phase      [get_pins -hierarchical *wr_phase_q*/CLK]
set read_phase       [get_pins -hierarchical *rd_phase_q*/CLK]
set write_phase_sync [get_pins -hierarchical *u_sync_wr_phase*meta_q*/D]
set read_phase_sync  [get_pins -hierarchical *u_sync_rd_phase*meta_q*/D]
set_max_delay 200 -ignore_clock_latency -from $write_phase -to $write_phase_sync
set_max_delay 200 -ignore_clock_latency -from $read_phase  -to $read_phase_sync

# Every other path between the lane and core clocks ends in a synchroniser
# or carries data that a synchronised pointer qualifies, so it is bounded
# by the crossing limit and needs no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_clocks LANE_CLK] -to [get_clocks CORE_CLK]
set_max_delay 800 -ignore_clock_latency -from [get_clocks CORE_CLK] -to [get_clocks LANE_CLK]
set_false_path -hold -from [get_clocks LANE_CLK] -to [get_clocks CORE_CLK]
set_false_path -hold -from [get_clocks CORE_CLK] -to [get_clocks LANE_CLK]
