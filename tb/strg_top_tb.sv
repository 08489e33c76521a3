// ============================================================================
// strg_top_tb.sv  Self-checking testbench of strg_top
// ============================================================================

`timescale 1ns/1ps

module strg_top_tb;

  import top_model_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  real   period_ns = 1.0;
  real   hclk_ns   = 4.0;
  string test_name = "workload";
  int    seed      = 1;
  int    errors    = 0;
  real   limit_ns  = 80000.0;

  localparam int EB_DEPTH     = strg_pkg::EB_DEPTH;
  localparam int DESKEW_RANGE = EB_DEPTH - 4;
  localparam int UNITS        = 1024;
  localparam int ENTRIES      = 256;

  // Lane cycle 0 starts at the second rising edge with the lane reset pin
  // high, where its synchroniser releases
  localparam int LANE_EDGE    = 1;

  // Offset bound of the timestamps: late by 0 to 1 cycle, widened by the
  // synchroniser window (0.05 cycle) and the eb_time error (8 units).
  localparam int TIME_EARLY = 51 + 8 + 4;
  localparam int TIME_LATE  = UNITS + 51 + 8 + 4;

  // Minimum reset lengths
  localparam int LANE_RESET_CYCLES = 24;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int HRESET_CYCLES     = 2;

  // Core reset release to core cycle 0, in core edges seeing core_rst_n high
  localparam int ORIGIN_EDGE_MIN = 0;
  localparam int ORIGIN_EDGE_MAX = 4;

  // Link lanes start sending once they are configured, so that every member
  // locks before the same first marker.
  localparam real LINK_START_NS = 600.0;

  localparam bit [1:0] MODE_OFF  = 2'd0;
  localparam bit [1:0] MODE_10G  = 2'd1;
  localparam bit [1:0] MODE_40G  = 2'd2;
  localparam bit [1:0] MODE_PCIE = 2'd3;

  localparam bit [19:0] RATE_10G  = 20'hA5000;
  localparam bit [19:0] RATE_PCIE = 20'h80000;
  localparam bit [19:0] RATE_FAST = 20'hBE666;
  localparam bit [19:0] RATE_HUNT = 20'hBE400;
  localparam bit [19:0] RATE_SWEEP = 20'hA3333;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [16:0] REG_ID         = 17'h00000;
  localparam bit [16:0] REG_VERSION    = 17'h00004;
  localparam bit [16:0] REG_APPLY      = 17'h00008;
  localparam bit [16:0] REG_APPLY_STAT = 17'h0000C;
  localparam bit [16:0] REG_LINK       = 17'h00010;
  localparam bit [16:0] REG_SEQ        = 17'h00014;
  localparam bit [16:0] REG_WINDOW     = 17'h00018;
  localparam bit [16:0] REG_POST       = 17'h0001C;
  localparam bit [16:0] REG_LINK_STAT  = 17'h00480;
  localparam bit [16:0] REG_TRIG_STAT  = 17'h00484;
  localparam bit [16:0] REG_TRIG_LO    = 17'h00488;
  localparam bit [16:0] REG_TRIG_HI    = 17'h0048C;
  localparam bit [16:0] REG_TRIG_FINE  = 17'h00490;

  localparam int LANE_MODE = 'h00;
  localparam int LANE_RX   = 'h04;
  localparam int LANE_RATE = 'h08;
  localparam int LANE_SEED = 'h0C;
  localparam int LANE_MARK = 'h10;

  function automatic bit [16:0] reg_value(int p, int word);
    return 17'h00100 + 17'(p * 'h40 + word * 4);
  endfunction

  function automatic bit [16:0] reg_mask(int p, int word);
    return 17'h00120 + 17'(p * 'h40 + word * 4);
  endfunction

  function automatic bit [16:0] reg_pattern_cfg(int p);
    return 17'h0013C + 17'(p * 'h40);
  endfunction

  function automatic bit [16:0] reg_lane(int lane, int offset);
    return 17'h00200 + 17'(lane * 'h20 + offset);
  endfunction

  function automatic bit [16:0] reg_lane_stat(int lane);
    return 17'h00400 + 17'(lane * 'h10);
  endfunction

  function automatic bit [16:0] reg_lane_offset(int lane);
    return 17'h00404 + 17'(lane * 'h10);
  endfunction

  function automatic bit [16:0] reg_hist_ptr(int lane);
    return 17'h004A0 + 17'(lane * 4);
  endfunction

  function automatic bit [16:0] reg_history(int lane, int entry, int word);
    return 17'h10000 + 17'(lane * 'h2000 + entry * 'h20 + word * 4);
  endfunction

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hclk       = 1'b0;
  logic         lane_clk    [8];
  logic         lane_rst_n  [8];
  logic [127:0] lane_sample [8];
  real          lane_phase  [8];
  real          core_phase;
  real          hclk_phase;

  logic         hresetn;
  logic         hsel;
  logic [16:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         trig_valid;
  logic [15:0]  trig_fine;
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [123:0] scan_in   = '0;
  logic [123:0] scan_out;

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_clk[lane]   = 1'b0;
      lane_rst_n[lane] = 1'b0;
    end
  end

  strg_top dut (
    .lane0_clk    (lane_clk[0]),
    .lane0_rst_n  (lane_rst_n[0]),
    .lane0_sample (lane_sample[0]),
    .lane1_clk    (lane_clk[1]),
    .lane1_rst_n  (lane_rst_n[1]),
    .lane1_sample (lane_sample[1]),
    .lane2_clk    (lane_clk[2]),
    .lane2_rst_n  (lane_rst_n[2]),
    .lane2_sample (lane_sample[2]),
    .lane3_clk    (lane_clk[3]),
    .lane3_rst_n  (lane_rst_n[3]),
    .lane3_sample (lane_sample[3]),
    .lane4_clk    (lane_clk[4]),
    .lane4_rst_n  (lane_rst_n[4]),
    .lane4_sample (lane_sample[4]),
    .lane5_clk    (lane_clk[5]),
    .lane5_rst_n  (lane_rst_n[5]),
    .lane5_sample (lane_sample[5]),
    .lane6_clk    (lane_clk[6]),
    .lane6_rst_n  (lane_rst_n[6]),
    .lane6_sample (lane_sample[6]),
    .lane7_clk    (lane_clk[7]),
    .lane7_rst_n  (lane_rst_n[7]),
    .lane7_sample (lane_sample[7]),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .trig_valid   (trig_valid),
    .trig_fine    (trig_fine),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  top_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  top_lane_source #(.LANE(0)) source0 (.lane_clk(lane_clk[0]), .lane_sample(lane_sample[0]));
  top_lane_source #(.LANE(1)) source1 (.lane_clk(lane_clk[1]), .lane_sample(lane_sample[1]));
  top_lane_source #(.LANE(2)) source2 (.lane_clk(lane_clk[2]), .lane_sample(lane_sample[2]));
  top_lane_source #(.LANE(3)) source3 (.lane_clk(lane_clk[3]), .lane_sample(lane_sample[3]));
  top_lane_source #(.LANE(4)) source4 (.lane_clk(lane_clk[4]), .lane_sample(lane_sample[4]));
  top_lane_source #(.LANE(5)) source5 (.lane_clk(lane_clk[5]), .lane_sample(lane_sample[5]));
  top_lane_source #(.LANE(6)) source6 (.lane_clk(lane_clk[6]), .lane_sample(lane_sample[6]));
  top_lane_source #(.LANE(7)) source7 (.lane_clk(lane_clk[7]), .lane_sample(lane_sample[7]));

  task automatic run_core_clock();
    #(core_phase);
    forever begin
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      #(period_ns / 2.0);
    end
  endtask

  // The lane clocks are held low for the readback at the end of a run, which
  // needs only the core and HCLK, to save simulation time.
  bit  lanes_stopped = 0;
  real lanes_stopped_ns;

  always @(posedge lanes_stopped)
    lanes_stopped_ns = $realtime;

  // Time for which the lane clocks have run
  function automatic real lane_time_now();
    return lanes_stopped ? lanes_stopped_ns : $realtime;
  endfunction

  // Lanes that a run no longer uses can be held on their own
  bit [7:0] lanes_held = '0;

  task automatic run_lane_clock(int lane);
    #(lane_phase[lane]);
    forever begin
      if (lanes_stopped || lanes_held[lane]) begin
        while (lanes_stopped || lanes_held[lane])
          @(lanes_stopped or lanes_held);
        #(lane_edge_before(lane, $realtime) + period_ns - $realtime);
      end
      lane_clk[lane] = 1'b1;
      #(period_ns / 2.0);
      lane_clk[lane] = 1'b0;
      #(period_ns / 2.0);
    end
  endtask

  // Restarts the lane clocks after a whole number of periods, and moves
  // every line on by the same time, so that each lane goes on with the bit
  // after the last one it sampled. Blocks keep their place in the stream but
  // their times move with it.
  task automatic resume_lanes();
    real held_ns;
    held_ns = $ceil(($realtime - lanes_stopped_ns) / period_ns) * period_ns;
    #(lanes_stopped_ns + held_ns - $realtime);
    for (int lane = 0; lane < 8; lane++)
      line_start[lane] += held_ns;
    lanes_stopped = 0;
  endtask

  // HCLK is held low through long waits with no register access. While the
  // lane clocks are held for a readback it moves onto core clock edges, a
  // legal phase of an asynchronous clock, so that both clocks share their
  // time steps. Either change only stretches a low phase.
  bit hclk_held    = 0;
  bit hclk_on_core = 0;

  task automatic run_hclk();
    real origin;
    #(hclk_phase);
    forever begin
      hclk = 1'b1;
      #(hclk_ns / 2.0);
      hclk = 1'b0;
      #(hclk_ns / 2.0);
      if (hclk_held || hclk_on_core != lanes_stopped) begin
        while (hclk_held)
          @(negedge hclk_held);
        hclk_on_core = lanes_stopped;
        origin = hclk_on_core ? last_core_edge_ns : hclk_phase;
        #(origin + $ceil(($realtime - origin) / hclk_ns - 1.0e-6) * hclk_ns - $realtime);
      end
    end
  endtask

  task automatic start_clocks();
    core_phase = 0.5 + random_real() * period_ns;
    hclk_phase = 0.5 + random_real() * hclk_ns;
    for (int lane = 0; lane < 8; lane++) begin
      lane_phase[lane] = $floor((0.5 + random_real() * period_ns) * 1000.0 + 0.5) / 1000.0;
      cycle_origin_ns[lane] = lane_phase[lane];
    end
    cycle_ns = period_ns;
    fork
      run_core_clock();
      run_hclk();
      run_lane_clock(0);
      run_lane_clock(1);
      run_lane_clock(2);
      run_lane_clock(3);
      run_lane_clock(4);
      run_lane_clock(5);
      run_lane_clock(6);
      run_lane_clock(7);
    join_none
  endtask

  // ==========================================================================
  // Failures
  // ==========================================================================

  function automatic void fail(string text);
    errors += 1;
    if (errors <= 60)
      $display("BENCH FAIL %0t %s: %s", $time, test_name, text);
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s", $time, text);
  endfunction

  // ==========================================================================
  // Core and lane time origins
  // ==========================================================================

  real core_release_edges [$];
  real core_origin_ns  = 0.0;
  bit  core_origin_set = 0;
  real last_core_edge_ns = 0.0;

  always @(posedge core_clk) begin
    last_core_edge_ns = $realtime;
    if (core_rst_n === 1'b1 && core_release_edges.size() < 8)
      core_release_edges.push_back($realtime);
  end

  always @(negedge core_rst_n) begin
    core_release_edges.delete();
    core_origin_set = 0;
  end

  // The launch edge of trig_valid fixes core cycle 0, because TRIG_TIME plus
  // trig_fine is a whole number of core cycles.
  task automatic set_core_origin(real launch_ns, longint trig_time, int fine);
    longint launch_units;
    real    origin;
    bit     found;
    launch_units = trig_time + longint'(fine);
    if (launch_units % UNITS != 0)
      fail($sformatf("TRIG_TIME %0d plus trig_fine %0d is not a whole core cycle", trig_time, fine));
    origin = launch_ns - real'(launch_units) / real'(UNITS);
    found  = 0;
    for (int k = ORIGIN_EDGE_MIN; k <= ORIGIN_EDGE_MAX && k < core_release_edges.size(); k++)
      if (origin > core_release_edges[k] - 0.01 && origin < core_release_edges[k] + 0.01)
        found = 1;
    if (!found)
      fail($sformatf("core cycle 0 at %0.3f ns is not an edge %0d to %0d after the core reset",
                     origin, ORIGIN_EDGE_MIN, ORIGIN_EDGE_MAX));
    core_origin_ns  = origin;
    core_origin_set = 1;
  endtask

  function automatic longint true_units(int lane, int index);
    return longint'($floor((first_bit_ns(lane, index) - core_origin_ns) * real'(UNITS)));
  endfunction

  // Lane clock edges after each lane reset, and the last release of either
  // reset that a lane's offset depends on
  real lane_release_edges [8][$];
  real offset_epoch_ns [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_edges
    always @(posedge lane_clk[lane]) begin
      if (lane_rst_n[lane] === 1'b1 && lane_release_edges[lane].size() < 6)
        lane_release_edges[lane].push_back($realtime);
    end

    always @(negedge lane_rst_n[lane])
      lane_release_edges[lane].delete();

    always @(posedge lane_rst_n[lane])
      offset_epoch_ns[lane] = $realtime;
  end

  always @(posedge core_rst_n) begin
    for (int lane = 0; lane < 8; lane++)
      offset_epoch_ns[lane] = $realtime;
  end

  // ==========================================================================
  // Trigger monitor
  // ==========================================================================

  bit   trigger_allowed = 0;
  real  trigger_times [$];
  int   trigger_fines [$];
  logic last_trig = 1'b0;

  always @(negedge core_clk) begin
    if (core_rst_n !== 1'b1 && trig_valid !== 1'b0)
      fail("trig_valid asserted while the core is in reset");
    if (trig_valid !== 1'b0 && trig_valid !== 1'b1 && core_release_edges.size() > 4)
      fail("trig_valid unknown");
    if (trig_valid === 1'b1) begin
      if (last_trig === 1'b1)
        fail("trig_valid held for more than one cycle");
      else if (!trigger_allowed)
        fail($sformatf("unexpected trigger, trig_fine %04h", trig_fine));
      trigger_times.push_back(last_core_edge_ns);
      trigger_fines.push_back(int'(trig_fine));
    end
    last_trig = trig_valid;
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_write(bit [16:0] address, bit [31:0] data);
    ahb.write_ok(address, data);
  endtask

  task automatic reg_read(bit [16:0] address, output bit [31:0] data);
    ahb.read_ok(address, data);
  endtask

  task automatic reg_expect(bit [16:0] address, bit [31:0] expected, bit [31:0] care, string what);
    bit [31:0] data;
    ahb.read_ok(address, data);
    if ((data & care) != (expected & care))
      fail($sformatf("%s: %05h reads %08h, expected %08h under %08h", what, address, data, expected, care));
  endtask

  // Core-domain reads may answer ERROR while the core reset synchroniser
  // holds, so they are retried for a bounded time after a core reset.
  task automatic core_read(bit [16:0] address, output bit [31:0] data);
    bit error;
    int tries;
    tries = 0;
    forever begin
      ahb.read(address, data, error);
      if (!error)
        break;
      tries += 1;
      if (core_rst_n === 1'b1 && tries > 8) begin
        fail($sformatf("read %05h still ERROR %0d reads after the core reset", address, tries));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Staging and applied configuration
  // ==========================================================================

  bit [129:0] stage_value [4];
  bit [129:0] stage_mask  [4];
  bit [11:0]  stage_cfg   [4];
  bit [31:0]  stage_link   = '0;
  bit [31:0]  stage_seq    = '0;
  bit [31:0]  stage_window = '0;
  bit [31:0]  stage_post   = '0;
  bit [31:0]  applied_link = '0;
  bit [31:0]  applied_seq  = '0;
  int         applied_post = 0;

  initial begin
    for (int p = 0; p < 4; p++) begin
      stage_value[p]   = '0;
      stage_mask[p]    = '0;
      stage_cfg[p]     = '0;
      pattern_value[p] = '0;
      pattern_mask[p]  = '0;
      pattern_cfg[p]   = '0;
    end
  end

  task automatic write_pattern(int p, bit [129:0] value, bit [129:0] mask, bit [11:0] cfg);
    for (int word = 0; word < 5; word++)
      reg_write(reg_value(p, word), 32'(value >> (32 * word)));
    for (int word = 0; word < 5; word++)
      reg_write(reg_mask(p, word), 32'(mask >> (32 * word)));
    reg_write(reg_pattern_cfg(p), 32'(cfg));
    stage_value[p] = value;
    stage_mask[p]  = mask;
    stage_cfg[p]   = cfg;
  endtask

  task automatic clear_staging();
    for (int p = 0; p < 4; p++) begin
      stage_value[p] = '0;
      stage_mask[p]  = '0;
      stage_cfg[p]   = '0;
    end
    stage_link   = '0;
    stage_seq    = '0;
    stage_window = '0;
    stage_post   = '0;
  endtask

  task automatic check_pattern_registers(string what);
    for (int p = 0; p < 4; p++) begin
      for (int word = 0; word < 5; word++) begin
        reg_expect(reg_value(p, word), 32'(stage_value[p] >> (32 * word)), word == 4 ? 32'h3 : '1,
                   $sformatf("PAT_VAL %0d word %0d %s", p, word, what));
        reg_expect(reg_mask(p, word), 32'(stage_mask[p] >> (32 * word)), word == 4 ? 32'h3 : '1,
                   $sformatf("PAT_MASK %0d word %0d %s", p, word, what));
      end
      reg_expect(reg_pattern_cfg(p), 32'(stage_cfg[p]), 32'hFFF, $sformatf("PAT_CFG %0d %s", p, what));
    end
  endtask

  task automatic write_sequencer(bit [3:0] a_set, bit [3:0] b_set, bit b_alone, bit arm,
                                 int window, int post);
    stage_seq    = {22'd0, arm, b_alone, b_set, a_set};
    stage_window = 32'(window);
    stage_post   = 32'(post);
    reg_write(REG_SEQ, stage_seq);
    reg_write(REG_WINDOW, stage_window);
    reg_write(REG_POST, stage_post);
  endtask

  task automatic write_link(bit [7:0] members, int coding);
    stage_link = {22'd0, 2'(coding), members};
    reg_write(REG_LINK, stage_link);
  endtask

  task automatic write_lane(int lane, bit [1:0] mode, bit [19:0] rate, bit [22:0] lfsr_seed,
                            bit [23:0] marker);
    reg_write(reg_lane(lane, LANE_MODE), 32'(mode));
    reg_write(reg_lane(lane, LANE_RATE), 32'(rate));
    reg_write(reg_lane(lane, LANE_SEED), 32'(lfsr_seed));
    reg_write(reg_lane(lane, LANE_MARK), 32'(marker));
  endtask

  task automatic take_applied();
    for (int p = 0; p < 4; p++) begin
      pattern_value[p] = stage_value[p];
      pattern_mask[p]  = stage_mask[p];
      pattern_cfg[p]   = stage_cfg[p];
    end
    applied_link = stage_link;
    applied_seq  = stage_seq;
    applied_post = int'(stage_post[7:0]);
    if (stage_seq[9])
      forget_trigger();
  endtask

  real last_apply_ns = 0.0;

  // Every lane that is not in reset must load an apply, so held lanes run
  // through it
  task automatic apply_ok();
    bit       error;
    bit [7:0] held;
    take_applied();
    last_apply_ns = $realtime;
    held          = lanes_held;
    lanes_held    = '0;
    ahb.write(REG_APPLY, 32'h1, error);
    lanes_held = held;
    if (error)
      fail("APPLY ended with ERROR");
    reg_expect(REG_APPLY_STAT, 32'h0, 32'h3, "APPLY_STAT after an apply");
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================

  task automatic stream_10g(int lane, real start_ns);
    int members [$];
    int id;
    int skp [$];
    members    = '{lane};
    id         = add_group(CODING_10G, members, 0, 0, 0, skp);
    bit_ns[lane]     = 1.0 / 10.3125;
    line_start[lane] = start_ns;
  endtask

  task automatic stream_40g(int members [$], real start_ns [$], bit top_link, int marker_every);
    int id;
    int skp [$];
    id = add_group(CODING_40G, members, top_link, marker_every, 0, skp);
    foreach (members[m]) begin
      bit_ns[members[m]]     = 1.0 / 10.3125;
      line_start[members[m]] = start_ns[m];
    end
  endtask

  task automatic stream_pcie(int members [$], real start_ns [$], int skp_every, int eieos_every,
                             int skp_lengths [$]);
    int id;
    id = add_group(CODING_PCIE, members, 1, skp_every, eieos_every, skp_lengths);
    foreach (members[m]) begin
      bit_ns[members[m]]     = 1.0 / 8.0;
      line_start[members[m]] = start_ns[m];
    end
  endtask

  // ==========================================================================
  // Status polling
  // ==========================================================================

  task automatic wait_lanes_ready(bit [7:0] lanes, real timeout_ns);
    bit [31:0] status;
    bit [7:0]  ready;
    real       deadline;
    deadline = $realtime + timeout_ns;
    ready    = '0;
    while (ready != lanes && $realtime < deadline) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (!lanes[lane] || ready[lane])
          continue;
        core_read(reg_lane_stat(lane), status);
        if (status[0] && status[3] && !status[2])
          ready[lane] = 1;
      end
      ahb.idle(8);
    end
    if (ready != lanes)
      fail($sformatf("lanes %08b not locked with offsets measured after %0.0f ns", lanes & ~ready, timeout_ns));
  endtask

  // A clean line puts the CDR in lock about 1,024 cycles after an apply
  task automatic wait_cdr_lock(bit [7:0] lanes, real timeout_ns);
    bit [31:0] status;
    bit [7:0]  locked;
    real       deadline;
    deadline = last_apply_ns + timeout_ns;
    locked   = '0;
    while (locked != lanes && $realtime < deadline) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (!lanes[lane] || locked[lane])
          continue;
        core_read(reg_lane_stat(lane), status);
        locked[lane] = status[1];
      end
    end
    if (locked != lanes)
      fail($sformatf("lanes %08b not in CDR lock %0.0f ns after the apply", lanes & ~locked, timeout_ns));
  endtask

  task automatic wait_aligned(bit [7:0] members, real timeout_ns);
    bit [31:0] status;
    real       deadline;
    deadline = $realtime + timeout_ns;
    status   = '0;
    while (!status[0] && $realtime < deadline) begin
      core_read(REG_LINK_STAT, status);
      if (!status[0])
        ahb.idle(8);
    end
    if (!status[0])
      fail($sformatf("link not aligned after %0.0f ns, LINK_STAT %08h", timeout_ns, status));
    else if (status[15:8] != members)
      fail($sformatf("LINK_STAT members present %02h, expected %02h", status[15:8], members));
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
    ahb.align();
  endtask

  task automatic wait_hclk_held(real time_ns);
    hclk_held = 1;
    #(time_ns);
    hclk_held = 0;
    ahb.align();
  endtask

  // ==========================================================================
  // Trigger scenario
  // ==========================================================================

  int  b_lane  = -1;
  int  b_index = -1;
  int  b_row   = -1;
  int  b_id    = 0;
  real worst_latency = 0.0;

  // Arming and a core reset clear the trigger and the history pointers
  function automatic void forget_trigger();
    b_lane  = -1;
    b_index = -1;
    b_row   = -1;
  endfunction

  always @(negedge core_rst_n)
    forget_trigger();

  function automatic bit [129:0] special_value(int lane);
    bit [129:0] value;
    value = {random64(), random64(), random64()};
    if (groups[lane_group[lane]].coding != CODING_PCIE)
      value[129:66] = '0;
    value[1:0] = 2'b10;
    return value;
  endfunction

  function automatic bit [129:0] exact_mask(int lane);
    if (groups[lane_group[lane]].coding != CODING_PCIE)
      return {64'd0, {66{1'b1}}};
    return '1;
  endfunction

  // A mask with holes, and a value that differs from the block in them, so
  // that a pattern only matches through its own value and mask words
  function automatic bit [129:0] holed_mask(int lane);
    bit [129:0] holes;
    holes = {random64(), random64(), random64()} & {random64(), random64(), random64()};
    holes[1:0] = 2'b00;
    return exact_mask(lane) & ~holes;
  endfunction

  function automatic bit [129:0] hidden_value(bit [129:0] block, bit [129:0] mask);
    return block ^ ({random64(), random64(), random64()} & ~mask);
  endfunction

  // Last edge of a lane clock at or before a time. The phase is a whole
  // number of picoseconds, and the margin keeps rounding from moving an edge
  // that falls on the time itself.
  function automatic real lane_edge_before(int lane, real time_ns);
    return lane_phase[lane] + $floor((time_ns - lane_phase[lane]) / period_ns + 1.0e-6) * period_ns;
  endfunction

  // Waits for the count-th rising edge of a lane clock after now. The time
  // is computed from the phase, because an event control on a lane chosen
  // at run time adds a trigger that the simulator tests in every time step.
  task automatic wait_lane_edges(int lane, int count);
    if (lanes_stopped)
      fail($sformatf("lane %0d edges awaited while the lane clocks are held", lane));
    if (count > 0)
      #(lane_edge_before(lane, $realtime) + real'(count) * period_ns - $realtime);
  endtask

  function automatic int row_block(int lane, int row);
    for (int i = blocks[lane].size() - 1; i >= 0; i--)
      if (blocks[lane][i].row == row)
        return i;
    return -1;
  endfunction

  // Waits for the requested special block to be generated
  task automatic wait_special(int id, real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (special_block(id) < 0 && $realtime < deadline)
      #(10.0);
    if (special_block(id) < 0)
      fail($sformatf("special block %0d never sent", id));
  endtask

  // The simulator copies a task into every caller, so the long checks run in
  // one process each and a caller only posts a request.
  int   trigger_lane_in;
  int   trigger_index_in;
  real  trigger_timeout;
  int   trigger_requests = 0;
  int   trigger_served   = 0;
  event trigger_posted;
  event trigger_done;

  task automatic expect_trigger(int lane, int id, real timeout_ns);
    expect_trigger_on(lane, special_block(id), timeout_ns);
  endtask

  task automatic expect_trigger_on(int lane, int index, real timeout_ns);
    trigger_lane_in   = lane;
    trigger_index_in  = index;
    trigger_timeout   = timeout_ns;
    trigger_requests += 1;
    -> trigger_posted;
    while (trigger_served != trigger_requests)
      @(trigger_done);
  endtask

  initial forever begin
    while (trigger_served == trigger_requests)
      @(trigger_posted);
    check_trigger(trigger_lane_in, trigger_index_in, trigger_timeout);
    trigger_served += 1;
    -> trigger_done;
  end

  // Expects exactly one trigger on the B block and checks trig_fine, the
  // trigger registers and the latency.
  real last_latency;

  task automatic check_trigger(int lane, int index, real timeout_ns);
    real       deadline;
    int        count;
    real       launch;
    int        fine;
    real       first_ns;
    real       last_end;
    bit        is_link;
    int        group;
    longint    expected;
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] status;
    longint    trig_time;
    real       latency;

    last_latency = -1.0;
    count    = trigger_times.size();
    deadline = $realtime + timeout_ns;
    while (trigger_times.size() == count && $realtime < deadline)
      #(10.0);
    ahb.align();
    if (trigger_times.size() == count) begin
      fail($sformatf("no trigger for the B block on lane %0d", lane));
      return;
    end
    launch = trigger_times[count];
    fine   = trigger_fines[count];
    group  = lane_group[lane];
    is_link = groups[group].top_link && groups[group].coding != CODING_10G
              && applied_link[lane] && applied_link[9:8] != 0;

    // B time and latest block end over the link members of the B row
    first_ns = first_bit_ns(lane, index);
    last_end = end_ns(lane, index);
    b_lane   = lane;
    b_index  = index;
    b_row    = blocks[lane][index].row;
    if (is_link) begin
      foreach (groups[group].members[m]) begin
        int other;
        int at;
        other = groups[group].members[m];
        at    = row_block(other, b_row);
        if (at < 0)
          continue;
        if (first_bit_ns(other, at) > first_ns)
          first_ns = first_bit_ns(other, at);
        if (lane_edge_before(other, end_ns(other, at) - 0.001) > lane_edge_before(lane, last_end - 0.001)) begin
          last_end = end_ns(other, at);
          lane     = other;
        end
      end
    end

    expected = longint'((launch - first_ns) * real'(UNITS));
    if (expected > 64'hFFFF)
      expected = 64'hFFFF;
    if (fine > expected + TIME_EARLY || fine < expected - TIME_LATE)
      fail($sformatf("trig_fine %0d, expected %0d less 0 to 1 cycle", fine, expected));

    latency = (launch - lane_edge_before(lane, last_end - 0.001)) / period_ns;
    last_latency = latency;
    if (latency > worst_latency)
      worst_latency = latency;
    note($sformatf("trigger on lane %0d, trig_fine %0d, latency %0.2f cycles", b_lane, fine, latency));

    core_read(REG_TRIG_LO, low);
    core_read(REG_TRIG_HI, high);
    core_read(REG_TRIG_FINE, status);
    if (status[15:0] != 16'(fine))
      fail($sformatf("TRIG_FINE %04h, trig_fine was %04h", status[15:0], fine));
    trig_time = longint'({high, low});
    if (fine < 16'hFFFF)
      set_core_origin(launch, trig_time, fine);
    if (core_origin_set) begin
      expected = longint'($floor((first_ns - core_origin_ns) * real'(UNITS)));
      if (trig_time < expected - TIME_EARLY || trig_time > expected + TIME_LATE)
        fail($sformatf("TRIG_TIME %0d, B block starts at %0d", trig_time, expected));
    end
    core_read(REG_TRIG_STAT, status);
    if (status[2:0] != 3'b100)
      fail($sformatf("TRIG_STAT %08h after the trigger, expected triggered, not armed and no A seen", status));
  endtask

  task automatic wait_a_seen(real timeout_ns);
    bit [31:0] status;
    real       deadline;
    deadline = $realtime + timeout_ns;
    status   = '0;
    while (!status[1] && $realtime < deadline)
      core_read(REG_TRIG_STAT, status);
    if (status[2:0] != 3'b011)
      fail($sformatf("TRIG_STAT %08h after the A block, expected armed and A seen", status));
  endtask

  bit [129:0] a_block;
  bit [129:0] b_block;

  // Programs one pattern as the A block on one lane and another as the B
  // block on another lane, and arms
  task automatic arm_a_then_b(int a_lane, int b_lane_in, int a_pattern, int b_pattern, int post);
    bit [129:0] mask;
    a_block = special_value(a_lane);
    b_block = special_value(b_lane_in);
    mask    = holed_mask(a_lane);
    write_pattern(a_pattern, hidden_value(a_block, mask), mask, 12'(1 << a_lane));
    mask    = holed_mask(b_lane_in);
    write_pattern(b_pattern, hidden_value(b_block, mask), mask, 12'(1 << b_lane_in));
    write_sequencer(4'(1 << a_pattern), 4'(1 << b_pattern), 1'b0, 1'b1, 0, post);
    apply_ok();
    reg_expect(REG_TRIG_STAT, 32'h1, 32'hF, "TRIG_STAT after arming");
  endtask

  // Sends the A block and, some blocks later, the B block
  task automatic send_a_then_b(int a_lane, int b_lane_in, real gap_ns);
    int a_id;
    a_id = request_special(a_lane, a_block);
    wait_special(a_id, 2000.0);
    wait_ns(gap_ns);
    wait_a_seen(300.0);
    trigger_allowed = 1;
    b_id = request_special(b_lane_in, b_block);
    wait_special(b_id, 2000.0);
    expect_trigger(b_lane_in, b_id, 2000.0);
    trigger_allowed = 0;
  endtask

  task automatic trigger_a_then_b(int a_lane, int b_lane_in, int a_pattern, int b_pattern, int post,
                                  real gap_ns);
    arm_a_then_b(a_lane, b_lane_in, a_pattern, b_pattern, post);
    send_a_then_b(a_lane, b_lane_in, gap_ns);
  endtask

  // ==========================================================================
  // History readback and checks
  // ==========================================================================

  int          detail_stride = 1;
  bit          whole_ordered_sets = 0;
  bit          short_allowed = 0;
  int          link_row_at [int];
  int          link_slot_at [int];
  real         lowest_rate   = 1.0e9;
  int          entries_read  = 0;
  int          stamps_checked = 0;
  longint      worst_residue  = 0;

  function automatic bit is_member(int lane);
    return applied_link[9:8] != 0 && applied_link[lane];
  endfunction

  function automatic int first_member();
    for (int lane = 0; lane < 8; lane++)
      if (is_member(lane))
        return lane;
    return -1;
  endfunction

  // Returns -2 where several blocks share the word, such as ordered sets
  function automatic int search_block(int lane, bit [31:0] word0);
    int found;
    found = -1;
    for (int i = 0; i < blocks[lane].size(); i++) begin
      if (blocks[lane][i].seen[31:0] == word0) begin
        if (found >= 0)
          return -2;
        found = i;
      end
    end
    return found;
  endfunction

  // The stamp less the lane's offset is the block's eb_time, which lies
  // within 1/8 UI plus 2 units of the true bit boundary, counted from the
  // edge of lane cycle 0. The offset itself must meet its bound against the
  // core time origin where that is known.
  function automatic void check_stamp(int lane, int entry, int index, longint stamp, bit [15:0] offset);
    real    edge0;
    real    delta;
    longint lane_units;
    longint difference;
    longint cycles;
    longint residue;
    int     tolerance;
    if (lane_release_edges[lane].size() <= LANE_EDGE || first_bit_ns(lane, index) <= offset_epoch_ns[lane])
      return;
    edge0      = lane_release_edges[lane][LANE_EDGE];
    lane_units = longint'($floor((first_bit_ns(lane, index) - edge0) * real'(UNITS)));
    difference = stamp - lane_units;
    cycles     = longint'($floor(real'(difference) / real'(UNITS) + 0.5));
    residue    = difference - cycles * UNITS;
    tolerance  = int'(bit_ns[lane] * real'(UNITS) / 8.0) + 2;
    stamps_checked += 1;
    if (residue > worst_residue)
      worst_residue = residue;
    if (-residue > worst_residue)
      worst_residue = -residue;
    if (16'(cycles) != offset || residue > tolerance || residue < -tolerance)
      fail($sformatf("lane %0d entry %0d block %0d: start time %0d is %0d cycles and %0d units from the lane time, LANE_OFFSET %0d",
                     lane, entry, index, stamp, cycles, residue, offset));
    if (core_origin_set) begin
      delta = (edge0 - core_origin_ns) / period_ns;
      if (real'(cycles) <= delta - 0.05 || real'(cycles) >= delta + 1.05)
        fail($sformatf("lane %0d: offset of %0d cycles against %0.3f cycles between the origins", lane, cycles,
                       delta));
    end
  endfunction

  // SKP ordered sets read back whole and right, by length (66 to 194 bits)
  // and by the bit of the lane cycle that holds the centre of their last bit,
  // and by length for those straight after a long SKP head
  bit skp_read [8][5][8];
  bit skp_after_head_read [8][5];

  function automatic void count_skp(int lane, int index);
    real last_ns;
    int  position;
    last_ns  = first_bit_ns(lane, index) + (real'(blocks[lane][index].length) - 0.5) * bit_ns[lane];
    position = int'($floor((last_ns - lane_edge_before(lane, last_ns)) / bit_ns[lane]));
    skp_read[lane][(blocks[lane][index].length - 66) / 32][position % 8] = 1;
    if (index > 0 && blocks[lane][index - 1].lookalike == 1)
      skp_after_head_read[lane][(blocks[lane][index].length - 66) / 32] = 1;
  endfunction

  // SKP lookalikes read back whole and right, by kind and end position
  bit lookalike_read [8][16][8];

  function automatic void count_lookalike(int lane, int index);
    real last_ns;
    int  position;
    last_ns  = first_bit_ns(lane, index) + 129.5 * bit_ns[lane];
    position = int'($floor((last_ns - lane_edge_before(lane, last_ns)) / bit_ns[lane]));
    lookalike_read[lane][blocks[lane][index].lookalike - 1][position % 8] = 1;
  endfunction

  // Reads count entries of a lane ending at the last one written, and checks
  // each against the lane's stream. Every word is read for the last
  // full_entries of them. The others give their first word, and every
  // detail_stride-th one also its status and start time.
  task automatic check_history(int lane, int count, int full_entries, output int read_count);
    bit [31:0] pointer;
    bit [31:0] word [8];
    int        next;
    int        available;
    int        entry;
    int        previous;
    int        index;
    bit [129:0] block;
    bit [129:0] expect_block;
    bit [129:0] care;
    bit        gap;
    bit        unsure;
    int        slot;
    int        last_slot;
    longint    stamp;
    longint    expected;
    longint    first_stamp;
    int        first_index;
    longint    last_stamp;
    int        last_index;
    bit [31:0] high_word;
    bit [3:0]  hits;
    bit        trigger_block;
    bit        full;
    bit        detail;
    bit [31:0] offset_word;
    bit [31:0] status;
    int        prior;
    bit        block_ok;
    bit        whole;
    bit        follows;

    core_read(reg_lane_offset(lane), offset_word);
    core_read(reg_lane_stat(lane), status);
    if (!status[1] && lane_time_now() - offset_epoch_ns[lane] > 3000.0 && lane_time_now() - last_apply_ns > 3000.0)
      fail($sformatf("lane %0d not in CDR lock, LANE_STAT %08h", lane, status));
    core_read(reg_hist_ptr(lane), pointer);
    next      = int'(pointer[7:0]);
    available = pointer[16] ? ENTRIES : next;

    // After a trigger every lane records POST more blocks and freezes
    if (b_lane >= 0 && (next - int'(pointer[15:8]) - 1 + ENTRIES) % ENTRIES != applied_post)
      fail($sformatf("lane %0d HIST_PTR %05h: POST %0d blocks after the trigger entry expected", lane,
                     pointer, applied_post));
    if (count > available)
      count = available;
    read_count  = count;
    previous    = -1;
    last_slot   = -1;
    first_index = -1;
    last_index  = -1;
    high_word   = '0;

    for (int n = 0; n < count; n++) begin
      entry = (next - count + n + ENTRIES) % ENTRIES;
      full  = n >= count - full_entries;
      whole = 0;
      for (int w = 0; w < 8; w++)
        word[w] = '0;
      core_read(reg_history(lane, entry, 0), word[0]);
      follows = previous >= 0 && previous + 1 < blocks[lane].size()
                && blocks[lane][previous + 1].seen[31:0] == word[0];

      // Ordered sets share their first word, so the expected one is read whole
      if (whole_ordered_sets && previous >= 0 && previous + 1 < blocks[lane].size()
          && blocks[lane][previous + 1].kind != KIND_DATA && blocks[lane][previous + 1].kind != KIND_CONTROL)
        whole = !full;
      if (full || whole) begin
        core_read(reg_history(lane, entry, 1), word[1]);
        core_read(reg_history(lane, entry, 2), word[2]);
        core_read(reg_history(lane, entry, 3), word[3]);
      end

      // A block that does not follow its predecessor is always read in detail
      detail = full || whole || n % detail_stride == 0 || !follows;
      if (detail) begin
        core_read(reg_history(lane, entry, 4), word[4]);
        core_read(reg_history(lane, entry, 5), word[5]);
      end
      full = full || whole;
      if (n == 0 || n == count - 1) begin
        core_read(reg_history(lane, entry, 6), word[6]);
        core_read(reg_history(lane, entry, 7), word[7]);
        if (word[7] != 0)
          fail($sformatf("lane %0d entry %0d word 7 is %08h", lane, entry, word[7]));
        high_word = word[6];
      end
      entries_read += 1;
      block = {word[4][1:0], word[3], word[2], word[1], word[0]};
      gap   = word[4][6];
      slot  = int'(word[4][31:16]);
      stamp = longint'({high_word, word[5]});

      if (detail && word[4][10:8] != 3'(lane))
        fail($sformatf("lane %0d entry %0d names lane %0d", lane, entry, word[4][10:8]));

      // Place the entry in the stream
      unsure = gap;
      prior  = previous;
      index  = -1;
      if (previous >= 0 && previous + 1 < blocks[lane].size())
        index = previous + 1;
      if (index >= 0 && blocks[lane][index].seen[31:0] != word[0]) begin
        if (!unsure && !(detail && is_member(lane) && slot == 0))
          fail($sformatf("lane %0d entry %0d: block %0d expected, found %0d (word 0 %08h)",
                         lane, entry, index, search_block(lane, word[0]), word[0]));
        index = -1;
      end
      if (index < 0 && !unsure) begin
        index = search_block(lane, word[0]);
        if (index == -1)
          fail($sformatf("lane %0d entry %0d: block %08h not in the stream", lane, entry, word[0]));
      end
      if (index < 0) begin
        previous = -1;
        continue;
      end

      // Block bits, without those that follow a gap in a descrambler's input
      expect_block = blocks[lane][index].seen;
      care = '1;
      if (unsure && groups[lane_group[lane]].coding != CODING_PCIE)
        care[59:2] = '0;
      if (!full)
        care[129:32] = '0;
      if (!detail)
        care[129:128] = '0;
      block_ok = (block & care) == (expect_block & care);
      if (!block_ok)
        fail($sformatf("lane %0d entry %0d block %0d: read %033h, sent %033h", lane, entry, index,
                       block, expect_block));
      previous = index;
      if (!detail) begin
        if (last_slot >= 0)
          last_slot = (last_slot + 1) & 16'hFFFF;
        continue;
      end

      if (word[4][4:2] != blocks[lane][index].kind || word[4][5] != blocks[lane][index].marker)
        fail($sformatf("lane %0d entry %0d block %0d: type %0d marker %0d, expected %0d %0d", lane,
                       entry, index, word[4][4:2], word[4][5], blocks[lane][index].kind,
                       blocks[lane][index].marker));
      else if (full && block_ok && blocks[lane][index].kind == KIND_SKP)
        count_skp(lane, index);
      else if (full && block_ok && blocks[lane][index].lookalike > 0)
        count_lookalike(lane, index);
      if (gap && prior >= 0 && index == prior + 1 && !blocks[lane][index].expect_gap)
        fail($sformatf("lane %0d entry %0d: eb_gap with no block lost", lane, entry));
      if (!gap && blocks[lane][index].expect_gap)
        fail($sformatf("lane %0d entry %0d block %0d: eb_gap expected after re-alignment", lane, entry, index));

      // Matches and trigger flag
      if (!unsure) begin
        hits = pattern_hits(lane, expect_block, blocks[lane][index].kind);
        if (word[4][15:12] != hits)
          fail($sformatf("lane %0d entry %0d: pattern matches %04b, expected %04b", lane, entry,
                         word[4][15:12], hits));
        if (word[4][11] != |(hits & applied_seq[3:0]))
          fail($sformatf("lane %0d entry %0d: A match flag %0b", lane, entry, word[4][11]));
      end
      trigger_block = (lane == b_lane && index == b_index)
                      || (b_lane >= 0 && is_member(lane) && is_member(b_lane)
                          && blocks[lane][index].row == b_row);
      if (word[4][7] != trigger_block)
        fail($sformatf("lane %0d entry %0d: trigger block flag %0b", lane, entry, word[4][7]));
      if (lane == b_lane && index == b_index && entry != int'(pointer[15:8]))
        fail($sformatf("lane %0d: B block in entry %0d, HIST_PTR trigger entry %0d", lane, entry,
                       pointer[15:8]));

      // Link slots run in lockstep across the members
      if (is_member(lane)) begin
        if (last_slot >= 0 && slot != 0 && slot != ((last_slot + 1) & 16'hFFFF))
          fail($sformatf("lane %0d entry %0d: slot %0d after %0d", lane, entry, slot, last_slot));
        if (link_row_at.exists(entry) && link_slot_at[entry] == slot
            && link_row_at[entry] != blocks[lane][index].row)
          fail($sformatf("lane %0d entry %0d: row %0d in a slot whose first member has row %0d",
                         lane, entry, blocks[lane][index].row, link_row_at[entry]));
        if (!link_row_at.exists(entry)) begin
          link_row_at[entry]  = blocks[lane][index].row;
          link_slot_at[entry] = slot;
        end
        last_slot = slot;
      end else if (slot != 0) begin
        fail($sformatf("lane %0d entry %0d: slot count %0d outside the link", lane, entry, slot));
      end

      // Start time
      check_stamp(lane, entry, index, stamp, offset_word[15:0]);
      if (core_origin_set) begin
        expected = true_units(lane, index);
        if (stamp < expected - TIME_EARLY || stamp > expected + TIME_LATE)
          fail($sformatf("lane %0d entry %0d block %0d: start time %0d, expected %0d plus 0 to 1 cycle",
                         lane, entry, index, stamp, expected));
      end

      if (first_index < 0) begin
        first_index = index;
        first_stamp = stamp;
      end
      last_index = index;
      last_stamp = stamp;
    end

    // Recovered line rate over the entries read
    if (last_index > first_index + 8 && last_stamp > first_stamp) begin
      real rate;
      rate = real'(blocks[lane][last_index].first_bit - blocks[lane][first_index].first_bit)
             / (real'(last_stamp - first_stamp) / real'(UNITS));
      if (rate < lowest_rate)
        lowest_rate = rate;
    end
  endtask

  // Reads the entries just written while the lane goes on recording, so
  // that some reads meet a write of the same lane in the same cycle. Each
  // entry must hold the block before the one in the entry read last.
  task automatic read_while_recording(int lane, int count);
    bit [31:0] pointer;
    bit [31:0] word0;
    int        next;
    int        index;
    int        later;
    core_read(reg_hist_ptr(lane), pointer);
    next  = int'(pointer[7:0]);
    later = -1;
    for (int k = 1; k <= count; k++) begin
      // At 10.3125 Gb/s a read takes exactly five blocks, so a random pause
      // moves each read to another point of the write cycle
      ahb.idle(random_below(4));
      core_read(reg_history(lane, (next - k + ENTRIES) % ENTRIES, 0), word0);
      entries_read += 1;
      index = search_block(lane, word0);
      if (index == -1)
        fail($sformatf("lane %0d entry %0d read while recording: %08h not in the stream", lane,
                       (next - k + ENTRIES) % ENTRIES, word0));
      else if (later >= 0 && index != later - 1)
        fail($sformatf("lane %0d entry %0d read while recording: block %0d before block %0d", lane,
                       (next - k + ENTRIES) % ENTRIES, index, later));
      later = index;
    end
  endtask

  bit [7:0] history_lanes;
  int       history_count;
  int       history_full;
  int       history_requests = 0;
  int       history_served   = 0;
  event     history_posted;
  event     history_done;

  task automatic check_histories(bit [7:0] lanes, int count, int full);
    history_lanes     = lanes;
    history_count     = count;
    history_full      = full;
    history_requests += 1;
    -> history_posted;
    while (history_served != history_requests)
      @(history_done);
  endtask

  initial forever begin
    while (history_served == history_requests)
      @(history_posted);
    check_lanes(history_lanes, history_count, history_full);
    history_served += 1;
    -> history_done;
  end

  task automatic check_lanes(bit [7:0] lanes, int count, int full);
    int got;
    link_row_at.delete();
    link_slot_at.delete();
    for (int lane = 0; lane < 8; lane++) begin
      if (!lanes[lane])
        continue;
      check_history(lane, count, full, got);
      if (got < count && !short_allowed)
        fail($sformatf("lane %0d history holds %0d entries, %0d expected", lane, got, count));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic pulse_lane_reset(int lane, int cycles);
    wait_lane_edges(lane, 1);
    #(period_ns * random_real() * 0.9);
    lane_rst_n[lane] = 1'b0;
    wait_lane_edges(lane, cycles);
    #(period_ns * 0.3);
    lane_rst_n[lane] = 1'b1;
  endtask

  real core_reset_ns = 0.0;

  task automatic pulse_core_reset(int cycles);
    @(posedge core_clk);
    #(period_ns * random_real() * 0.9);
    core_rst_n    = 1'b0;
    core_reset_ns = $realtime;
    repeat (cycles)
      @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Coders against the reference model's vectors
  // ==========================================================================

  task automatic check_coders();
    bit [63:0]  scrambler_words [512];
    bit [127:0] lfsr_words [128];
    bit [57:0]  state;
    bit [22:0]  lfsr;
    bit [127:0] stream;
    int         misses;

    misses = 0;
    for (int i = 0; i < 512; i++)
      scrambler_words[i] = '1;
    $readmemh("tests/cases/scrambler58.hex", scrambler_words);
    state = '1;
    for (int i = 0; i < 256; i++)
      if (scramble_66(scrambler_words[2 * i], state) != scrambler_words[2 * i + 1])
        misses += 1;
    if (misses != 0)
      fail($sformatf("x^58 scrambler differs from the model on %0d of 256 words", misses));

    for (int lane = 0; lane < 8; lane++) begin
      for (int i = 0; i < 128; i++)
        lfsr_words[i] = '1;
      $readmemh($sformatf("tests/cases/pcie_lfsr_lane%0d.hex", lane), lfsr_words);
      lfsr   = PCIE_SEED[lane];
      misses = 0;
      for (int i = 0; i < 64; i++) begin
        if (128'(lfsr) != lfsr_words[2 * i])
          misses += 1;
        for (int b = 0; b < 128; b++)
          stream[b] = pcie_step(lfsr);
        if (stream != lfsr_words[2 * i + 1])
          misses += 1;
      end
      if (misses != 0)
        fail($sformatf("128b/130b LFSR of lane %0d differs from the model in %0d places", lane, misses));
    end
  endtask

  // ==========================================================================
  // Common start
  // ==========================================================================

  task automatic start_design();
    bit [31:0] data;
    clear_streams();
    start_clocks();
    ahb.drive_reset(1'b0);
    #(40.0);
    for (int lane = 0; lane < 8; lane++) begin
      #(random_real() * 2.0);
      lane_rst_n[lane] = 1'b1;
    end
    #(random_real() * 2.0);
    core_rst_n = 1'b1;
    ahb.align();
    ahb.drive_reset(1'b1);
    reg_expect(REG_ID, 32'h53545247, '1, "ID");
    reg_expect(REG_VERSION, {16'h0001, 8'h00, 8'(EB_DEPTH)}, 32'hFFFF00FF, "VERSION");
  endtask

  // All eight lanes as single 10GBASE-R lanes with their own bit phase
  task automatic setup_single_lanes(bit [7:0] lanes);
    for (int lane = 0; lane < 8; lane++) begin
      if (!lanes[lane])
        continue;
      stream_10g(lane, random_real() * 2.0);
      write_lane(lane, MODE_10G, RATE_10G, 23'(PCIE_SEED[lane]), 24'h0);
    end
  endtask

  task automatic finish_run();
    errors += ahb.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // Eight 10GBASE-R lanes at full rate with an A-then-B trigger across lanes
  task automatic run_workload();
    int a_lane;
    int b_lane_in;
    a_lane    = random_below(8);
    b_lane_in = (a_lane + 1 + random_below(7)) % 8;
    setup_single_lanes(8'hFF);
    write_link(8'h00, 0);
    apply_ok();
    wait_lanes_ready(8'hFF, 3000.0);
    wait_cdr_lock(8'hFF, 4000.0);
    arm_a_then_b(a_lane, b_lane_in, 0, 1, 6);
    wait_ns(120.0);
    for (int lane = 0; lane < 8; lane += 2)
      read_while_recording(lane, 12);
    send_a_then_b(a_lane, b_lane_in, 60.0);
    wait_ns(80.0);
    lanes_stopped = 1;
    check_histories(8'hFF, 24, 24);
    $display("FIGURE line_rate_gbps %0.4f", lowest_rate);
    $display("FIGURE trigger_latency_cycles %0.2f", worst_latency);
  endtask

  // ==========================================================================
  // Run: deskew40g
  // ==========================================================================

  // Four-lane 40GBASE-R link on lanes 4 to 7, deskewed and descrambled at
  // the top, with the other lanes as single 10GBASE-R lanes. Lane 4 is the
  // latest member and lane 6 is later than lane 7, so the B time must come
  // from the right member of each pair.
  task automatic run_deskew40g();
    int  members [$];
    real starts [$];
    members = '{4, 5, 6, 7};
    starts  = '{3.4, 0.2, 2.1, 1.3};
    foreach (starts[m])
      starts[m] = LINK_START_NS + (starts[m] + 0.3 * random_real()) * 6.4;
    stream_40g(members, starts, 1, 40);
    for (int m = 0; m < 4; m++)
      write_lane(4 + m, MODE_40G, RATE_10G, 23'(PCIE_SEED[4 + m]), MARKER_40G[m]);
    setup_single_lanes(8'h0F);
    write_link(8'hF0, 1);
    apply_ok();
    wait_lanes_ready(8'hFF, 3000.0);
    wait_aligned(8'hF0, 2000.0);
    trigger_a_then_b(random_below(4), 4 + random_below(4), 2, 3, 12, 80.0);
    wait_ns(60.0);
    reg_expect(REG_LINK_STAT, 32'hF001, 32'hFF03, "LINK_STAT of an aligned link");
    lanes_stopped = 1;
    check_histories(8'hF0, 40, 40);
    check_histories(8'h0F, 8, 0);
  endtask

  // ==========================================================================
  // Run: two_links
  // ==========================================================================

  // A four-lane 128b/130b link on lanes 0, 1, 4 and 6, deskewed at the top
  // with lane 4 the latest, and a 40GBASE-R link at 10.3125 Gb/s on the
  // other lanes outside it, whose lanes pass blocks as they arrive. Every
  // lane's 256 entries are read back. A SKP ordered set comes every 20 rows
  // and every second one is followed by an EIEOS. The run ends with
  // lock_wait on lanes 0, 1, 4 and 6 after their lane resets.
  task automatic run_two_links();
    int  pcie [$];
    int  other [$];
    real starts [$];
    real other_starts [$];
    int  lengths [$];
    bit [129:0] b_value;
    pcie    = '{0, 1, 4, 6};
    other   = '{2, 3, 5, 7};
    lengths = '{130, 162, 98, 194, 66};
    starts = '{0.4, 1.5, 2.6, 0.9};
    for (int m = 0; m < 4; m++) begin
      starts[m] = LINK_START_NS + (starts[m] + 0.3 * random_real()) * 16.25;
      other_starts.push_back(random_real() * 4.0);
    end
    detail_stride = 8;
    stream_pcie(pcie, starts, 20, 40, lengths);
    stream_40g(other, other_starts, 0, 64);
    for (int m = 0; m < 4; m++) begin
      write_lane(pcie[m], MODE_PCIE, RATE_PCIE, 23'(PCIE_SEED[pcie[m]]), 24'h0);
      write_lane(other[m], MODE_40G, RATE_10G, 23'(PCIE_SEED[other[m]]), MARKER_40G[m]);
    end
    write_link(8'h53, 2);
    b_value = special_value(1);
    write_pattern(1, b_value, exact_mask(1), 12'h002);
    write_sequencer(4'b0000, 4'b0010, 1'b1, 1'b1, 0, 3);
    apply_ok();
    wait_lanes_ready(8'hFF, 3000.0);
    wait_aligned(8'h53, 2000.0);

    // Fill every history before the trigger
    wait_ns(256.0 * 16.25 + 200.0);
    trigger_allowed = 1;
    b_id = request_special(1, b_value);
    wait_special(b_id, 2000.0);
    expect_trigger(1, b_id, 2000.0);
    trigger_allowed = 0;
    wait_ns(100.0);
    lanes_stopped = 1;
    check_histories(8'h53, ENTRIES, 16);
    check_histories(8'hAC, ENTRIES, 8);

    // Arming again clears every pointer and the wrap flag. The apply needs
    // the lanes, which then record a few blocks.
    lanes_stopped = 0;
    apply_ok();
    for (int lane = 0; lane < 8; lane++) begin
      bit [31:0] pointer;
      core_read(reg_hist_ptr(lane), pointer);
      if (pointer[16:8] != 0 || pointer[7:0] > 8'd64)
        fail($sformatf("lane %0d HIST_PTR %05h after arming again", lane, pointer));
    end

    // The other link is not checked again, and its lane clocks are held
    lanes_held = 8'hAC;

    // A trigger beyond core cycle 65,536 takes the timestamp across the low
    // word of the timebase. The lane clocks were held for the readback, so
    // every lane is reset to measure its offset again.
    fork
      pulse_lane_reset(0, LANE_RESET_CYCLES);
      pulse_lane_reset(1, LANE_RESET_CYCLES);
      pulse_lane_reset(4, LANE_RESET_CYCLES);
      pulse_lane_reset(6, LANE_RESET_CYCLES);
    join
    ahb.align();
    wait_lanes_ready(8'h53, 3000.0);
    wait_aligned(8'h53, 3000.0);
    if ($realtime - core_release_edges[0] < 65600.0)
      fail("the late trigger comes before core cycle 65,536");
    trigger_allowed = 1;
    b_id = request_special(1, b_value);
    wait_special(b_id, 2000.0);
    expect_trigger(1, b_id, 2000.0);
    trigger_allowed = 0;
    hunt_on_two_kinds();

    // The same lanes as a new link from their resets, with a lock wait
    clear_streams();
    fork
      pulse_lane_reset(0, LANE_RESET_CYCLES);
      pulse_lane_reset(1, LANE_RESET_CYCLES);
      pulse_lane_reset(4, LANE_RESET_CYCLES);
      pulse_lane_reset(6, LANE_RESET_CYCLES);
    join
    ahb.align();
    lock_wait_link($realtime + LINK_START_NS);
  endtask

  // A link of lanes 0 and 4 hunts over a row in which lane 0 sends data in
  // place of the SKP ordered set that the EIEOS follows. Lane 0 holds that
  // EIEOS before the SKP of lane 4, about two blocks later, reaches the
  // deskew. The SKP, held last and without eb_gap, is dropped, and the link
  // aligns on the EIEOS without a skew beyond the range. Slots of the old
  // link that are still on their way to the matcher at the apply are
  // recorded ahead of the new link's slot 0. The old link is aligned when
  // LINK changes, so the new link's first alignment is not a realignment.
  task automatic hunt_on_two_kinds();
    int        group;
    int        row;
    int        entry;
    bit [31:0] pointer;
    bit [31:0] word4;
    group = lane_group[0];
    row   = groups[group].rows + 20;
    row  += (59 - row % 40) % 40;
    groups[group].no_skp_row   = row;
    groups[group].no_skp_lanes = 8'h01;
    ahb.align();
    reg_expect(REG_LINK_STAT, 32'h5301, 32'hFF01, "LINK_STAT before the LINK change");

    // Apply about ten rows ahead, long after both lanes passed the SKP
    // twenty rows before
    while (groups[group].rows < row - 12)
      #(16.25);
    ahb.align();
    write_link(8'h11, 2);
    write_sequencer(4'b0000, 4'b0000, 1'b0, 1'b1, 0, 0);
    apply_ok();
    wait_aligned(8'h11, 2000.0);
    reg_expect(REG_LINK_STAT, 32'h1101, 32'hFF07, "LINK_STAT after a hunt over markers of two kinds");
    for (int lane = 0; lane < 8; lane += 4) begin
      core_read(reg_hist_ptr(lane), pointer);
      entry = 0;
      word4 = '1;
      while (entry < int'(pointer[7:0]) && entry < 4 && word4[31:16] != 0) begin
        core_read(reg_history(lane, entry, 4), word4);
        entry += 1;
      end
      if (word4[31:16] != 0 || word4[5:2] != {1'b1, KIND_EIEOS})
        fail($sformatf("lane %0d: link slot 0 is not the EIEOS after row %0d, HIST_PTR %05h, entry %0d word 4 %08h",
                       lane, row, pointer, entry - 1, word4));
    end
  endtask

  // ==========================================================================
  // Run: deskew_range
  // ==========================================================================

  // Skew of the full deskew range with no block lost, then a skew beyond it,
  // which is flagged and never aligns. A B block on the latest lane fixes
  // core cycle 0, so that the lane offsets are also held to core time.
  // Lanes 4 to 7 are not used, and their clocks are held.
  localparam int RANGE_POST = 56;

  task automatic run_deskew_range();
    int         members [$];
    real        starts [$];
    bit [31:0]  status;
    int         latest;
    int         earliest;
    bit [129:0] b_value;
    members  = '{0, 1, 2, 3};
    latest   = random_below(4);
    earliest = (latest + 1 + random_below(3)) % 4;
    for (int m = 0; m < 4; m++) begin
      if (m == latest)
        starts.push_back(LINK_START_NS + 6.4 * real'(DESKEW_RANGE));
      else if (m == earliest)
        starts.push_back(LINK_START_NS);
      else
        starts.push_back(LINK_START_NS + random_real() * 6.4 * real'(DESKEW_RANGE));
    end
    stream_40g(members, starts, 1, 48);
    for (int m = 0; m < 4; m++)
      write_lane(m, MODE_40G, RATE_10G, 23'(PCIE_SEED[m]), MARKER_40G[m]);
    write_link(8'h0F, 1);
    b_value = special_value(latest);
    write_pattern(0, b_value, exact_mask(latest), 12'(1 << latest));
    write_sequencer(4'b0000, 4'b0001, 1'b1, 1'b1, 0, RANGE_POST);
    apply_ok();
    lanes_held = 8'hF0;
    wait_lanes_ready(8'h0F, 3000.0);
    wait_aligned(8'h0F, 2000.0);

    // The B block follows alignment closely, so the frozen history still
    // starts at the first slot
    trigger_allowed = 1;
    b_id = request_special(latest, b_value);
    wait_special(b_id, 2000.0);
    expect_trigger(latest, b_id, 2000.0);
    trigger_allowed = 0;
    wait_ns(6.4 * 60.0);
    reg_expect(REG_LINK_STAT, 32'h0F01, 32'hFF03, "LINK_STAT within the deskew range");

    // POST is staged unchanged, because the history check counts it
    write_sequencer(4'b0000, 4'b0001, 1'b1, 1'b0, 0, RANGE_POST);
    apply_ok();

    // Three more blocks on the latest lane take it past the range
    extra_blocks[latest] = 3;
    wait_ns(6.4 * 48.0 * 3.0);
    core_read(REG_LINK_STAT, status);
    if (status[0] || !status[1])
      fail($sformatf("LINK_STAT %08h with skew beyond the range", status));
    wait_ns(6.4 * 48.0);
    core_read(REG_LINK_STAT, status);
    if (status[0])
      fail($sformatf("link aligned with skew beyond the range, LINK_STAT %08h", status));

    // The history from the first slot on froze POST blocks after the trigger
    lanes_stopped = 1;
    detail_stride = 2;
    short_allowed = 1;
    check_histories(8'h0F, ENTRIES, 0);
  endtask

  // ==========================================================================
  // Run: realign
  // ==========================================================================

  localparam int REALIGN_MARKERS = 32;
  localparam int CLEAR_STEPS     = 4;

  // Core resets released 11.4 to 15.0 ns before lane 3 writes its marker,
  // lane 3 being the last member. The clear handshake takes about 16 core
  // cycles, so some of them end between that marker and the block before
  // it. The marker is then lane 3's first block after the reset and carries
  // eb_gap, no block of lane 3 has loaded the cleared descrambler state,
  // and the first 58 payload bits of lane 0's first block after the marker
  // follow zeros. Otherwise that block is exact.
  task automatic core_resets_at_marker();
    int         last;
    int         row;
    real        block_ns;
    real        marker_write;
    real        release_ns;
    int         cleared;
    bit [31:0]  pointer;
    bit [31:0]  word [5];
    bit [31:0]  gap_word;
    int         index;
    bit [63:0]  expected;
    bit [63:0]  payload;
    block_ns = 66.0 * bit_ns[3];
    cleared  = 0;
    for (int step = 0; step < CLEAR_STEPS; step++) begin
      // Next marker row that ends at least 60 ns from now
      last = blocks[3].size() - 1;
      row  = blocks[3][last].row + int'(($realtime + 60.0 - first_bit_ns(3, last)) / block_ns);
      row  = (row + REALIGN_MARKERS - 1) / REALIGN_MARKERS * REALIGN_MARKERS;
      marker_write = first_bit_ns(3, last) + real'(row - blocks[3][last].row + 1) * block_ns + 14.0;
      release_ns   = marker_write - 11.4 - 1.2 * real'(step);
      #(release_ns - 25.5 * period_ns - $realtime);
      core_rst_n    = 1'b0;
      core_reset_ns = $realtime;
      #(25.5 * period_ns);
      core_rst_n = 1'b1;
      ahb.align();
      wait_aligned(8'h0F, 2000.0);
      wait_ns(40.0);

      core_read(reg_hist_ptr(0), pointer);
      if (pointer[7:0] < 2) begin
        fail($sformatf("lane 0 HIST_PTR %05h after the link aligned", pointer));
        continue;
      end
      core_read(reg_history(3, 0, 4), gap_word);
      if (!gap_word[5])
        fail($sformatf("lane 3 entry 0 after a core reset is not a marker, word 4 %08h", gap_word));
      core_read(reg_history(0, 0, 0), word[0]);
      core_read(reg_history(0, 0, 1), word[1]);
      index = -1;
      for (int i = 0; i < blocks[0].size(); i++)
        if (blocks[0][i].marker && blocks[0][i].seen[63:0] == {word[1], word[0]})
          index = i + 1;
      if (index < 0 || index >= blocks[0].size()) begin
        fail($sformatf("lane 0 entry 0 after a core reset is no marker of the stream (%08h %08h)", word[1],
                       word[0]));
        continue;
      end
      for (int w = 0; w < 3; w++)
        core_read(reg_history(0, 1, w), word[w]);
      payload  = 64'({word[2][1:0], word[1], word[0]} >> 2);
      expected = blocks[0][index].seen[65:2];
      note($sformatf("core reset released %0.1f ns before lane 3 writes its marker, marker gap %0b",
                     marker_write - release_ns, gap_word[6]));
      if (gap_word[6]) begin
        cleared += 1;
        expected = descramble_66(blocks[0][index].line[65:2], 58'd0);
      end
      if (payload != expected)
        fail($sformatf("lane 0 block %0d after a core reset, lane 3 marker gap %0b: payload %016h, expected %016h",
                       index, gap_word[6], payload, expected));
    end
    note($sformatf("%0d of %0d core resets left lane 3's marker first", cleared, CLEAR_STEPS));
    if (cleared == 0)
      fail("no core reset left lane 3's marker as its first block");
  endtask

  // Core resets around the marker of the last member, then a member lane
  // reset alone, which takes the link out of alignment. It realigns, and the
  // link slots and descrambling are right after it. The members lie within
  // a third of a block, lane 3 the latest. Lanes 6 and 7 are not used, and
  // their clocks are held. The configuration is applied a second time
  // before any lane has lock, so the first alignment is not a realignment.
  task automatic run_realign();
    int        members [$];
    real       starts [$];
    bit [31:0] status;
    int        victim;
    members = '{0, 1, 2, 3};
    for (int m = 0; m < 3; m++)
      starts.push_back(LINK_START_NS + random_real() * 6.4 * 0.25);
    starts.push_back(LINK_START_NS + 6.4 * 0.3);
    stream_40g(members, starts, 1, REALIGN_MARKERS);
    for (int m = 0; m < 4; m++)
      write_lane(m, MODE_40G, RATE_10G, 23'(PCIE_SEED[m]), MARKER_40G[m]);
    setup_single_lanes(8'h30);
    write_link(8'h0F, 1);
    write_sequencer(4'b0000, 4'b0000, 1'b0, 1'b1, 0, 0);
    apply_ok();
    apply_ok();
    lanes_held = 8'hC0;
    wait_lanes_ready(8'h3F, 3000.0);
    wait_aligned(8'h0F, 2000.0);
    reg_expect(REG_LINK_STAT, 32'h0F01, 32'hFF07, "LINK_STAT at the first alignment");
    core_resets_at_marker();
    wait_lanes_ready(8'h3F, 3000.0);

    victim = random_below(4);
    pulse_lane_reset(victim, LANE_RESET_CYCLES);
    ahb.align();
    core_read(REG_LINK_STAT, status);
    if (status[0] && status[8 + victim])
      fail($sformatf("LINK_STAT %08h: still aligned with lane %0d just reset", status, victim));
    wait_lanes_ready(8'h0F, 3000.0);
    wait_aligned(8'h0F, 2000.0);
    reg_expect(REG_LINK_STAT, 32'h0F05, 32'hFF05, "LINK_STAT after realignment");
    trigger_a_then_b(4 + random_below(2), random_below(4), 3, 0, 8, 60.0);
    wait_ns(60.0);
    lanes_stopped = 1;
    check_histories(8'h0F, 32, 32);
  endtask

  // ==========================================================================
  // Run: lock_sweep
  // ==========================================================================

  localparam int SWEEP_EVERY = 64;
  localparam int SWEEP_SLIPS = 69;
  localparam int SWEEP_STEPS = 66;

  // Time of the bit that a slip inserts ahead of a row
  task automatic slip_time(int lane, int row, output real slip_ns);
    int index;
    while (groups[lane_group[lane]].rows <= row)
      #(10.0);
    index = row_block(lane, row);
    slip_ns = first_bit_ns(lane, index) - bit_ns[lane];
  endtask

  // Reads a lane's HIST_PTR while the lane records nothing: after the 15
  // blocks at the old offset and before the lock block of the new one.
  // Returns the slip whose pause was used.
  task automatic read_in_pause(int lane, int first_row, int step_in, output int step, output bit [7:0] next);
    real       slip_ns;
    real       block_ns;
    bit [31:0] pointer;
    block_ns = 66.0 * bit_ns[lane];
    step     = step_in;
    forever begin
      slip_time(lane, first_row + SWEEP_EVERY * step, slip_ns);
      if ($realtime < slip_ns + 58.0 * block_ns)
        break;
      step += 1;
    end
    if ($realtime < slip_ns + 17.0 * block_ns + 30.0)
      #(slip_ns + 17.0 * block_ns + 30.0 - $realtime);
    ahb.align();
    core_read(reg_hist_ptr(lane), pointer);
    next = pointer[7:0];
    if ($realtime > slip_ns + 63.0 * block_ns)
      fail($sformatf("lane %0d: HIST_PTR read after the pause of slip %0d", lane, step));
  endtask

  // Every lane as a raw 64b/66b lane that slips by one inserted bit every 64
  // blocks, so that lock visits all 66 offsets on every lane. After a slip
  // the headers at the old offset are invalid, so the lane presents 15
  // blocks there and loses lock at the 16th. The headers at the new offset
  // are valid from the slip on, so lock returns at its 64th block, the last
  // before the next slip. Each slip thus adds exactly 16 history entries.
  // At 10.2 and 11.89 Gb/s the bit count of a lane cycle follows no short
  // period of blocks, so the header of every offset arrives at every
  // position of the cycle's bits.
  //
  // The lines first carry no valid frame (push_hunt_line). An invalid header
  // at the oldest bit of a lane cycle reaches every offset's count there,
  // which must keep the lanes from locking and recording. Lane 1 runs at
  // 11.89 Gb/s rather than 11.9 because there every offset meets such a
  // header within 29 headers, against up to 64 at 11.9 Gb/s.
  //
  // The lanes are outside any link and share one clock phase.
  localparam real HUNT_NS = 1400.0;

  task automatic run_lock_sweep();
    int        id [8];
    int        first_row;
    int        skp [$];
    int        base_step [8];
    bit [7:0]  base_next [8];
    int        last_step [8];
    bit [7:0]  last_next [8];
    bit [19:0] rate;
    real       hunt_end;
    bit [31:0] pointer;
    first_row = 0;
    hunt_end  = $realtime + HUNT_NS;
    for (int lane = 0; lane < 8; lane++) begin
      id[lane]  = add_group(CODING_40G, '{lane}, 0, 0, 0, skp);
      rate      = lane == 1 ? RATE_HUNT : RATE_SWEEP;
      groups[id[lane]].slip_every = SWEEP_EVERY;
      bit_ns[lane]     = 65536.0 / real'(rate);
      line_start[lane] = random_real() * 2.0;
      push_hunt_line(lane, hunt_end);
      write_lane(lane, MODE_40G, rate, 23'(PCIE_SEED[lane]), MARKER_40G[lane % 4]);
    end
    write_link(8'h00, 0);
    write_sequencer(4'b0000, 4'b0000, 1'b0, 1'b1, 0, 0);
    apply_ok();

    // No lane has recorded a block by the end of the line with no frame. A
    // lane that locked at the first chance would have done so about 420 ns
    // after the apply, so the check must come at least 500 ns after it.
    if ($realtime < hunt_end - 330.0)
      wait_ns(hunt_end - 330.0 - $realtime);
    if ($realtime < last_apply_ns + 500.0)
      fail($sformatf("line with no frame checked %0.0f ns after the apply", $realtime - last_apply_ns));
    for (int lane = 0; lane < 8; lane++) begin
      core_read(reg_hist_ptr(lane), pointer);
      if (pointer[16:0] != 0)
        fail($sformatf("lane %0d HIST_PTR %05h while its line holds no valid frame", lane, pointer));
    end
    if ($realtime > hunt_end)
      fail("the line with no frame ended before its check");
    wait_lanes_ready(8'hFF, 4000.0);
    for (int lane = 0; lane < 8; lane++)
      if (groups[id[lane]].rows + 4 > first_row)
        first_row = groups[id[lane]].rows + 4;
    for (int lane = 0; lane < 8; lane++) begin
      groups[id[lane]].slip_row   = first_row;
      groups[id[lane]].slips_left = SWEEP_SLIPS + (lane == 1 ? 12 : 0);
    end

    for (int lane = 0; lane < 8; lane++)
      read_in_pause(lane, first_row, 1, base_step[lane], base_next[lane]);
    for (int lane = 0; lane < 8; lane++)
      read_in_pause(lane, first_row, base_step[lane] + SWEEP_STEPS, last_step[lane], last_next[lane]);
    for (int lane = 0; lane < 8; lane++) begin
      int expected;
      expected = (16 * (last_step[lane] - base_step[lane])) % ENTRIES;
      if (last_step[lane] >= SWEEP_SLIPS + (lane == 1 ? 12 : 0))
        fail($sformatf("lane %0d: sweep ended before its last pause", lane));
      else if (8'(last_next[lane] - base_next[lane]) != 8'(expected))
        fail($sformatf("lane %0d: %0d entries over slips %0d to %0d, expected %0d modulo 256", lane,
                       8'(last_next[lane] - base_next[lane]), base_step[lane], last_step[lane], expected));
    end
    note($sformatf("lock swept over slips %0d to %0d on lane 0", base_step[0], last_step[0]));
  endtask

  // ==========================================================================
  // Run: pcie_slips
  // ==========================================================================

  // Slips ahead of successive EIEOS. A block of 130 bits or a SKP moves the
  // line by 2 bits modulo 8, so with an EIEOS every 9 rows and these slips
  // any ten EIEOS in a row end at all eight bit positions of the 8-bit lane
  // cycle, and nine of them re-align. At most seven slips fall in the 64
  // blocks of a loss window, one short of the mode 3 loss threshold.
  localparam int SLIP_EVERY   = 9;
  localparam int SLIP_ENTRIES = 104;
  localparam int SLIP_BITS [10] = '{6, 1, 20, 3, 0, 2, 1, 1, 1, 1};

  // Eight 128b/130b lanes outside a link. Every 9 rows run data, data, SKP,
  // SKP, EIEOS, data, SKP, SKP, SKP, so data follows data, an EIEOS and a
  // SKP, and SKP follow data and other SKP. Each end position of the lane
  // cycle takes the SKP lengths in turn. Most EIEOS have 1 to 20 bits
  // inserted ahead of them, and the scrambler restarts at every SKP after a
  // data block. Any 99 entries in a row then hold every SKP length ending at
  // every bit of the lane cycle, which the last 104 entries of every lane
  // must show. The lanes are outside any link and share one clock phase.
  localparam bit [15:0] SLIP_SKP_ROWS = 16'b0000_0001_1100_1100;

  // Lanes 2 and 7 replace rows 0, 1, 3, 7 and 8 with SKP lookalikes, and
  // row 1 always carries the long head. Row 6 is data, so their rows run L,
  // H, SKP, L, EIEOS, data, data, L, L. A SKP then follows a long head in
  // every 9 rows, and a long head follows a long head where row 0 takes its
  // turn. All 256 entries of these lanes are read. Every kind of lookalike,
  // and a SKP of every length straight after a long head, must come back on
  // each of them.
  localparam bit [7:0]  LOOKALIKE_LANES = 8'h84;
  localparam bit [15:0] LOOKALIKE_ROWS  = 16'b0000_0001_1000_1011;
  localparam bit [15:0] LONG_HEAD_ROWS  = 16'b0000_0000_0000_0010;

  // Without the SKP in row 6, the second data block after each EIEOS is the
  // only one on these lanes that is descrambled with an advanced LFSR.
  localparam bit [15:0] LOOKALIKE_SKP_ROWS = 16'b0000_0001_1000_1100;

  task automatic run_pcie_slips();
    int         id;
    int         lengths [$];
    int         b_lane_in;
    bit [129:0] b_value;
    lengths = '{66, 98, 130, 162, 194};
    for (int lane = 0; lane < 8; lane++) begin
      id = add_group(CODING_PCIE, '{lane}, 0, 0, SLIP_EVERY, lengths);
      groups[id].skp_rows = LOOKALIKE_LANES[lane] ? LOOKALIKE_SKP_ROWS : SLIP_SKP_ROWS;
      for (int k = 0; k < 10; k++)
        groups[id].eieos_slips.push_back(SLIP_BITS[(k + lane) % 10]);
      groups[id].lfsr_jumps  = 1;
      if (LOOKALIKE_LANES[lane]) begin
        groups[id].lookalike_rows = LOOKALIKE_ROWS;
        groups[id].long_head_rows = LONG_HEAD_ROWS;
      end
      bit_ns[lane]     = 1.0 / 8.0;
      line_start[lane] = random_real() * 2.0;
      write_lane(lane, MODE_PCIE, RATE_PCIE, 23'(PCIE_SEED[lane]), 24'h0);
    end
    write_link(8'h00, 0);
    b_lane_in = random_below(8);
    b_value   = special_value(b_lane_in);
    write_pattern(0, b_value, exact_mask(b_lane_in), 12'(1 << b_lane_in));
    write_pattern(3, '0, '0, {4'hB, ~LOOKALIKE_LANES});
    write_sequencer(4'b0000, 4'b1001, 1'b1, 1'b1, 0, 4);
    apply_ok();
    wait_lanes_ready(8'hFF, 4000.0);

    // Pattern 3 takes any ordered set other than EIEOS and SKP on the lanes
    // without lookalikes, where none are sent, so it must never trigger.
    // Fill the entries to be read with 16 rows to spare, then trigger on the
    // B block.
    wait_ns(real'(ENTRIES + 16) * 16.25);
    trigger_allowed = 1;
    b_id = request_special(b_lane_in, b_value);
    wait_special(b_id, 2000.0);
    expect_trigger(b_lane_in, b_id, 2000.0);
    trigger_allowed = 0;
    wait_ns(100.0);
    lanes_stopped = 1;
    detail_stride      = 4;
    whole_ordered_sets = 1;
    check_histories(~LOOKALIKE_LANES, SLIP_ENTRIES, 4);
    check_histories(LOOKALIKE_LANES, ENTRIES, 4);
    for (int lane = 0; lane < 8; lane++) begin
      if (!LOOKALIKE_LANES[lane])
        continue;
      for (int k = 0; k < 16; k++)
        if (!(lookalike_read[lane][k].or()))
          fail($sformatf("lane %0d: no %s read back", lane,
                         k == 0 ? "long SKP head" : $sformatf("near SKP head with symbol %0d changed", k)));
      for (int k = 0; k < 5; k++)
        if (!skp_after_head_read[lane][k])
          fail($sformatf("lane %0d: no SKP ordered set of %0d bits straight after a long SKP head read back",
                         lane, 66 + 32 * k));
    end
    for (int lane = 0; lane < 8; lane++)
      for (int k = 0; k < 5; k++)
        for (int position = 0; position < 8; position++)
          if (!LOOKALIKE_LANES[lane] && !skp_read[lane][k][position])
            fail($sformatf("lane %0d: no SKP ordered set of %0d bits ending at bit %0d of a lane cycle read back",
                           lane, 66 + 32 * k, position));
  endtask

  // ==========================================================================
  // Long window
  // ==========================================================================

  // The window end needs 32,769 blocks on the A lane. The count advances
  // only on the A lane clock and the core clock, so only that lane runs, at
  // 11.9 Gb/s, and the other lane clocks and HCLK are held between the
  // status reads. No block of a held lane is checked after that. The A lane
  // is also moved to the phase of the core clock, which is one of its legal
  // phases and lets both clocks share their time steps.
  localparam int WINDOW_LANE   = 2;
  localparam int WINDOW_LONG   = 'h8000;
  localparam int WINDOW_MARGIN = 64;

  task automatic long_window(int lane);
    int        a_id;
    int        a_index;
    real       a_first;
    real       block_ns;
    bit [31:0] status;
    arm_window(lane, WINDOW_LONG);
    lanes_held = 8'hFF;
    wait_ns(4.0);
    lane_phase[lane] = last_core_edge_ns;
    lanes_held = ~8'(1 << lane);
    if ($realtime < idle_to[lane])
      wait_ns(idle_to[lane] - $realtime);
    wait_lanes_ready(8'(1 << lane), 3000.0);

    // The B block comes one block after the window ends
    a_id = request_special(lane, a_block);
    wait_special(a_id, 2000.0);
    a_index = special_block(a_id);
    special_from[lane] = a_index + WINDOW_LONG + 1;
    b_id = request_special(lane, b_block);
    block_ns = 66.0 * bit_ns[lane];
    a_first  = first_bit_ns(lane, a_index);

    // Still in the window a few blocks before its end
    wait_hclk_held(a_first + real'(WINDOW_LONG - WINDOW_MARGIN) * block_ns - $realtime);
    core_read(REG_TRIG_STAT, status);
    if (status[2:0] != 3'b011)
      fail($sformatf("TRIG_STAT %08h %0d blocks before the end of a window of %0d blocks", status,
                     WINDOW_MARGIN, WINDOW_LONG));

    wait_hclk_held(a_first + real'(WINDOW_LONG + 2) * block_ns + 100.0 - $realtime);
    if (special_block(b_id) != a_index + WINDOW_LONG + 1)
      fail($sformatf("B block at %0d, %0d blocks after the A block expected", special_block(b_id),
                     WINDOW_LONG + 1));
    core_read(REG_TRIG_STAT, status);
    if (status[2:0] != 3'b001)
      fail($sformatf("TRIG_STAT %08h with the B block %0d blocks after the A block, WINDOW %0d", status,
                     WINDOW_LONG + 1, WINDOW_LONG));
  endtask

  // ==========================================================================
  // Run: rates
  // ==========================================================================

  task automatic arm_window(int lane, int window);
    bit [129:0] mask;
    a_block = special_value(lane);
    b_block = special_value(lane);
    mask    = holed_mask(lane);
    write_pattern(1, hidden_value(a_block, mask), mask, 12'(1 << lane));
    mask    = holed_mask(lane);
    write_pattern(2, hidden_value(b_block, mask), mask, 12'(1 << lane));
    write_sequencer(4'b0010, 4'b0100, 1'b0, 1'b1, window, 0);
    apply_ok();
  endtask

  // Sends the A block and the B block a number of blocks after it on the
  // same lane, so the window count at the B block is that number
  task automatic send_window_case(int lane, int blocks_after, bit expected);
    int        a_id;
    bit [31:0] status;
    a_id = request_special(lane, a_block);
    for (int k = 1; k < blocks_after; k++)
      void'(request_special(lane, special_value(lane)));
    trigger_allowed = expected;
    b_id = request_special(lane, b_block);
    wait_special(b_id, 2000.0);
    if (expected) begin
      expect_trigger(lane, b_id, 2000.0);
    end else begin
      wait_ns(100.0);
      core_read(REG_TRIG_STAT, status);
      if (status[2:0] != 3'b001)
        fail($sformatf("TRIG_STAT %08h with the B block %0d blocks after the A block, WINDOW %0d", status,
                       blocks_after, blocks_after - 1));
    end
    trigger_allowed = 0;
  endtask

  // Single 64b/66b lanes at rates from 4.5 to 11.9 Gb/s, some with levels
  // close to the threshold, A-then-B triggers at the edge of the window and
  // across two lanes, an idle line that must take every lane out of CDR
  // lock, and at the end a window of 8000h blocks on one lane.
  task automatic run_rates();
    bit [19:0] rates [8];
    real       swing [8];
    int        skp [$];
    int        id;
    bit [31:0] status;
    int        a_lane;
    int        b_lane_in;
    int        window;

    // Lane 1 runs at 5.15625 Gb/s, a legal rate that once gave single-bit
    // block errors
    rates = '{RATE_10G, 20'h52800, RATE_FAST, 20'h80000, 20'h48000, RATE_10G, RATE_10G, 20'h90000};
    swing = '{24.0, 80.0, 80.0, 60.0, 80.0, 40.0, 20.0, 80.0};
    for (int lane = 0; lane < 8; lane++) begin
      id = add_group(CODING_10G, '{lane}, 0, 0, 0, skp);
      bit_ns[lane]     = 65536.0 / real'(rates[lane]);
      line_start[lane] = random_real() * 2.0;
      level_low[lane]  = 128.5 - swing[lane];
      level_high[lane] = 128.5 + swing[lane];
      write_lane(lane, MODE_10G, rates[lane], 23'(PCIE_SEED[lane]), 24'h0);
    end
    write_link(8'h00, 0);
    apply_ok();
    wait_lanes_ready(8'hFF, 6000.0);
    wait_cdr_lock(8'hFF, 4000.0);

    // A B block WINDOW blocks after the A block on the same lane triggers,
    // and one block later it does not
    a_lane = random_below(8);
    window = 3 + random_below(6);
    arm_window(a_lane, window);
    send_window_case(a_lane, window, 1);

    // A seen is set only while armed
    id = request_special(a_lane, a_block);
    wait_special(id, 2000.0);
    wait_ns(100.0);
    reg_expect(REG_TRIG_STAT, 32'h4, 32'h7, "TRIG_STAT after an A block while disarmed");

    // An arming apply clears A seen. WINDOW is 0 in both applies, because
    // a window count beyond WINDOW would clear the flag anyway.
    arm_window(a_lane, 0);
    id = request_special(a_lane, a_block);
    wait_special(id, 2000.0);
    wait_a_seen(300.0);
    arm_window(a_lane, 0);
    reg_expect(REG_TRIG_STAT, 32'h1, 32'hF, "TRIG_STAT after an arming apply with A seen");

    // A window count beyond WINDOW clears A seen
    arm_window(a_lane, window);
    send_window_case(a_lane, window + 1, 0);

    // A and B on two lanes, with no block recorded after the trigger
    b_lane_in = (a_lane + 1 + random_below(7)) % 8;
    trigger_a_then_b(a_lane, b_lane_in, 1, 2, 0, 120.0);
    wait_ns(150.0);
    lanes_stopped = 1;
    check_histories(8'hFF, 16, 6);

    // Without crossings for more than 64 cycles every lane leaves CDR lock
    lanes_stopped = 0;
    for (int lane = 0; lane < 8; lane++) begin
      idle_from[lane] = $realtime;
      idle_to[lane]   = $realtime + 1000.0;
    end
    wait_ns(150.0);
    for (int lane = 0; lane < 8; lane++) begin
      core_read(reg_lane_stat(lane), status);
      if (status[1])
        fail($sformatf("lane %0d in CDR lock after 150 ns of idle line, LANE_STAT %08h", lane, status));
    end
    long_window(WINDOW_LANE);
  endtask

  // ==========================================================================
  // Run: lane_reset
  // ==========================================================================

  // One lane reset alone in mid-traffic. Its offset is measured again, and
  // the timestamps and trig_fine of its blocks stay within the bound.
  task automatic run_lane_reset();
    int        victim;
    int        a_lane;
    bit [31:0] status;
    bit [31:0] offset_before;
    victim = random_below(8);
    a_lane = (victim + 1 + random_below(7)) % 8;
    setup_single_lanes(8'hFF);
    write_link(8'h00, 0);
    apply_ok();
    wait_lanes_ready(8'hFF, 3000.0);
    arm_a_then_b(a_lane, victim, 1, 2, 6);
    core_read(reg_lane_offset(victim), offset_before);

    // Staging writes after the apply must not reach the lane when it reloads
    reg_write(reg_lane(victim, LANE_MODE), 32'(MODE_OFF));
    reg_write(reg_lane(victim, LANE_RATE), 32'(RATE_PCIE));
    pulse_lane_reset(victim, LANE_RESET_CYCLES);
    ahb.align();
    core_read(reg_lane_stat(victim), status);
    if (status[0])
      fail($sformatf("LANE_STAT %08h just after the lane reset", status));
    wait_lanes_ready(8'hFF, 3000.0);
    core_read(reg_lane_offset(victim), status);
    note($sformatf("lane %0d offset %04h before the reset, %04h after", victim, offset_before[15:0],
                   status[15:0]));
    reg_write(reg_lane(victim, LANE_MODE), 32'(MODE_10G));
    reg_write(reg_lane(victim, LANE_RATE), 32'(RATE_10G));
    send_a_then_b(a_lane, victim, 60.0);
    wait_ns(60.0);
    lanes_stopped = 1;
    check_histories(8'hFF & ~8'(1 << victim), 20, 20);

    // The victim's history runs from the arming through its reset
    detail_stride = 4;
    short_allowed = 1;
    check_histories(8'(1 << victim), ENTRIES, 20);
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================

  // A core reset alone in mid-traffic. The core runs on with the applied
  // patterns, staging writes made around the reset take effect only at the
  // next apply, and offsets and timestamps are right after it.
  task automatic run_core_reset();
    int         old_lane;
    int         new_lane;
    int         a_lane;
    bit [129:0] old_value;
    bit [129:0] new_value;
    bit [129:0] a_value;
    bit [31:0]  status;
    int         old_id;
    int         new_id;
    int         a_id;
    old_lane = random_below(8);
    new_lane = (old_lane + 1 + random_below(7)) % 8;
    a_lane   = random_below(8);
    setup_single_lanes(8'hFF);
    write_link(8'h00, 0);
    old_value = special_value(old_lane);
    new_value = special_value(new_lane);
    a_value   = special_value(a_lane);
    write_pattern(0, a_value, exact_mask(a_lane), 12'(1 << a_lane));
    write_pattern(1, old_value, exact_mask(old_lane), 12'(1 << old_lane));
    write_sequencer(4'b0001, 4'b0010, 1'b1, 1'b1, 0, 4);
    apply_ok();
    wait_lanes_ready(8'hFF, 3000.0);

    // A seen before the reset, which must clear it
    a_id = request_special(a_lane, a_value);
    wait_special(a_id, 2000.0);
    wait_a_seen(300.0);

    // Five staging writes of pattern 1, a core reset after the second
    reg_write(reg_value(1, 0), new_value[31:0]);
    reg_write(reg_value(1, 1), new_value[63:32]);
    pulse_core_reset(CORE_RESET_CYCLES);
    ahb.align();
    reg_write(reg_value(1, 2), new_value[95:64]);
    reg_write(reg_value(1, 3), new_value[127:96]);
    reg_write(reg_value(1, 4), 32'(new_value[129:128]));
    stage_value[1] = new_value;
    reg_write(reg_mask(1, 0), 32'hFFFFFFFF);
    reg_write(reg_mask(1, 1), 32'hFFFFFFFF);
    reg_write(reg_pattern_cfg(1), 32'(1 << new_lane));
    stage_mask[1] = exact_mask(new_lane);
    if (groups[lane_group[new_lane]].coding == CODING_PCIE)
      stage_mask[1] = '1;
    stage_cfg[1] = 12'(1 << new_lane);
    wait_lanes_ready(8'hFF, 3000.0);

    // The sequencer is armed again with the old pattern, so only the old
    // block triggers
    core_read(REG_TRIG_STAT, status);
    if (status[3:0] != 4'b0001)
      fail($sformatf("TRIG_STAT %08h after a core reset, expected armed and A seen cleared",
                     status));
    check_first_after_core_reset(core_reset_ns);
    new_id = request_special(new_lane, new_value);
    wait_special(new_id, 2000.0);
    wait_ns(100.0);
    trigger_allowed = 1;
    old_id = request_special(old_lane, old_value);
    wait_special(old_id, 2000.0);
    expect_trigger(old_lane, old_id, 2000.0);
    trigger_allowed = 0;
    wait_ns(60.0);
    check_histories(8'(1 << old_lane), 8, 8);

    // After the apply only the new pattern triggers
    apply_ok();
    old_id = request_special(old_lane, old_value);
    wait_special(old_id, 2000.0);
    wait_ns(100.0);
    trigger_allowed = 1;
    new_id = request_special(new_lane, new_value);
    wait_special(new_id, 2000.0);
    expect_trigger(new_lane, new_id, 2000.0);
    trigger_allowed = 0;
    wait_ns(60.0);
    lanes_stopped = 1;
    check_histories(8'hFF, 12, 12);
    held_core_resets();
  endtask

  // Core resets with every lane clock held from the moment the reset starts,
  // at five points of the 6.4 ns block period, so that on every lane some
  // start lands just after a block is written and before the read side has
  // taken it. No write side can see the reset and clear, so no block may be
  // presented after the reset, and the armed sequencer records nothing. The
  // clocks then resume and the handshake runs, after which the first block
  // that each lane records must carry eb_gap.
  localparam int HELD_STEPS = 5;

  task automatic held_core_resets();
    real       block_ns;
    real       start_ns;
    real       line_ns;
    bit [31:0] pointer;
    block_ns = 66.0 * bit_ns[0];
    resume_lanes();
    wait_ns(200.0);
    for (int step = 0; step < HELD_STEPS; step++) begin
      start_ns = line_start[0] + block_ns * ($ceil(($realtime + 20.0 - line_start[0]) / block_ns)
                                             + real'(step) / real'(HELD_STEPS));
      #(start_ns - $realtime);
      core_rst_n    = 1'b0;
      core_reset_ns = $realtime;
      lanes_stopped = 1;
      repeat (CORE_RESET_CYCLES)
        @(posedge core_clk);
      #(period_ns * 0.3);
      core_rst_n = 1'b1;
      wait_ns(60.0);
      for (int lane = 0; lane < 8; lane++) begin
        core_read(reg_hist_ptr(lane), pointer);
        if (pointer[16:0] != 0)
          fail($sformatf("lane %0d HIST_PTR %05h after a core reset with the lane clocks held", lane, pointer));
      end

      // The line resumes where it stopped, so the reset moves on with it
      line_ns = line_start[0];
      resume_lanes();
      wait_ns(100.0);
      lanes_stopped = 1;
      check_first_after_core_reset(core_reset_ns + line_start[0] - line_ns);
      resume_lanes();
    end
  endtask

  // The first block that each lane records after a core reset follows the
  // clear handshake, so it carries eb_gap and was not written before the
  // reset. The lane writes a block 13 lane cycles after the sample line of
  // its last bit, and 16 ns are allowed. The reset time is given on the
  // lines' time scale.
  task automatic check_first_after_core_reset(real reset_ns);
    bit [31:0] pointer;
    bit [31:0] word0;
    bit [31:0] word4;
    int        index;
    wait_ns(60.0);
    for (int lane = 0; lane < 8; lane++) begin
      core_read(reg_hist_ptr(lane), pointer);
      if (pointer[7:0] == 0 && !pointer[16]) begin
        fail($sformatf("lane %0d recorded nothing after the core reset", lane));
        continue;
      end
      core_read(reg_history(lane, 0, 0), word0);
      core_read(reg_history(lane, 0, 4), word4);
      if (!word4[6])
        fail($sformatf("lane %0d: first block after the core reset without eb_gap", lane));
      index = search_block(lane, word0);
      if (index >= 0 && end_ns(lane, index) + 16.0 < reset_ns)
        fail($sformatf("lane %0d: block %0d written before the core reset recorded after it", lane, index));
    end
  endtask

  // ==========================================================================
  // Run: hreset
  // ==========================================================================

  // Reset values, bus responses and an access in the first HCLK cycle after
  // hresetn
  task automatic run_hreset();
    bit [31:0] lane_words [8][5];
    bit [31:0] data;
    bit        error;
    bit [129:0] b_value;
    int        lane;
    lane = random_below(8);
    setup_single_lanes(8'hFF);
    write_link(8'h00, 0);
    b_value = special_value(lane);
    write_pattern(2, b_value, exact_mask(lane), 12'(1 << lane));
    write_sequencer(4'b0000, 4'b0100, 1'b1, 1'b1, 0, 2);
    reg_write(REG_LINK, 32'h0000_02A5);
    reg_expect(REG_LINK, 32'h0000_02A5, 32'h3FF, "LINK readback");
    write_link(8'h00, 0);
    apply_ok();

    // Every pattern and lane staging register keeps its own value
    for (int p = 0; p < 4; p++)
      write_pattern(p, {random64(), random64(), random64()}, {random64(), random64(), random64()},
                    12'(random64()));
    for (int other = 0; other < 8; other++) begin
      lane_words[other][0] = 32'(random64()) & 32'h3;
      lane_words[other][1] = 32'(random64()) & 32'hFFFFF;
      lane_words[other][2] = 32'(random64()) & 32'hFFFFF;
      lane_words[other][3] = 32'(random64()) & 32'h7FFFFF;
      lane_words[other][4] = 32'(random64()) & 32'hFFFFFF;
      for (int word = 0; word < 5; word++)
        reg_write(reg_lane(other, 4 * word), lane_words[other][word]);
    end
    check_pattern_registers("readback");
    for (int other = 0; other < 8; other++)
      for (int word = 0; word < 5; word++)
        reg_expect(reg_lane(other, 4 * word), lane_words[other][word], '1, "lane register readback");

    // Sizes other than a word end with ERROR and have no effect
    ahb.transfer(1'b1, REG_WINDOW, 32'h1234, 3'd1, data, error);
    if (!error)
      fail("halfword write answered OKAY");
    ahb.transfer(1'b0, REG_ID, 32'h0, 3'd0, data, error);
    if (!error)
      fail("byte read answered OKAY");
    ahb.transfer(1'b1, REG_WINDOW + 17'd2, 32'h1234, 3'd2, data, error);
    if (!error)
      fail("unaligned word write answered OKAY");
    reg_expect(REG_WINDOW, 32'h0, '1, "WINDOW after a halfword and an unaligned write");
    reg_expect(17'h00040, 32'h0, '1, "undefined address");
    reg_write(17'h00044, 32'hFFFFFFFF);
    reg_expect(17'h00044, 32'h0, '1, "undefined address after a write");
    ahb.foreign_cycle(REG_POST, 1'b1, 32'hFF);
    reg_expect(REG_POST, 32'h2, '1, "POST after a transfer to another slave");

    wait_lanes_ready(8'hFF, 3000.0);

    // hresetn for its minimum length, then a write in the first cycle after
    ahb.drive_reset(1'b0);
    ahb.idle(HRESET_CYCLES);
    ahb.drive_reset(1'b1);
    ahb.write_ok(REG_WINDOW, 32'h0000_0055);
    reg_expect(REG_WINDOW, 32'h55, '1, "WINDOW written in the first cycle after hresetn");
    reg_expect(REG_SEQ, 32'h0, '1, "SEQ after hresetn");
    reg_expect(REG_POST, 32'h0, '1, "POST after hresetn");
    clear_staging();
    check_pattern_registers("after hresetn");
    for (int lane_reg = 0; lane_reg < 8; lane_reg++) begin
      reg_expect(reg_lane(lane_reg, LANE_MODE), 32'h0, '1, "LANE_MODE after hresetn");
      reg_expect(reg_lane(lane_reg, LANE_RX), 32'h0008_4480, '1, "LANE_RX after hresetn");
      reg_expect(reg_lane(lane_reg, LANE_RATE), 32'h000A_5000, '1, "LANE_RATE after hresetn");
    end
    reg_expect(REG_APPLY_STAT, 32'h0, 32'h2, "APPLY_STAT after hresetn");

    // Every lane has reloaded mode 0, which the held-head latency run takes
    // as its start
    held_head_latency(lane);
  endtask

  // ==========================================================================
  // Run: held_head
  // ==========================================================================

  // One 128b/130b lane with the others off. Every 24th row is a long SKP
  // head (header and sixteen AAh) followed by data, which the lane holds
  // before it writes it as ORDERED_SET. Pattern 0 takes the head as set B
  // with B alone, and the sequencer is armed again after each trigger. At
  // each of three lane phases, a third of a core cycle apart, six heads in a
  // row trigger, then six data blocks with pattern 1 as set B, and every
  // latency must be within the limit.
  localparam int        HEAD_EVERY    = 24;
  localparam bit [31:0] HEAD_ROWS     = 32'h0000_0001;
  localparam int        HEAD_TRIGGERS = 6;
  localparam int        HEAD_PHASES   = 3;
  localparam real       LATENCY_LIMIT = 32.0;

  // The lane is reset across the stop, because its lock and offset belong
  // to the old phase
  task automatic move_lane_phase(int lane, real phase_ns);
    lanes_held[lane] = 1'b1;
    #(2.0 * period_ns);
    lane_rst_n[lane]      = 1'b0;
    lane_phase[lane]      = phase_ns;
    cycle_origin_ns[lane] = phase_ns;
    lanes_held[lane]      = 1'b0;
    wait_lane_edges(lane, LANE_RESET_CYCLES);
    #(period_ns * 0.3);
    lane_rst_n[lane] = 1'b1;
    ahb.align();
  endtask

  // An arming apply must not meet a head on its way to the matcher, so it
  // waits until no head ends from 50 ns before its start to HEAD_APPLY_NS
  // after it. The head that must trigger is then the first to end after the
  // apply starts.
  localparam real HEAD_APPLY_NS = 120.0;

  task automatic arm_for_head(int lane, output int index);
    real start_ns;
    real deadline;
    ensure_bits(lane, longint'(($realtime + 400.0 - line_start[lane]) / bit_ns[lane]));
    forever begin
      index = -1;
      for (int i = blocks[lane].size() - 1; i >= 0 && end_ns(lane, i) > $realtime - 50.0; i--)
        if (blocks[lane][i].lookalike == 1 && end_ns(lane, i) < $realtime + HEAD_APPLY_NS)
          index = i;
      if (index < 0)
        break;
      wait_ns(end_ns(lane, index) + 50.0 - $realtime);
    end
    start_ns = $realtime;
    apply_ok();
    if ($realtime > start_ns + HEAD_APPLY_NS)
      fail($sformatf("arming apply took %0.1f ns, more than the %0.0f ns kept clear of heads",
                     $realtime - start_ns, HEAD_APPLY_NS));

    // First head to end after the start
    deadline = $realtime + real'(2 * HEAD_EVERY) * 16.25;
    index    = -1;
    while (index < 0 && $realtime < deadline) begin
      for (int i = blocks[lane].size() - 1; i >= 0 && end_ns(lane, i) > start_ns; i--)
        if (blocks[lane][i].lookalike == 1)
          index = i;
      if (index < 0)
        #(10.0);
    end
    if (index < 0)
      fail($sformatf("lane %0d sent no long SKP head", lane));
  endtask

  task automatic held_head_latency(int lane);
    bit [129:0] head_value;
    bit [129:0] data_value;
    real        starts [$];
    int         lengths [$];
    int         index;
    int         data_id;
    int         count;
    real        phase_ns;
    real        relative;
    int         heads;
    int         data_blocks;
    real        head_min;
    real        head_max;
    real        data_min;
    real        data_max;

    clear_streams();
    starts = '{$realtime + random_real() * 2.0};
    stream_pcie('{lane}, starts, 0, HEAD_EVERY, lengths);
    groups[lane_group[lane]].lookalike_rows = HEAD_ROWS;
    groups[lane_group[lane]].long_head_rows = HEAD_ROWS;

    head_value[1:0] = 2'b01;
    for (int s = 0; s < 16; s++)
      head_value[2 + 8 * s +: 8] = 8'hAA;
    data_value = special_value(lane);
    write_link(8'h00, 0);
    write_lane(lane, MODE_PCIE, RATE_PCIE, 23'(PCIE_SEED[lane]), 24'h0);
    write_pattern(0, head_value, '1, {1'b1, KIND_ORDERED_SET, 8'(1 << lane)});
    write_pattern(1, data_value, exact_mask(lane), 12'(1 << lane));
    write_sequencer(4'b0000, 4'b0001, 1'b1, 1'b0, 0, 2);
    apply_ok();
    lanes_held = ~8'(1 << lane);

    for (int k = 0; k < HEAD_PHASES; k++) begin
      phase_ns = core_phase + period_ns * (real'(k) + 0.1 + 0.8 * random_real()) / real'(HEAD_PHASES);
      phase_ns = $floor(phase_ns * 1000.0 + 0.5) / 1000.0;
      relative = (phase_ns - core_phase) / period_ns;
      move_lane_phase(lane, phase_ns);
      wait_lanes_ready(8'(1 << lane), 3000.0);
      heads       = 0;
      data_blocks = 0;
      head_min    = 1.0e9;
      head_max    = 0.0;
      data_min    = 1.0e9;
      data_max    = 0.0;

      // Held heads, one every 24 rows
      write_sequencer(4'b0000, 4'b0001, 1'b1, 1'b1, 0, 2);
      for (int n = 0; n < HEAD_TRIGGERS; n++) begin
        arm_for_head(lane, index);
        if (index < 0)
          break;
        count = trigger_times.size();
        trigger_allowed = 1;
        expect_trigger_on(lane, index, 2000.0);
        trigger_allowed = 0;
        if (trigger_times.size() > count && last_latency >= 0.0) begin
          heads   += 1;
          head_min = last_latency < head_min ? last_latency : head_min;
          head_max = last_latency > head_max ? last_latency : head_max;
          if (last_latency > LATENCY_LIMIT)
            fail($sformatf("held SKP head on lane %0d at lane phase %0.3f: latency %0.2f cycles, limit %0.0f",
                           lane, relative, last_latency, LATENCY_LIMIT));
        end
      end

      // Data blocks
      write_sequencer(4'b0000, 4'b0010, 1'b1, 1'b1, 0, 2);
      for (int n = 0; n < HEAD_TRIGGERS; n++) begin
        apply_ok();
        count = trigger_times.size();
        trigger_allowed = 1;
        data_id = request_special(lane, data_value);
        wait_special(data_id, 2000.0);
        expect_trigger(lane, data_id, 2000.0);
        trigger_allowed = 0;
        if (trigger_times.size() > count && last_latency >= 0.0) begin
          data_blocks += 1;
          data_min = last_latency < data_min ? last_latency : data_min;
          data_max = last_latency > data_max ? last_latency : data_max;
          if (last_latency > LATENCY_LIMIT)
            fail($sformatf("data block on lane %0d at lane phase %0.3f: latency %0.2f cycles, limit %0.0f",
                           lane, relative, last_latency, LATENCY_LIMIT));
        end
      end

      if (heads < HEAD_TRIGGERS || data_blocks < HEAD_TRIGGERS)
        fail($sformatf("lane phase %0.3f: %0d triggers on held heads and %0d on data blocks, %0d each expected",
                       relative, heads, data_blocks, HEAD_TRIGGERS));
      $display("HELD_HEAD lane %0d phase %0.3f: held head latency %0.2f to %0.2f cycles (%0d), data block %0.2f to %0.2f cycles (%0d)",
               lane, relative, head_min, head_max, heads, data_min, data_max, data_blocks);
    end

    wait_ns(40.0);
    lanes_stopped      = 1;
    whole_ordered_sets = 1;
    check_histories(8'(1 << lane), 8, 8);
  endtask

  task automatic run_held_head();
    held_head_latency(random_below(8));
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  // Every reset alone at its minimum length in mid-traffic, with its start
  // swept over an apply toggle and a history read, and an access in the
  // first cycle after each.
  task automatic run_resets();
    bit [31:0] data;
    bit        error;
    bit        apply_error;
    int        lane;

    setup_single_lanes(8'hFF);
    write_link(8'h00, 0);
    write_sequencer(4'b0000, 4'b0000, 1'b0, 1'b1, 0, 0);
    apply_ok();
    wait_lanes_ready(8'hFF, 3000.0);

    // Lane resets swept over an apply, each lane in turn. The apply waits
    // for every lane, so its length sets the sweep.
    for (int step = 0; step < 40; step++) begin
      lane = step % 8;
      fork
        ahb.write(REG_APPLY, 32'h1, apply_error);
        begin
          wait_lane_edges(lane, step);
          pulse_lane_reset(lane, LANE_RESET_CYCLES);
        end
      join
      if (apply_error)
        fail($sformatf("APPLY with lane %0d in reset ended with ERROR", lane));
      ahb.idle(2);
    end

    // A lane reset released just before an HCLK edge, with a read of its
    // status in that first cycle
    for (lane = 0; lane < 8; lane++) begin
      lane_rst_n[lane] = 1'b0;
      wait_lane_edges(lane, LANE_RESET_CYCLES);
      ahb.align();
      lane_rst_n[lane] = 1'b1;
      ahb.read(reg_lane_stat(lane), data, error);
      if (error)
        fail($sformatf("LANE_STAT %0d read in the first cycle after its reset ended with ERROR", lane));
    end
    wait_lanes_ready(8'hFF, 3000.0);

    // Core resets swept over a history read
    for (int step = 0; step < 24; step++) begin
      fork
        ahb.read(reg_history(step % 8, 0, 4), data, error);
        begin
          repeat (step)
            @(posedge core_clk);
          pulse_core_reset(CORE_RESET_CYCLES);
        end
      join
      ahb.idle(1);
      core_read(REG_TRIG_STAT, data);
    end

    // Core resets swept over an apply; the response and APPLY_STAT agree
    for (int step = 0; step < 24; step++) begin
      fork
        ahb.write(REG_APPLY, 32'h1, apply_error);
        begin
          repeat (step)
            @(posedge core_clk);
          pulse_core_reset(CORE_RESET_CYCLES);
        end
      join
      ahb.idle(1);
      reg_read(REG_APPLY_STAT, data);
      if (data[1] != apply_error || data[0])
        fail($sformatf("APPLY_STAT %08h after an apply that ended with %s", data,
                       apply_error ? "ERROR" : "OKAY"));
    end

    // A core reset released just before an HCLK edge, with accesses from
    // that first cycle on. Core status may answer ERROR until the
    // synchroniser releases.
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES)
      @(posedge core_clk);
    ahb.align();
    core_rst_n = 1'b1;
    reg_expect(REG_ID, 32'h53545247, '1, "ID in the first cycle after a core reset");
    ahb.idle(4);
    ahb.read(REG_TRIG_STAT, data, error);
    if (error)
      fail("core status read ended with ERROR more than three HCLK cycles after the core reset");

    // An apply while the core is held in reset ends with ERROR
    core_rst_n = 1'b0;
    ahb.idle(2);
    ahb.write(REG_APPLY, 32'h1, error);
    if (!error)
      fail("APPLY during a core reset ended with OKAY");
    reg_expect(REG_APPLY_STAT, 32'h2, 32'h3, "APPLY_STAT after an apply during a core reset");
    ahb.read(REG_TRIG_STAT, data, error);
    if (!error)
      fail("core status read during a core reset ended with OKAY");
    ahb.align();
    core_rst_n = 1'b1;
    wait_lanes_ready(8'hFF, 3000.0);
    apply_ok();

    // hresetn swept over a history read and an apply, with a read in the
    // first cycle after each
    for (int step = 0; step < 14; step++) begin
      fork
        if (step % 2 == 0)
          ahb.read(reg_history(step % 8, 1, 5), data, error);
        else
          ahb.write(REG_APPLY, 32'h1, error);
        begin
          repeat (step / 2 + 1)
            @(posedge hclk);
          #(1.0);
          ahb.drive_reset(1'b0);
        end
      join
      ahb.idle(HRESET_CYCLES);
      ahb.drive_reset(1'b1);
      ahb.read_ok(REG_ID, data);
      if (data != 32'h53545247)
        fail($sformatf("ID %08h in the first cycle after hresetn", data));

      // The answer of a read that hresetn cut off must not be taken
      core_read(REG_TRIG_STAT, data);
      if (data[31:1] != 0)
        fail($sformatf("TRIG_STAT reads %08h after hresetn cut off a read", data));
    end

    // Every reset together at its minimum length
    fork
      pulse_lane_reset(0, LANE_RESET_CYCLES);
      pulse_lane_reset(1, LANE_RESET_CYCLES);
      pulse_lane_reset(2, LANE_RESET_CYCLES);
      pulse_lane_reset(3, LANE_RESET_CYCLES);
      pulse_lane_reset(4, LANE_RESET_CYCLES);
      pulse_lane_reset(5, LANE_RESET_CYCLES);
      pulse_lane_reset(6, LANE_RESET_CYCLES);
      pulse_lane_reset(7, LANE_RESET_CYCLES);
      pulse_core_reset(CORE_RESET_CYCLES);
      begin
        ahb.drive_reset(1'b0);
        ahb.idle(HRESET_CYCLES);
        ahb.drive_reset(1'b1);
      end
    join
    ahb.align();
    reg_expect(REG_ID, 32'h53545247, '1, "ID after every reset together");

    // Everything still runs: program again and trigger across two lanes
    write_link(8'h00, 0);
    for (int other = 0; other < 8; other++)
      write_lane(other, MODE_10G, RATE_10G, 23'(PCIE_SEED[other]), 24'h0);
    apply_ok();
    wait_lanes_ready(8'hFF, 3000.0);
    trigger_a_then_b(random_below(4), 4 + random_below(4), 2, 1, 4, 60.0);
    wait_ns(40.0);
    lanes_stopped = 1;
    check_histories(8'hFF, 10, 0);
  endtask

  // ==========================================================================
  // Run: deskew_sweep
  // ==========================================================================

  // One link at one inter-lane skew, outside CI. The earliest member starts
  // at LINK_START_NS, the latest +skew blocks later and the others at random
  // points between, every lane clock at its own random phase. The sequencer
  // is armed before the link aligns, so each member's history holds every
  // slot from the alignment marker to POST blocks after a B block on a
  // random member, and every entry is read whole and checked.
  localparam int SWEEP_MARKERS   = 48;
  localparam int SWEEP_AFTER     = 80;
  localparam int SWEEP_POST      = 96;
  localparam int MARKERS_40GBASE = 16384;

  string    sweep_case = "66b_x4";
  int       sweep_skew = 0;
  bit [7:0] sweep_members;
  int       sweep_list [$];
  real      sweep_block_ns;

  function automatic string phase_text();
    string text;
    text = $sformatf("core %0.3f lanes", core_phase);
    for (int lane = 0; lane < 8; lane++)
      text = {text, $sformatf(" %0.3f", lane_phase[lane])};
    return text;
  endfunction

  // Line starts of the members: earliest and latest skew blocks apart
  function automatic void sweep_starts(int skew, ref real starts [$], output int latest);
    int earliest;
    starts.delete();
    latest   = random_below(sweep_list.size());
    earliest = (latest + 1 + random_below(sweep_list.size() - 1)) % sweep_list.size();
    foreach (sweep_list[m]) begin
      if (m == latest)
        starts.push_back(LINK_START_NS + sweep_block_ns * real'(skew));
      else if (m == earliest)
        starts.push_back(LINK_START_NS);
      else
        starts.push_back(LINK_START_NS + random_real() * sweep_block_ns * real'(skew));
    end
  endfunction

  task automatic setup_sweep_link(int skew, int marker_every, output int latest);
    real starts [$];
    int  lengths [$];
    int  coding;
    sweep_list.delete();
    sweep_members = '0;
    case (sweep_case)
      "66b_x4":  sweep_list = '{0, 3, 4, 7};
      "66b_x8":  sweep_list = '{0, 1, 2, 3, 4, 5, 6, 7};
      "pcie_x8": sweep_list = '{0, 1, 2, 3, 4, 5, 6, 7};
      "40g":     sweep_list = '{1, 2, 5, 6};
      default:   fail($sformatf("no deskew case named %s", sweep_case));
    endcase
    foreach (sweep_list[m])
      sweep_members[sweep_list[m]] = 1'b1;
    if (sweep_case == "pcie_x8") begin
      sweep_block_ns = 130.0 / 8.0;
      lengths        = '{130, 162, 98, 194, 66};
      sweep_starts(skew, starts, latest);
      stream_pcie(sweep_list, starts, 20, 60, lengths);
      foreach (sweep_list[m])
        write_lane(sweep_list[m], MODE_PCIE, RATE_PCIE, 23'(PCIE_SEED[sweep_list[m]]), 24'h0);
      coding = 2;
    end else begin
      sweep_block_ns = 66.0 / 10.3125;
      sweep_starts(skew, starts, latest);
      stream_40g(sweep_list, starts, 1, marker_every);
      foreach (sweep_list[m])
        write_lane(sweep_list[m], MODE_40G, RATE_10G, 23'(PCIE_SEED[sweep_list[m]]), MARKER_66[m]);
      coding = 1;
    end
    for (int lane = 0; lane < 8; lane++)
      if (!sweep_members[lane])
        write_lane(lane, MODE_OFF, RATE_10G, 23'(PCIE_SEED[lane]), 24'h0);
    write_link(sweep_members, coding);
    latest = sweep_list[latest];
  endtask

  // Every member's history starts at the alignment marker in slot 0, and
  // all members hold the same number of entries
  task automatic check_from_alignment(bit [7:0] members, output int entries);
    bit [31:0] pointer;
    bit [31:0] word4;
    int        first;
    entries = -1;
    for (int lane = 0; lane < 8; lane++) begin
      if (!members[lane])
        continue;
      core_read(reg_hist_ptr(lane), pointer);
      if (pointer[16])
        fail($sformatf("lane %0d history wrapped, HIST_PTR %05h", lane, pointer));
      if (entries < 0)
        entries = int'(pointer[7:0]);
      else if (int'(pointer[7:0]) != entries)
        fail($sformatf("lane %0d holds %0d entries, the first member %0d", lane, pointer[7:0], entries));
      core_read(reg_history(lane, 0, 4), word4);
      if (!word4[5] || word4[31:16] != 0)
        fail($sformatf("lane %0d entry 0 is not the alignment marker, word 4 %08h", lane, word4));
      for (int entry = 1; entry < 3; entry++) begin
        core_read(reg_history(lane, entry, 4), word4);
        if (int'(word4[31:16]) != entry)
          fail($sformatf("lane %0d entry %0d in slot %0d", lane, entry, word4[31:16]));
      end
    end
  endtask

  task automatic run_deskew_sweep();
    int         latest;
    int         b_lane_in;
    int         marker_every;
    int         entries;
    bit [129:0] b_value;
    real        first_marker_ns;
    void'($value$plusargs("case=%s", sweep_case));
    void'($value$plusargs("skew=%d", sweep_skew));
    if (sweep_skew < 0 || sweep_skew > DESKEW_RANGE)
      fail($sformatf("skew of %0d blocks outside the deskew range of %0d", sweep_skew, DESKEW_RANGE));
    marker_every = sweep_case == "40g" ? MARKERS_40GBASE : SWEEP_MARKERS;
    setup_sweep_link(sweep_skew, marker_every, latest);
    b_lane_in = sweep_list[random_below(sweep_list.size())];
    b_value   = special_value(b_lane_in);
    write_pattern(0, b_value, exact_mask(b_lane_in), 12'(1 << b_lane_in));
    write_sequencer(4'b0000, 4'b0001, 1'b1, 1'b1, 0, SWEEP_POST);
    apply_ok();
    lanes_held = ~sweep_members;
    note($sformatf("deskew case %s, skew %0d blocks, latest lane %0d, B lane %0d, phases %s", sweep_case,
                   sweep_skew, latest, b_lane_in, phase_text()));
    wait_lanes_ready(sweep_members, 4000.0);

    // A 40GBASE-R link first aligns at the marker of row 16,384
    if (sweep_case == "40g") begin
      first_marker_ns = LINK_START_NS + sweep_block_ns * (real'(MARKERS_40GBASE) + real'(sweep_skew));
      wait_hclk_held(first_marker_ns - 2000.0 - $realtime);
      wait_aligned(sweep_members, 6000.0);
    end else begin
      wait_aligned(sweep_members, 4000.0);
    end
    reg_expect(REG_LINK_STAT, {16'd0, sweep_members, 8'h01}, 32'hFF03, "LINK_STAT within the deskew range");

    wait_ns(sweep_block_ns * real'(SWEEP_AFTER));
    trigger_allowed = 1;
    b_id = request_special(b_lane_in, b_value);
    wait_special(b_id, 4000.0);
    expect_trigger(b_lane_in, b_id, 4000.0);
    trigger_allowed = 0;
    wait_ns(sweep_block_ns * real'(SWEEP_POST + 8));
    reg_expect(REG_LINK_STAT, {16'd0, sweep_members, 8'h01}, 32'hFF07, "LINK_STAT at the end");

    lanes_stopped      = 1;
    detail_stride      = 1;
    short_allowed      = 1;
    whole_ordered_sets = sweep_case == "pcie_x8";
    check_from_alignment(sweep_members, entries);
    check_histories(sweep_members, ENTRIES, ENTRIES);
    for (int lane = 0; lane < 8; lane++)
      if (sweep_members[lane])
        reg_expect(reg_lane_stat(lane), 32'h0000_0009, 32'hFF0D, $sformatf("LANE_STAT %0d", lane));
    $display("DESKEW case %s skew %0d seed %0d entries %0d latency %0.2f phases %s", sweep_case, sweep_skew,
             seed, entries, worst_latency, phase_text());
  endtask

  // ==========================================================================
  // Run: deskew_beyond
  // ==========================================================================

  // A four-lane 64b/66b link aligned within the range, then its latest
  // member moved past the range. The link leaves at the next marker slot,
  // flags the skew and never aligns, and a B block sent meanwhile must not
  // trigger. The members drain without an overflow. Moving the other
  // members by the same amount brings the skew back, and the link aligns
  // again and passes every block. The skew beyond the range is two blocks
  // more than the range, because at exactly one block more the count of
  // discarded blocks depends on the lane phases.
  localparam int BEYOND_BLOCKS = DESKEW_RANGE + 2;

  // Moves lanes later by blocks, from a row that is neither a marker nor
  // the row before one, so that the last member's block before its marker
  // still comes from the aggregate stream
  task automatic shift_lanes(bit [7:0] lanes, int blocks);
    int group;
    int row;
    group = lane_group[sweep_list[0]];
    forever begin
      row = groups[group].rows % SWEEP_MARKERS;
      if (row > 2 && row < SWEEP_MARKERS - 8)
        break;
      #(sweep_block_ns);
    end
    for (int lane = 0; lane < 8; lane++)
      if (lanes[lane])
        extra_blocks[lane] = blocks;
  endtask

  task automatic run_deskew_beyond();
    int         latest;
    int         start_skew;
    int         shift;
    int         b_lane_in;
    int         entries;
    int         count;
    bit [7:0]   others;
    bit [31:0]  status;
    bit [129:0] b_value;
    sweep_case = "66b_x4";
    start_skew = random_below(DESKEW_RANGE + 1);
    setup_sweep_link(start_skew, SWEEP_MARKERS, latest);
    b_value = special_value(sweep_list[0]);
    write_pattern(0, b_value, exact_mask(sweep_list[0]), 12'(sweep_members));
    write_sequencer(4'b0000, 4'b0001, 1'b1, 1'b1, 0, SWEEP_POST);
    apply_ok();
    lanes_held = ~sweep_members;
    note($sformatf("deskew beyond the range, skew %0d blocks, latest lane %0d, phases %s", start_skew, latest,
                   phase_text()));
    wait_lanes_ready(sweep_members, 4000.0);
    wait_aligned(sweep_members, 4000.0);
    reg_expect(REG_LINK_STAT, {16'd0, sweep_members, 8'h01}, 32'hFF03, "LINK_STAT within the deskew range");

    // Leave at the next marker slot, and flag the skew
    shift = BEYOND_BLOCKS - start_skew;
    shift_lanes(8'(1 << latest), shift);
    wait_ns(sweep_block_ns * real'(SWEEP_MARKERS) * 2.0);
    core_read(REG_LINK_STAT, status);
    if (status[0] || !status[1])
      fail($sformatf("LINK_STAT %08h with a skew of %0d blocks", status, BEYOND_BLOCKS));

    // Hunting: a B block on a member must not reach the matcher
    count     = trigger_times.size();
    b_lane_in = sweep_list[random_below(sweep_list.size())];
    b_id      = request_special(b_lane_in, b_value);
    wait_special(b_id, 2000.0);
    wait_ns(sweep_block_ns * real'(SWEEP_MARKERS) * 3.0);
    core_read(REG_LINK_STAT, status);
    if (status[0] || !status[1])
      fail($sformatf("LINK_STAT %08h after four marker intervals beyond the range", status));
    if (trigger_times.size() != count)
      fail("trigger on a block sent while the link hunted beyond the range");
    reg_expect(REG_TRIG_STAT, 32'h1, 32'h7, "TRIG_STAT while the link hunts beyond the range");
    for (int lane = 0; lane < 8; lane++)
      if (sweep_members[lane])
        reg_expect(reg_lane_stat(lane), 32'h0000_0009, 32'hFF0D, $sformatf("LANE_STAT %0d while hunting", lane));

    // Back within the range: the link aligns again and flags it
    others = sweep_members & ~8'(1 << latest);
    shift_lanes(others, shift);
    wait_aligned(sweep_members, 4000.0);
    reg_expect(REG_LINK_STAT, {16'd0, sweep_members, 8'h07}, 32'hFF07, "LINK_STAT after realignment");

    // Arming again clears the flags, and the B value now triggers
    apply_ok();
    reg_expect(REG_LINK_STAT, {16'd0, sweep_members, 8'h01}, 32'hFF07, "LINK_STAT after arming again");
    wait_ns(sweep_block_ns * 16.0);
    trigger_allowed = 1;
    b_id = request_special(b_lane_in, b_value);
    wait_special(b_id, 2000.0);
    expect_trigger(b_lane_in, b_id, 2000.0);
    trigger_allowed = 0;
    wait_ns(sweep_block_ns * real'(SWEEP_POST + 8));

    lanes_stopped = 1;
    detail_stride = 1;
    short_allowed = 1;
    check_histories(sweep_members, ENTRIES, ENTRIES);
    for (int lane = 0; lane < 8; lane++)
      if (sweep_members[lane])
        reg_expect(reg_lane_stat(lane), 32'h0000_0009, 32'hFF0D, $sformatf("LANE_STAT %0d at the end", lane));
    $display("DESKEW case beyond skew %0d to %0d seed %0d latency %0.2f phases %s", start_skew, BEYOND_BLOCKS,
             seed, worst_latency, phase_text());
  endtask

  // ==========================================================================
  // Run: deskew_lock_loss
  // ==========================================================================

  // A member of an aligned four-lane 64b/66b link receives 40 invalid
  // headers in a row, at least 16 of them in one loss window, and loses
  // block lock. The link leaves alignment, and a B block sent on another
  // member meanwhile must not trigger. The member locks again 64 valid
  // headers later, the link aligns again, and every block after a new
  // arming is checked.
  localparam int LOSS_ROWS = 40;

  task automatic run_deskew_lock_loss();
    int         latest;
    int         victim;
    int         b_lane_in;
    int         count;
    real        deadline;
    bit [31:0]  status;
    bit [129:0] b_value;
    sweep_case = "66b_x4";
    setup_sweep_link(random_below(DESKEW_RANGE + 1), SWEEP_MARKERS, latest);
    b_value = special_value(sweep_list[0]);
    write_pattern(0, b_value, exact_mask(sweep_list[0]), 12'(sweep_members));
    write_sequencer(4'b0000, 4'b0001, 1'b1, 1'b1, 0, SWEEP_POST);
    apply_ok();
    lanes_held = ~sweep_members;
    victim    = random_below(sweep_list.size());
    b_lane_in = sweep_list[(victim + 1 + random_below(sweep_list.size() - 1)) % sweep_list.size()];
    victim    = sweep_list[victim];
    note($sformatf("deskew lock loss on lane %0d, B lane %0d, phases %s", victim, b_lane_in, phase_text()));
    wait_lanes_ready(sweep_members, 4000.0);
    wait_aligned(sweep_members, 4000.0);
    reg_expect(REG_LINK_STAT, {16'd0, sweep_members, 8'h01}, 32'hFF07, "LINK_STAT before the lock loss");

    // Lock lost: the link leaves, and nothing of it reaches the matcher
    invalid_rows[victim] = LOSS_ROWS;
    deadline = $realtime + sweep_block_ns * real'(LOSS_ROWS + 16);
    status   = '1;
    while (status[0] && $realtime < deadline)
      core_read(reg_lane_stat(victim), status);
    if (status[0])
      fail($sformatf("lane %0d kept block lock through %0d invalid headers", victim, LOSS_ROWS));
    core_read(REG_LINK_STAT, status);
    if (status[0])
      fail($sformatf("LINK_STAT %08h with lane %0d out of lock", status, victim));
    count = trigger_times.size();
    b_id  = request_special(b_lane_in, b_value);
    wait_special(b_id, 2000.0);
    wait_ns(sweep_block_ns * 8.0);
    core_read(reg_lane_stat(victim), status);
    if (status[0])
      fail($sformatf("lane %0d locked again before the B block had passed, LANE_STAT %08h", victim, status));
    wait_ns(sweep_block_ns * 8.0);
    if (trigger_times.size() != count)
      fail("trigger on a block sent while a member had no lock");
    reg_expect(REG_TRIG_STAT, 32'h1, 32'h7, "TRIG_STAT while a member has no lock");

    // Lock and alignment return
    wait_lanes_ready(sweep_members, 4000.0);
    wait_aligned(sweep_members, 4000.0);
    reg_expect(REG_LINK_STAT, {16'd0, sweep_members, 8'h05}, 32'hFF07, "LINK_STAT after the lock returned");

    apply_ok();
    wait_ns(sweep_block_ns * 16.0);
    trigger_allowed = 1;
    b_id = request_special(b_lane_in, b_value);
    wait_special(b_id, 2000.0);
    expect_trigger(b_lane_in, b_id, 2000.0);
    trigger_allowed = 0;
    wait_ns(sweep_block_ns * real'(SWEEP_POST + 8));

    lanes_stopped = 1;
    detail_stride = 1;
    short_allowed = 1;
    check_histories(sweep_members, ENTRIES, ENTRIES);
    $display("DESKEW case lock_loss lane %0d seed %0d latency %0.2f phases %s", victim, seed, worst_latency,
             phase_text());
  endtask

  // ==========================================================================
  // Run: lock_wait
  // ==========================================================================

  // A four-lane 128b/130b link on lanes 0, 1, 4 and 6 whose latest member
  // starts its line 2.5 to 3 blocks after the others, which start within
  // half a block of start_ns. The latest member sends data in place of the
  // first SKP ordered set, so it has no block lock while the others hold
  // that SKP, and the hunt starts again after the lock wait without a skew
  // beyond the range. Its first marker is the EIEOS that follows, where it
  // gains lock 2 to 3 blocks after the others hold their copy, within the
  // lock wait. The link must align on that EIEOS with LINK_STAT bits 1 and 2
  // clear, and slot 0 must hold it on every member. The lanes must have no
  // lock when the task starts.
  localparam int  LOCK_WAIT_SKP_EVERY   = 20;
  localparam int  LOCK_WAIT_EIEOS_EVERY = 60;
  localparam real LOCK_WAIT_SKEW        = 2.5;
  localparam int  LOCK_WAIT_ROWS_AFTER  = 32;

  task automatic lock_wait_link(real start_ns);
    int        members [$];
    real       starts [$];
    int        lengths [$];
    bit [7:0]  linked;
    int        late;
    int        group;
    real       earliest;
    int        eieos_row;
    int        entries;
    int        index;
    int        found;
    bit [31:0] word0;
    bit [31:0] word4;
    members   = '{0, 1, 4, 6};
    lengths   = '{130, 162, 98, 194, 66};
    late      = random_below(members.size());
    eieos_row = LOCK_WAIT_EIEOS_EVERY / 2;
    linked    = '0;
    earliest  = 1.0e9;
    foreach (members[m]) begin
      linked[members[m]] = 1'b1;
      if (m == late)
        starts.push_back(start_ns + (LOCK_WAIT_SKEW + 0.5 * random_real()) * 16.25);
      else
        starts.push_back(start_ns + 0.5 * random_real() * 16.25);
      if (m != late && starts[m] < earliest)
        earliest = starts[m];
    end
    stream_pcie(members, starts, LOCK_WAIT_SKP_EVERY, LOCK_WAIT_EIEOS_EVERY, lengths);
    group = lane_group[members[0]];
    groups[group].no_skp_row   = LOCK_WAIT_SKP_EVERY - 1;
    groups[group].no_skp_lanes = 8'(1 << members[late]);
    foreach (members[m])
      write_lane(members[m], MODE_PCIE, RATE_PCIE, 23'(PCIE_SEED[members[m]]), 24'h0);
    write_link(linked, 2);
    write_sequencer(4'b0000, 4'b0000, 1'b0, 1'b1, 0, 0);
    apply_ok();
    lanes_held = ~linked;
    if ($realtime > start_ns)
      fail($sformatf("apply ended %0.1f ns after the lines start", $realtime - start_ns));
    note($sformatf("lock wait on lane %0d, %0.2f blocks after the earliest member, phases %s", members[late],
                   (starts[late] - earliest) / 16.25, phase_text()));

    wait_lanes_ready(linked, 3000.0);
    wait_aligned(linked, 2000.0);
    reg_expect(REG_LINK_STAT, {16'd0, linked, 8'h01}, 32'hFF07, "LINK_STAT at the alignment after a lock wait");
    wait_ns(16.25 * real'(LOCK_WAIT_ROWS_AFTER));
    reg_expect(REG_LINK_STAT, {16'd0, linked, 8'h01}, 32'hFF07, "LINK_STAT after the lock wait run");

    // Slot 0 holds the EIEOS and slot 1 the row after it
    lanes_stopped = 1;
    short_allowed = 1;
    check_from_alignment(linked, entries);
    foreach (members[m]) begin
      core_read(reg_history(members[m], 0, 4), word4);
      core_read(reg_history(members[m], 1, 0), word0);
      index = row_block(members[m], eieos_row + 1);
      found = search_block(members[m], word0);
      if (word4[4:2] != KIND_EIEOS || index < 0 || found != index)
        fail($sformatf("lane %0d: link slot 0 is not the EIEOS of row %0d, entry 0 type %0d, entry 1 row %0d",
                       members[m], eieos_row, word4[4:2], found >= 0 ? blocks[members[m]][found].row : -1));
    end
    check_histories(linked, ENTRIES, ENTRIES);
  endtask

  task automatic run_lock_wait();
    lock_wait_link(LINK_START_NS);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    seed_random(seed);
    ahb.draw_state = 64'h2545F4914F6CDD1D ^ 64'(seed);
    case (test_name)
      "two_links":  limit_ns = 200000.0;
      "lock_sweep": limit_ns = 60000.0;
      "pcie_slips": limit_ns = 300000.0;
      "rates":      limit_ns = 250000.0;
      "deskew_sweep":  limit_ns = 1500000.0;
      "deskew_beyond": limit_ns = 1500000.0;
      "deskew_lock_loss": limit_ns = 1500000.0;
      "lock_wait": limit_ns = 60000.0;
      default:     limit_ns = 80000.0;
    endcase
    note($sformatf("run %s, seed %0d", test_name, seed));
    check_coders();
    start_design();
    case (test_name)
      "workload":     run_workload();
      "deskew40g":    run_deskew40g();
      "two_links":    run_two_links();
      "deskew_range": run_deskew_range();
      "realign":      run_realign();
      "lane_reset":   run_lane_reset();
      "core_reset":   run_core_reset();
      "hreset":       run_hreset();
      "held_head":    run_held_head();
      "resets":       run_resets();
      "lock_sweep":   run_lock_sweep();
      "pcie_slips":   run_pcie_slips();
      "rates":        run_rates();
      "deskew_sweep": run_deskew_sweep();
      "deskew_beyond": run_deskew_beyond();
      "deskew_lock_loss": run_deskew_lock_loss();
      "lock_wait": run_lock_wait();
      default:        fail($sformatf("no run named %s", test_name));
    endcase
    note($sformatf("%0d history entries and %0d start times checked, worst error %0d units", entries_read,
                   stamps_checked, worst_residue));
    finish_run();
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #1;
    while ($realtime < limit_ns)
      #(500.0);
    fail($sformatf("watchdog: run %s passed %0.0f ns", test_name, limit_ns));
    finish_run();
  end

endmodule
