// ============================================================================
// scan_shift_lane_tb.sv  Scan shift of the lane gate netlist
// ============================================================================

module scan_shift_lane_tb;

  logic        scan_clk;
  logic [11:0] scan_in;
  wire  [11:0] scan_out;
  logic        lane_clk;
  logic        core_clk;

  scan_shift_check #(.CHAINS(12)) check (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Each clock port gets its own copy of the scan clock, as at the top
  always @(scan_clk) begin
    lane_clk = scan_clk;
    core_clk = scan_clk;
  end

  // Shift mode
  strg_lane dut (
    .lane_clk          (lane_clk),
    .lane_rst_n        (1'b1),
    .lane_sample       (128'd0),
    .core_clk          (core_clk),
    .core_rst_n        (1'b1),
    .cfg_mode          (2'd0),
    .cfg_threshold     (8'd0),
    .cfg_hysteresis    (4'd0),
    .cfg_rate          (20'd0),
    .cfg_kp            (4'd0),
    .cfg_ki            (4'd0),
    .cfg_seed          (23'd0),
    .cfg_marker        (24'd0),
    .cfg_load          (1'b0),
    .cfg_load_ack      (),
    .lane_in_reset     (),
    .eb_valid          (),
    .eb_pop            (1'b0),
    .eb_block          (),
    .eb_type           (),
    .eb_marker         (),
    .eb_gap            (),
    .eb_time           (),
    .eb_lane_cycle     (),
    .st_block_lock     (),
    .st_cdr_lock       (),
    .st_lane_reset     (),
    .st_overflow_count (),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

endmodule
