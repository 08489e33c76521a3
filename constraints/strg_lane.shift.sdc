# ============================================================================
# strg_lane.shift.sdc  Lane partition constraints, scan shift mode
# ============================================================================
# ASAP7 libraries set the units: ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name SCAN_CLK_LANE -period 10000 [get_ports lane_clk]
create_clock -name SCAN_CLK_CORE -period 10000 [get_ports core_clk]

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
# Shift mode selects the scan inputs and bypasses the reset synchronisers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# SCAN_CLK_LANE interface
# ----------------------------------------------------------------------------
set lane_side [at_mean_arrival SCAN_CLK_LANE]
set lane_inputs  [get_ports {lane_sample*}]
set lane_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set lane_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay  {*}$lane_side -max 3000 $lane_inputs
set_input_delay  {*}$lane_side -min 0    $lane_inputs

# test_mode passes each reset pin straight to its domain's flops, so the
# resets are timed as inputs. The top gives lane<i>_rst_n 3.0 ns, and its
# wire to the lane pin takes up to 22.1 ps more (run 37, SS), so the lane
# takes 3030 ps.
set_input_delay  {*}$lane_side -max 3030 [get_ports lane_rst_n]
set_input_delay  {*}$lane_side -min 0    [get_ports lane_rst_n]

# Scan ports are timed against the pin, as in the functional mode.
set_input_delay  -clock SCAN_CLK_LANE -max 3000 $lane_scan_in
set_input_delay  -clock SCAN_CLK_LANE -min 0    $lane_scan_in
set_output_delay -clock SCAN_CLK_LANE -max 3000 $lane_outputs
set_output_delay -clock SCAN_CLK_LANE -min 0    $lane_outputs

# ----------------------------------------------------------------------------
# SCAN_CLK_CORE interface
# ----------------------------------------------------------------------------
set core_side [at_mean_arrival SCAN_CLK_CORE]
set core_inputs  [get_ports {eb_pop}]
set core_outputs [get_ports {eb_valid eb_block* eb_type* eb_marker eb_gap eb_time* eb_lane_cycle* st_*}]
set_input_delay  {*}$core_side -max 3000 $core_inputs
set_input_delay  {*}$core_side -min 0    $core_inputs
set_output_delay {*}$core_side -max 3000 $core_outputs
set_output_delay {*}$core_side -min 0    $core_outputs

# core_rst_n is one buffered net from the top's pin to all eight lanes. The
# top gives it 3.0 ns, and its buffers and wire take up to 431.1 ps more to
# lane 0 (run 37, SS), so the lane takes 3450 ps.
set_input_delay  {*}$core_side -max 3450 [get_ports core_rst_n]
set_input_delay  {*}$core_side -min 0    [get_ports core_rst_n]

# Scan ports are timed against the pin.
set_input_delay  -clock SCAN_CLK_CORE -max 3000 [get_ports {scan_in[11]}]
set_input_delay  -clock SCAN_CLK_CORE -min 0    [get_ports {scan_in[11]}]
set_output_delay -clock SCAN_CLK_CORE -max 3000 [get_ports {scan_out[11]}]
set_output_delay -clock SCAN_CLK_CORE -min 0    [get_ports {scan_out[11]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs and outputs
# ----------------------------------------------------------------------------
# The cfg_* words and cfg_load come from HCLK registers at the top and are
# static while cfg_load equals cfg_load_ack, so they keep the functional
# bound and have no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_ports -filter "direction == input" cfg_*]

# The acknowledge and the reset state are synchronised by the receiver at the
# top, in the SCAN_CLK_H and SCAN_CLK_CORE domains.
set_max_delay 800 -ignore_clock_latency -to [get_ports {cfg_load_ack lane_in_reset}]

# test_mode selects each reset pin over its synchroniser's output, so in this
# mode the two synchroniser flops reach no register. Their release stays
# asynchronous as in functional mode, so they keep the recovery check and
# have no removal check.
set_false_path -hold -from [get_ports {lane_rst_n core_rst_n}] -to [get_pins {u_lane_reset.stage_q*/RESETN u_core_reset.stage_q*/RESETN}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Each clock port carries its own scan clock, and the crossings keep the
# functional bounds. One common scan clock would turn them into hold paths
# between trees of different insertion delay.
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

# The remaining paths between the scan clocks end in synchronisers or carry
# qualified data, as in functional mode.
set_max_delay 800 -ignore_clock_latency -from [get_clocks SCAN_CLK_LANE] -to [get_clocks SCAN_CLK_CORE]
set_max_delay 800 -ignore_clock_latency -from [get_clocks SCAN_CLK_CORE] -to [get_clocks SCAN_CLK_LANE]
set_false_path -hold -from [get_clocks SCAN_CLK_LANE] -to [get_clocks SCAN_CLK_CORE]
set_false_path -hold -from [get_clocks SCAN_CLK_CORE] -to [get_clocks SCAN_CLK_LANE]
