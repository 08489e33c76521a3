// ============================================================================
// four_state_lane_tb.sv  Lane control outputs after reset, four-state
// ============================================================================

module four_state_lane_tb;

  // Times in ps. The two clocks run at an arbitrary phase to each other.
  localparam int LANE_HALF   = 500;
  localparam int CORE_HALF   = 500;
  localparam int CORE_PHASE  = 310;
  localparam int RESET_LANE  = 24;
  localparam int RESET_CORE  = 24;
  localparam int RUN_AFTER   = 400;

  logic lane_clk;
  logic core_clk;
  logic lane_rst_n;
  logic core_rst_n;

  wire       cfg_load_ack;
  wire       lane_in_reset;
  wire       eb_valid;
  wire       eb_marker;
  wire       eb_gap;
  wire       st_block_lock;
  wire       st_cdr_lock;
  wire       st_lane_reset;
  wire [7:0] st_overflow_count;

  initial begin
    lane_clk = 1'b0;
    forever #LANE_HALF lane_clk = ~lane_clk;
  end

  initial begin
    core_clk = 1'b0;
    #CORE_PHASE;
    forever #CORE_HALF core_clk = ~core_clk;
  end

  // Inputs at their reset-time values
  strg_lane dut (
    .lane_clk          (lane_clk),
    .lane_rst_n        (lane_rst_n),
    .lane_sample       (128'd0),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .cfg_mode          (2'd0),
    .cfg_threshold     (8'd0),
    .cfg_hysteresis    (4'd0),
    .cfg_rate          (20'd0),
    .cfg_kp            (4'd0),
    .cfg_ki            (4'd0),
    .cfg_seed          (23'd0),
    .cfg_marker        (24'd0),
    .cfg_load          (1'b0),
    .cfg_load_ack      (cfg_load_ack),
    .lane_in_reset     (lane_in_reset),
    .eb_valid          (eb_valid),
    .eb_pop            (1'b0),
    .eb_block          (),
    .eb_type           (),
    .eb_marker         (eb_marker),
    .eb_gap            (eb_gap),
    .eb_time           (),
    .eb_lane_cycle     (),
    .st_block_lock     (st_block_lock),
    .st_cdr_lock       (st_cdr_lock),
    .st_lane_reset     (st_lane_reset),
    .st_overflow_count (st_overflow_count),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (12'd0),
    .scan_out          ()
  );

  // Resets at their minimum length
  initial begin
    lane_rst_n = 1'b0;
    repeat (RESET_LANE) @(posedge lane_clk);
    #1 lane_rst_n = 1'b1;
  end

  initial begin
    core_rst_n = 1'b0;
    repeat (RESET_CORE) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
  end

  // Control outputs, sampled in the middle of every core cycle
  int    unknown;
  int    unknown_of [9];
  string name_of    [9];

  task automatic check(input int index, input string name, input logic [7:0] value);
    name_of[index] = name;
    if ($isunknown(value)) begin
      if (unknown_of[index] == 0) begin
        $display("FAIL  %s first unknown (%b) at %0d ps", name, value, $time);
      end
      unknown_of[index]++;
      unknown++;
    end
  endtask

  initial begin
    unknown = 0;
    for (int index = 0; index < 9; index++) begin
      unknown_of[index] = 0;
    end
    wait (lane_rst_n && core_rst_n);
    repeat (RUN_AFTER) begin
      @(negedge core_clk);
      check(0, "cfg_load_ack",      cfg_load_ack);
      check(1, "lane_in_reset",     lane_in_reset);
      check(2, "eb_valid",          eb_valid);
      check(3, "eb_marker",         eb_marker);
      check(4, "eb_gap",            eb_gap);
      check(5, "st_block_lock",     st_block_lock);
      check(6, "st_cdr_lock",       st_cdr_lock);
      check(7, "st_lane_reset",     st_lane_reset);
      check(8, "st_overflow_count", st_overflow_count);
    end
    for (int index = 0; index < 9; index++) begin
      if (unknown_of[index] != 0) begin
        $display("FAIL  %s unknown in %0d of %0d samples", name_of[index], unknown_of[index], RUN_AFTER);
      end
    end
    if (unknown != 0) begin
      $display("FAIL  %0d unknown control output samples after reset", unknown);
    end else begin
      $display("PASS  lane control outputs known for %0d cycles after reset", RUN_AFTER);
    end
    $finish;
  end

endmodule
