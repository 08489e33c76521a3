// ============================================================================
// scan_shift_top_tb.sv  Scan shift of the top gate netlist
// ============================================================================

module scan_shift_top_tb;

  logic         scan_clk;
  logic [123:0] scan_in;
  wire  [123:0] scan_out;
  logic [7:0]   lane_clk;
  logic         core_clk;
  logic         hclk;

  scan_shift_check #(.CHAINS(124)) check (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Each clock port gets its own copy of the scan clock. Tied to one net,
  // the ports merge every clock tree into one node, which Icarus takes
  // many times longer to elaborate.
  always @(scan_clk) begin
    lane_clk = {8{scan_clk}};
    core_clk = scan_clk;
    hclk     = scan_clk;
  end

  // Shift mode
  strg_top dut (
    .lane0_clk    (lane_clk[0]),
    .lane1_clk    (lane_clk[1]),
    .lane2_clk    (lane_clk[2]),
    .lane3_clk    (lane_clk[3]),
    .lane4_clk    (lane_clk[4]),
    .lane5_clk    (lane_clk[5]),
    .lane6_clk    (lane_clk[6]),
    .lane7_clk    (lane_clk[7]),
    .lane0_rst_n  (1'b1),
    .lane1_rst_n  (1'b1),
    .lane2_rst_n  (1'b1),
    .lane3_rst_n  (1'b1),
    .lane4_rst_n  (1'b1),
    .lane5_rst_n  (1'b1),
    .lane6_rst_n  (1'b1),
    .lane7_rst_n  (1'b1),
    .lane0_sample (128'd0),
    .lane1_sample (128'd0),
    .lane2_sample (128'd0),
    .lane3_sample (128'd0),
    .lane4_sample (128'd0),
    .lane5_sample (128'd0),
    .lane6_sample (128'd0),
    .lane7_sample (128'd0),
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .trig_valid   (),
    .trig_fine    (),
    .hclk         (hclk),
    .hresetn      (1'b1),
    .hsel         (1'b0),
    .haddr        (17'd0),
    .htrans       (2'd0),
    .hwrite       (1'b0),
    .hsize        (3'd0),
    .hburst       (3'd0),
    .hprot        (4'd0),
    .hwdata       (32'd0),
    .hready       (1'b1),
    .hrdata       (),
    .hreadyout    (),
    .hresp        (),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
