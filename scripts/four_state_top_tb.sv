// ============================================================================
// four_state_top_tb.sv  Top control outputs after reset, four-state
// ============================================================================

module four_state_top_tb;

  // Times in ps. Every lane clock has its own phase to the core clock.
  localparam int LANE_HALF  = 500;
  localparam int CORE_HALF  = 500;
  localparam int HCLK_HALF  = 2000;
  localparam int CORE_PHASE = 310;
  localparam int RESET_LANE = 24;
  localparam int RESET_CORE = 24;
  localparam int RESET_HCLK = 2;
  localparam int RUN_AFTER  = 400;

  logic [7:0] lane_clk;
  logic [7:0] lane_rst_n;
  logic       core_clk;
  logic       core_rst_n;
  logic       hclk;
  logic       hresetn;

  wire        trig_valid;
  wire        hreadyout;
  wire        hresp;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_clock
    initial begin
      lane_clk[lane] = 1'b0;
      #(lane * 113);
      forever #LANE_HALF lane_clk[lane] = ~lane_clk[lane];
    end

    initial begin
      lane_rst_n[lane] = 1'b0;
      repeat (RESET_LANE) @(posedge lane_clk[lane]);
      #1 lane_rst_n[lane] = 1'b1;
    end
  end

  initial begin
    core_clk = 1'b0;
    #CORE_PHASE;
    forever #CORE_HALF core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    #170;
    forever #HCLK_HALF hclk = ~hclk;
  end

  // Resets at their minimum length. hresetn is released just after an HCLK
  // edge, as the AHB system does.
  initial begin
    core_rst_n = 1'b0;
    repeat (RESET_CORE) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
  end

  initial begin
    hresetn = 1'b0;
    repeat (RESET_HCLK) @(posedge hclk);
    #1 hresetn = 1'b1;
  end

  // Inputs at their reset-time values, with the bus idle
  strg_top dut (
    .lane0_clk    (lane_clk[0]),
    .lane1_clk    (lane_clk[1]),
    .lane2_clk    (lane_clk[2]),
    .lane3_clk    (lane_clk[3]),
    .lane4_clk    (lane_clk[4]),
    .lane5_clk    (lane_clk[5]),
    .lane6_clk    (lane_clk[6]),
    .lane7_clk    (lane_clk[7]),
    .lane0_rst_n  (lane_rst_n[0]),
    .lane1_rst_n  (lane_rst_n[1]),
    .lane2_rst_n  (lane_rst_n[2]),
    .lane3_rst_n  (lane_rst_n[3]),
    .lane4_rst_n  (lane_rst_n[4]),
    .lane5_rst_n  (lane_rst_n[5]),
    .lane6_rst_n  (lane_rst_n[6]),
    .lane7_rst_n  (lane_rst_n[7]),
    .lane0_sample (128'd0),
    .lane1_sample (128'd0),
    .lane2_sample (128'd0),
    .lane3_sample (128'd0),
    .lane4_sample (128'd0),
    .lane5_sample (128'd0),
    .lane6_sample (128'd0),
    .lane7_sample (128'd0),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .trig_valid   (trig_valid),
    .trig_fine    (),
    .hclk         (hclk),
    .hresetn      (hresetn),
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
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (124'd0),
    .scan_out     ()
  );

  // Control outputs, sampled in the middle of every core cycle
  int    unknown;
  int    unknown_of [3];
  string name_of    [3];

  task automatic check(input int index, input string name, input logic value);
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
    for (int index = 0; index < 3; index++) begin
      unknown_of[index] = 0;
    end
    wait (&lane_rst_n && core_rst_n && hresetn);
    repeat (RUN_AFTER) begin
      @(negedge core_clk);
      check(0, "trig_valid", trig_valid);
      check(1, "hreadyout",  hreadyout);
      check(2, "hresp",      hresp);
    end
    for (int index = 0; index < 3; index++) begin
      if (unknown_of[index] != 0) begin
        $display("FAIL  %s unknown in %0d of %0d samples", name_of[index], unknown_of[index], RUN_AFTER);
      end
    end
    if (unknown != 0) begin
      $display("FAIL  %0d unknown control output samples after reset", unknown);
    end else begin
      $display("PASS  top control outputs known for %0d core cycles after reset", RUN_AFTER);
    end
    $finish;
  end

endmodule
