// ============================================================================
// strg_ahb_tb.sv  Unit testbench of the AHB-Lite slave and apply
// ============================================================================

`timescale 1ns / 1ps

module strg_ahb_tb;

  import strg_pkg::*;

  localparam logic [2:0] WORD = 3'd2;

  // Minimum reset lengths, in cycles of the reset's own clock
  localparam int CORE_RESET_CYCLES = 20;
  localparam int LANE_RESET_CYCLES = 16;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic             hclk = 1'b0;
  logic             hresetn = 1'b0;
  logic             core_clk = 1'b0;
  logic             core_rst_pin = 1'b0;
  logic             core_rst_n;
  logic             core_cfg_rst_n;
  logic [LANES-1:0] lane_clk = '0;
  logic [LANES-1:0] lane_rst_pin = '0;
  logic [LANES-1:0] lane_rst_n;

  always #2.0 hclk = !hclk;

  initial begin
    #0.3;
    forever #0.5 core_clk = !core_clk;
  end

  // Lane clocks run slightly apart so that every crossing phase occurs
  for (genvar i = 0; i < LANES; i++) begin : g_lane_clock
    initial begin
      #(0.07 * i);
      forever #(0.5 + 0.0017 * i) lane_clk[i] = !lane_clk[i];
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        hsel = 1'b0;
  logic [16:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = WORD;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  logic        reg_write;
  logic [9:2]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] matcher_reg_rdata;
  logic [31:0] sequencer_reg_rdata;
  logic [31:0] deskew_reg_rdata;

  logic        core_load;
  logic        core_load_ack;
  logic        core_in_reset;

  logic [LANES-1:0][1:0]  lane_cfg_mode;
  logic [LANES-1:0][7:0]  lane_cfg_threshold;
  logic [LANES-1:0][3:0]  lane_cfg_hysteresis;
  logic [LANES-1:0][19:0] lane_cfg_rate;
  logic [LANES-1:0][3:0]  lane_cfg_kp;
  logic [LANES-1:0][3:0]  lane_cfg_ki;
  logic [LANES-1:0][22:0] lane_cfg_seed;
  logic [LANES-1:0][23:0] lane_cfg_marker;
  logic [LANES-1:0]       lane_cfg_load;
  logic [LANES-1:0]       lane_cfg_load_ack;
  logic [LANES-1:0]       lane_in_reset;

  logic        core_rd_req;
  logic [16:2] core_rd_addr;
  logic [31:0] core_rd_data;
  logic        core_rd_done;

  assign hready = hreadyout;

  strg_ahb dut (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .matcher_reg_rdata   (matcher_reg_rdata),
    .sequencer_reg_rdata (sequencer_reg_rdata),
    .deskew_reg_rdata    (deskew_reg_rdata),
    .core_load           (core_load),
    .core_load_ack       (core_load_ack),
    .core_in_reset       (core_in_reset),
    .lane_cfg_mode       (lane_cfg_mode),
    .lane_cfg_threshold  (lane_cfg_threshold),
    .lane_cfg_hysteresis (lane_cfg_hysteresis),
    .lane_cfg_rate       (lane_cfg_rate),
    .lane_cfg_kp         (lane_cfg_kp),
    .lane_cfg_ki         (lane_cfg_ki),
    .lane_cfg_seed       (lane_cfg_seed),
    .lane_cfg_marker     (lane_cfg_marker),
    .lane_cfg_load       (lane_cfg_load),
    .lane_cfg_load_ack   (lane_cfg_load_ack),
    .lane_in_reset       (lane_in_reset),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .core_cfg_rst_n      (core_cfg_rst_n),
    .core_rd_req         (core_rd_req),
    .core_rd_addr        (core_rd_addr),
    .core_rd_data        (core_rd_data),
    .core_rd_done        (core_rd_done)
  );

  // ==========================================================================
  // Checking
  // ==========================================================================

  int checks = 0;
  int errors = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // ==========================================================================
  // Register units on the HCLK bus
  // ==========================================================================

  // A plain register at every offset that the deskew (LINK), sequencer
  // (SEQ, WINDOW, POST) and matcher (PAT_VAL, PAT_MASK, PAT_CFG) decode
  // stands in for those units. Each returns 0 outside its own offsets.
  function automatic bit unit_register(input logic [9:2] address);
    logic [5:2] word;
    word = address[5:2];
    if (address >= 8'h04 && address <= 8'h07) begin
      return 1'b1;
    end
    return address[9:8] == 2'b01 && (word <= 4'h4 || (word >= 4'h8 && word <= 4'hC) || word == 4'hF);
  endfunction

  logic [31:0] unit_reg_q [256];
  logic [31:0] matcher_reg_q;
  logic [31:0] unit_rdata;
  int          reg_write_count = 0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      for (int k = 0; k < 256; k++) begin
        unit_reg_q[k] <= '0;
      end
    end else if (reg_write) begin
      reg_write_count <= reg_write_count + 1;
      if (unit_register(reg_addr)) begin
        unit_reg_q[reg_addr] <= reg_wdata;
      end
    end
  end

  assign matcher_reg_q       = unit_reg_q[8'h40];
  assign unit_rdata          = unit_register(reg_addr) ? unit_reg_q[reg_addr] : '0;
  assign deskew_reg_rdata    = (reg_addr == 8'h04) ? unit_rdata : '0;
  assign sequencer_reg_rdata = (reg_addr >= 8'h05 && reg_addr <= 8'h07) ? unit_rdata : '0;
  assign matcher_reg_rdata   = (reg_addr[9:8] == 2'b01) ? unit_rdata : '0;

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic        core_load_sync;
  logic        core_load_seen_q;
  logic        core_load_ack_q;
  logic        core_load_busy_q;
  int          core_ack_delay = 3;
  int          core_ack_count_q;
  int          core_load_count = 0;

  strg_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_pin),
    .test_mode  (1'b0),
    .sync_rst_n (core_rst_n)
  );

  always_ff @(posedge core_clk) begin
    core_in_reset <= !core_rst_n;
  end

  strg_reset_sync u_core_cfg_reset_sync (
    .clk        (core_clk),
    .rst_n      (hresetn),
    .test_mode  (1'b0),
    .sync_rst_n (core_cfg_rst_n)
  );

  // The core side follows the top. Its synchroniser and edge register run
  // through both resets, edges are taken only out of reset, and the
  // acknowledge clears with either reset. The shadow clears only with
  // hresetn. Every load must take the staging value that was there when
  // the last APPLY was written.
  logic        core_load_rst_n;
  logic        core_load_edge;
  logic [31:0] core_shadow_q;
  logic [31:0] applied_matcher = '0;
  bit          apply_seen_q = 1'b0;

  assign core_load_rst_n = core_rst_n && core_cfg_rst_n;

  strg_sync #(.WIDTH(1)) u_core_load_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (core_load),
    .sync_out (core_load_sync)
  );

  always_ff @(posedge core_clk) begin
    core_load_seen_q <= core_load_sync;
  end

  assign core_load_edge = core_load_rst_n && (core_load_sync != core_load_seen_q);

  always_ff @(posedge core_clk) begin
    if (!core_load_rst_n) begin
      core_load_ack_q  <= 1'b0;
      core_load_busy_q <= 1'b0;
      core_ack_count_q <= 0;
    end else begin
      if (core_load_edge) begin
        core_load_count  <= core_load_count + 1;
        core_load_busy_q <= 1'b1;
        core_ack_count_q <= core_ack_delay;
      end else if (core_load_busy_q) begin
        if (core_ack_count_q == 0) begin
          core_load_ack_q  <= core_load_seen_q;
          core_load_busy_q <= 1'b0;
        end else begin
          core_ack_count_q <= core_ack_count_q - 1;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (!core_cfg_rst_n) begin
      core_shadow_q <= '0;
    end else if (core_load_edge) begin
      core_shadow_q <= matcher_reg_q;
      check(!started || matcher_reg_q == applied_matcher,
            $sformatf("core loaded staging value %h, last applied %h", matcher_reg_q, applied_matcher));
    end
  end

  // Loads before the first hresetn start from a random state and are not
  // checked
  bit started = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      started         = 1'b1;
      applied_matcher = '0;
    end else if (apply_seen_q) begin
      applied_matcher = matcher_reg_q;
    end
    apply_seen_q <= hresetn && hsel && htrans[1] && hready && hwrite && hsize == WORD
                    && haddr == 17'h008;
  end

  assign core_load_ack = core_load_ack_q;

  // Status and history reads answer with a pattern of the address
  function automatic logic [31:0] core_word(input logic [16:2] address);
    return 32'hC0DE_0000 ^ {15'd0, address, 2'b00};
  endfunction

  // Every request is answered read_delay cycles later even when a newer
  // one follows, as the pipelined history read does. Only the core reset
  // clears requests in flight.
  int          read_delay = 4;
  longint      core_cycle_count = 0;
  longint      answer_due [$];
  logic [16:2] answer_addr [$];
  logic        pattern_done_q;
  logic [31:0] pattern_data_q;
  int          core_rd_req_count = 0;
  logic        history_select;

  assign history_select = (core_rd_addr[16:13] == 4'b1000);

  always @(posedge core_clk) begin
    core_cycle_count <= core_cycle_count + 1;
    if (!core_rst_n) begin
      answer_due.delete();
      answer_addr.delete();
      pattern_done_q <= 1'b0;
    end else begin
      pattern_done_q <= 1'b0;
      if (core_rd_req) begin
        core_rd_req_count <= core_rd_req_count + 1;
      end
      if (core_rd_req && !history_select) begin
        answer_due.push_back(core_cycle_count + longint'(read_delay));
        answer_addr.push_back(core_rd_addr);
      end
      if (answer_due.size() > 0 && answer_due[0] <= core_cycle_count) begin
        void'(answer_due.pop_front());
        pattern_done_q <= 1'b1;
        pattern_data_q <= core_word(answer_addr.pop_front());
      end
    end
  end

  // Lane 0 history window (10000h to 11FFFh) is served by the real history
  logic         hist_wr_valid;
  logic         hist_wr_burst = 1'b0;
  logic         hist_wr_collide = 1'b0;
  logic [255:0] hist_wr_data = '0;
  logic         hist_arm = 1'b0;
  logic         hist_rd_req;
  logic [31:0]  hist_rd_data;
  logic         hist_rd_done;
  logic [7:0]   hist_next_entry;

  assign hist_rd_req   = core_rd_req && history_select;
  assign hist_wr_valid = hist_wr_burst || (hist_wr_collide && hist_rd_req);

  strg_history u_history (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (1'b0),
    .hist_wr_valid      (hist_wr_valid),
    .hist_wr_data       (hist_wr_data),
    .hist_wr_trigger    (1'b0),
    .hist_arm           (hist_arm),
    .hist_disarm        (1'b0),
    .hist_rearm         (1'b0),
    .post_count         (8'd0),
    .hist_rd_req        (hist_rd_req),
    .hist_rd_entry      (core_rd_addr[12:5]),
    .hist_rd_word       (core_rd_addr[4:2]),
    .hist_rd_data       (hist_rd_data),
    .hist_rd_done       (hist_rd_done),
    .hist_next_entry    (hist_next_entry),
    .hist_trigger_entry (),
    .hist_wrapped       (),
    .hist_frozen        ()
  );

  assign core_rd_done = pattern_done_q || hist_rd_done;
  assign core_rd_data = hist_rd_done ? hist_rd_data : pattern_done_q ? pattern_data_q : 32'hxxxx_xxxx;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0]       lane_load_sync;
  logic [LANES-1:0]       lane_ack_q;
  int                     lane_ack_delay [LANES];
  int                     lane_ack_count [LANES];
  int                     lane_load_count [LANES];
  logic [LANES-1:0][88:0] lane_loaded;

  function automatic logic [88:0] applied_word(input int lane);
    return {lane_cfg_mode[lane], lane_cfg_threshold[lane], lane_cfg_hysteresis[lane],
            lane_cfg_rate[lane], lane_cfg_kp[lane], lane_cfg_ki[lane],
            lane_cfg_seed[lane], lane_cfg_marker[lane]};
  endfunction

  for (genvar i = 0; i < LANES; i++) begin : g_lane

    strg_reset_sync u_reset_sync (
      .clk        (lane_clk[i]),
      .rst_n      (lane_rst_pin[i]),
      .test_mode  (1'b0),
      .sync_rst_n (lane_rst_n[i])
    );

    strg_sync #(.WIDTH(1)) u_load_sync (
      .clk      (lane_clk[i]),
      .rst_n    (lane_rst_n[i]),
      .async_in (lane_cfg_load[i]),
      .sync_out (lane_load_sync[i])
    );

    always @(posedge lane_clk[i]) begin
      if (!lane_rst_n[i]) begin
        lane_ack_q[i]     <= 1'b0;
        lane_ack_count[i] <= 0;
        lane_loaded[i]    <= '0;
      end else if (lane_load_sync[i] != lane_ack_q[i]) begin
        if (lane_ack_count[i] >= lane_ack_delay[i]) begin
          lane_ack_q[i]      <= lane_load_sync[i];
          lane_ack_count[i]  <= 0;
          lane_load_count[i] <= lane_load_count[i] + 1;
          lane_loaded[i]     <= applied_word(i);
        end else begin
          lane_ack_count[i] <= lane_ack_count[i] + 1;
        end
      end
    end

    assign lane_cfg_load_ack[i] = lane_ack_q[i];
    assign lane_in_reset[i]     = !lane_rst_n[i];

    // The applied values may change only at an HCLK edge before which the
    // lane's toggle and acknowledge were equal. hresetn is the exception,
    // and the lane then loads again.
    logic [88:0] previous_word;
    bit          previous_equal;
    bit          monitor_on = 1'b0;
    always @(posedge hclk) begin
      #0.01;
      if (monitor_on && hresetn && lane_rst_n[i] && applied_word(i) != previous_word && !previous_equal) begin
        check(1'b0, $sformatf("lane %0d configuration changed during its load", i));
      end
      previous_word  = applied_word(i);
      previous_equal = (lane_cfg_load[i] == lane_cfg_load_ack[i]);
      monitor_on     = hresetn;
    end

  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // Inputs change at the falling edge of HCLK and outputs are sampled there,
  // which leaves half a cycle on each side.
  logic [31:0] last_rdata;
  bit          last_error;
  int          last_waits;

  task automatic address_phase(input bit write, input logic [16:0] address, input logic [2:0] size);
    hsel   <= 1'b1;
    htrans <= 2'b10;
    hwrite <= write;
    haddr  <= address;
    hsize  <= size;
  endtask

  task automatic bus_idle();
    hsel   <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    haddr  <= 17'h1_5550;
    hsize  <= WORD;
  endtask

  // Waits out the data phase from the falling edge in its first cycle, and
  // checks the two-cycle shape of an ERROR.
  task automatic data_phase();
    bit previous_error_first;
    last_waits           = 0;
    previous_error_first = 1'b0;
    while (!hreadyout) begin
      previous_error_first = hresp;
      last_waits++;
      @(negedge hclk);
      if (last_waits > 2000) begin
        check(1'b0, "transfer never completed");
        break;
      end
    end
    last_rdata = hrdata;
    last_error = hresp;
    if (last_error) begin
      check(previous_error_first, "ERROR response without its first cycle");
    end
  endtask

  task automatic transfer(input bit write, input logic [16:0] address, input logic [31:0] data,
                          input logic [2:0] size);
    @(negedge hclk);
    address_phase(write, address, size);
    @(negedge hclk);
    bus_idle();
    hwdata <= write ? data : 32'hxxxx_xxxx;
    data_phase();
  endtask

  task automatic write_ok(input logic [16:0] address, input logic [31:0] data);
    transfer(1'b1, address, data, WORD);
    check(!last_error, $sformatf("write %h ended with ERROR", address));
  endtask

  task automatic read_expect(input logic [16:0] address, input logic [31:0] expected, input bit zero_wait);
    transfer(1'b0, address, 'x, WORD);
    check(!last_error, $sformatf("read %h ended with ERROR", address));
    check(last_rdata === expected, $sformatf("read %h returned %h, expected %h", address, last_rdata, expected));
    if (zero_wait) begin
      check(last_waits == 0, $sformatf("read %h took %0d wait states", address, last_waits));
    end
  endtask

  function automatic logic [16:0] lane_reg(input int lane, input int word);
    return 17'h200 + 17'(lane * 32) + 17'(word * 4);
  endfunction

  // ==========================================================================
  // Expected register contents
  // ==========================================================================

  localparam logic [31:0] RX_RESET   = 32'h0008_4480;
  localparam logic [31:0] RATE_RESET = 32'h000A_5000;

  logic [31:0] stage [LANES][5];
  logic [31:0] field_mask [5];

  initial begin
    field_mask[0] = 32'h0000_0003;
    field_mask[1] = 32'h000F_FFFF;
    field_mask[2] = 32'h000F_FFFF;
    field_mask[3] = 32'h007F_FFFF;
    field_mask[4] = 32'h00FF_FFFF;
  end

  task automatic expect_reset_stage();
    for (int lane = 0; lane < LANES; lane++) begin
      stage[lane][0] = 32'd0;
      stage[lane][1] = RX_RESET;
      stage[lane][2] = RATE_RESET;
      stage[lane][3] = 32'd0;
      stage[lane][4] = 32'd0;
    end
  endtask

  function automatic logic [88:0] stage_word(input int lane);
    return {stage[lane][0][1:0], stage[lane][1][7:0], stage[lane][1][11:8],
            stage[lane][2][19:0], stage[lane][1][15:12], stage[lane][1][19:16],
            stage[lane][3][22:0], stage[lane][4][23:0]};
  endfunction

  task automatic stage_random(input int lane);
    for (int word = 0; word < 5; word++) begin
      logic [31:0] value;
      value = $urandom;
      write_ok(lane_reg(lane, word), value);
      stage[lane][word] = value & field_mask[word];
    end
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(negedge hclk);
  endtask

  task automatic apply_expect(input bit error);
    transfer(1'b1, 17'h008, $urandom, WORD);
    check(last_error == error, $sformatf("APPLY ended with %s", last_error ? "ERROR" : "OKAY"));
  endtask

  // ==========================================================================
  // Lane 0 history
  // ==========================================================================

  logic [255:0] history_expected [256];
  int           history_collisions = 0;

  always @(posedge core_clk) begin
    if (hist_wr_collide && hist_rd_req) begin
      history_collisions <= history_collisions + 1;
    end
  end

  function automatic logic [255:0] random_entry();
    logic [255:0] value;
    for (int k = 0; k < 8; k++) begin
      value[32*k +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [16:0] history_address(input int entry, input int word);
    return 17'h1_0000 + 17'(entry * 32) + 17'(word * 4);
  endfunction

  task automatic history_block(input logic [255:0] value);
    @(negedge core_clk);
    history_expected[hist_next_entry] = value;
    hist_wr_data  <= value;
    hist_wr_burst <= 1'b1;
    @(negedge core_clk);
    hist_wr_burst <= 1'b0;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  int          loads_before [LANES];
  int          core_loads_before;
  int          requests_before;
  logic [88:0] applied_before [LANES];
  bit          background_done;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ack_delay[lane]  = 1 + lane;
      lane_load_count[lane] = 0;
    end
    expect_reset_stage();
    bus_idle();

    // ------------------------------------------------------------------------
    // Access in the first cycle after hresetn
    // ------------------------------------------------------------------------

    wait_hclk(4);
    core_rst_pin <= 1'b1;
    lane_rst_pin <= '1;
    wait_hclk(4);
    @(negedge hclk);
    hresetn <= 1'b1;
    address_phase(1'b1, lane_reg(3, 0), WORD);
    @(negedge hclk);
    address_phase(1'b0, lane_reg(3, 0), WORD);
    hwdata <= 32'h0000_0002;
    check(hreadyout && !hresp, "write in the first cycle after hresetn was not accepted");
    @(negedge hclk);
    bus_idle();
    data_phase();
    check(last_waits == 0 && !last_error, "read behind the first write waited or failed");
    check(last_rdata == 32'd2, $sformatf("first write after hresetn read back as %h", last_rdata));
    stage[3][0] = 32'd2;

    @(negedge hclk);
    hresetn <= 1'b0;
    wait_hclk(3);
    @(negedge hclk);
    hresetn <= 1'b1;
    address_phase(1'b0, 17'h000, WORD);
    @(negedge hclk);
    bus_idle();
    data_phase();
    check(last_rdata == 32'h5354_5247 && last_waits == 0, "ID read in the first cycle after hresetn");
    stage[3][0] = 32'd0;

    // A core read in the first cycle after hresetn
    @(negedge hclk);
    hresetn <= 1'b0;
    wait_hclk(3);
    @(negedge hclk);
    hresetn <= 1'b1;
    address_phase(1'b0, 17'h1_2340, WORD);
    @(negedge hclk);
    bus_idle();
    data_phase();
    check(!last_error && last_rdata == core_word(15'h48D0), "core read in the first cycle after hresetn");

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    read_expect(17'h000, 32'h5354_5247, 1'b1);
    read_expect(17'h004, {16'h0001, 8'h00, 8'(EB_DEPTH)}, 1'b1);
    read_expect(17'h008, 32'd0, 1'b1);
    wait_hclk(40);
    read_expect(17'h00C, 32'd0, 1'b1);
    for (int lane = 0; lane < LANES; lane++) begin
      read_expect(lane_reg(lane, 1), RX_RESET, 1'b1);
      read_expect(lane_reg(lane, 2), RATE_RESET, 1'b1);
      check(lane_loaded[lane] == stage_word(lane), $sformatf("lane %0d did not load reset values after hresetn", lane));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      stage_random(lane);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int word = 0; word < 8; word++) begin
        read_expect(lane_reg(lane, word), (word < 5) ? stage[lane][word] : 32'd0, 1'b1);
      end
    end

    // Every offset of the units on the register bus, one strobe a write
    begin
      int          strobes;
      int          written;
      logic [31:0] unit_value [256];
      strobes = reg_write_count;
      written = 0;
      for (int offset = 16; offset < 1024; offset += 4) begin
        if (unit_register(8'(offset / 4))) begin
          unit_value[offset / 4] = $urandom;
          write_ok(17'(offset), unit_value[offset / 4]);
          written++;
        end
      end
      wait_hclk(1);
      check(written == 4 + 4 * 11, $sformatf("%0d unit registers", written));
      check(reg_write_count == strobes + written,
            $sformatf("%0d strobes for %0d writes", reg_write_count - strobes, written));
      for (int offset = 16; offset < 1024; offset += 4) begin
        if (unit_register(8'(offset / 4))) begin
          read_expect(17'(offset), unit_value[offset / 4], 1'b1);
        end
      end
    end

    // Read-only and undefined addresses
    write_ok(17'h000, 32'h1234_5678);
    write_ok(17'h004, 32'h1234_5678);
    read_expect(17'h000, 32'h5354_5247, 1'b1);
    read_expect(17'h004, {16'h0001, 8'h00, 8'(EB_DEPTH)}, 1'b1);
    read_expect(17'h020, 32'd0, 1'b1);
    read_expect(17'h0FC, 32'd0, 1'b1);
    read_expect(17'h300, 32'd0, 1'b1);
    read_expect(17'h3FC, 32'd0, 1'b1);
    read_expect(17'h500, 32'd0, 1'b1);
    read_expect(17'h0_8000, 32'd0, 1'b1);
    read_expect(17'h0_FFFC, 32'd0, 1'b1);
    read_expect(17'h0_4010, 32'd0, 1'b1);

    // Writes to the core window are ignored without a wait state
    requests_before = core_rd_req_count;
    transfer(1'b1, 17'h400, 32'hFFFF_FFFF, WORD);
    check(!last_error && last_waits == 0, "write to core status");
    transfer(1'b1, 17'h1_0000, 32'hFFFF_FFFF, WORD);
    check(!last_error && last_waits == 0, "write to the history window");
    transfer(1'b1, 17'h0_4210, 32'hFFFF_FFFF, WORD);
    wait_hclk(10);
    check(core_rd_req_count == requests_before, "write to the core window reached the core");
    read_expect(lane_reg(0, 0), stage[0][0], 1'b1);

    // Back-to-back write and read of one register
    @(negedge hclk);
    address_phase(1'b1, lane_reg(6, 3), WORD);
    @(negedge hclk);
    address_phase(1'b0, lane_reg(6, 3), WORD);
    hwdata <= 32'h0055_AA33;
    check(hreadyout, "write data phase waited");
    @(negedge hclk);
    address_phase(1'b1, lane_reg(6, 4), WORD);
    check(hreadyout && hrdata == 32'h0055_AA33, $sformatf("read behind a write returned %h", hrdata));
    @(negedge hclk);
    address_phase(1'b0, lane_reg(6, 4), WORD);
    hwdata <= 32'h1177_8899;
    @(negedge hclk);
    bus_idle();
    data_phase();
    check(last_rdata == 32'h0077_8899 && last_waits == 0, "write-read-write-read sequence");
    stage[6][3] = 32'h0055_AA33;
    stage[6][4] = 32'h0077_8899;

    // ------------------------------------------------------------------------
    // ERROR on a bad size
    // ------------------------------------------------------------------------

    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        transfer(1'b1, lane_reg(1, 3), 32'h0012_3456, 3'(size));
        check(last_error, $sformatf("write of size %0d did not end with ERROR", size));
        transfer(1'b0, 17'h000, 'x, 3'(size));
        check(last_error, $sformatf("read of size %0d did not end with ERROR", size));
      end
    end
    transfer(1'b1, lane_reg(1, 3) + 17'd2, 32'h0012_3456, WORD);
    check(last_error, "misaligned write did not end with ERROR");
    requests_before   = core_rd_req_count;
    core_loads_before = core_load_count;
    transfer(1'b0, 17'h1_0000, 'x, 3'd0);
    check(last_error, "history read of size 0");
    transfer(1'b1, 17'h008, 'x, 3'd1);
    check(last_error, "APPLY of size 1");
    wait_hclk(20);
    check(core_rd_req_count == requests_before && core_load_count == core_loads_before,
          "a transfer of bad size had an effect");
    read_expect(lane_reg(1, 3), stage[1][3], 1'b1);

    // ------------------------------------------------------------------------
    // APPLY with acknowledges
    // ------------------------------------------------------------------------

    for (int lane = 0; lane < LANES; lane++) begin
      loads_before[lane] = lane_load_count[lane];
    end
    core_loads_before = core_load_count;
    core_ack_delay    = 60;
    apply_expect(1'b0);
    check(last_waits > 60 / 4, $sformatf("APPLY finished after %0d wait states, before the core acknowledged", last_waits));
    check(core_load_count == core_loads_before + 1, "core did not load exactly once");
    for (int lane = 0; lane < LANES; lane++) begin
      check(lane_load_count[lane] == loads_before[lane] + 1, $sformatf("lane %0d loads", lane));
      check(lane_loaded[lane] == stage_word(lane), $sformatf("lane %0d loaded values", lane));
    end
    read_expect(17'h00C, 32'd0, 1'b1);

    // Staging writes after the apply stay staged
    for (int lane = 0; lane < LANES; lane++) begin
      applied_before[lane] = applied_word(lane);
    end
    stage_random(2);
    stage_random(7);
    wait_hclk(4);
    check(applied_word(2) == applied_before[2] && applied_word(7) == applied_before[7],
          "staging write reached the applied values");
    core_ack_delay = 3;
    apply_expect(1'b0);
    check(applied_word(2) == stage_word(2) && lane_loaded[7] == stage_word(7), "second apply");

    // ------------------------------------------------------------------------
    // APPLY during a core reset
    // ------------------------------------------------------------------------

    core_loads_before = core_load_count;
    @(negedge hclk);
    core_rst_pin <= 1'b0;
    wait_hclk(4);
    stage_random(4);
    apply_expect(1'b1);
    read_expect(17'h00C, 32'd2, 1'b1);
    transfer(1'b0, 17'h48C, 'x, WORD);
    check(last_error, "core read during a core reset did not end with ERROR");
    @(negedge hclk);
    core_rst_pin <= 1'b1;
    wait_hclk(4);
    check(core_load_count == core_loads_before, "core loaded during or after its reset");
    apply_expect(1'b0);
    read_expect(17'h00C, 32'd0, 1'b1);
    check(core_load_count == core_loads_before + 1, "apply after a core reset");
    check(lane_loaded[4] == stage_word(4), "lane values of the apply after a core reset");

    // Core reset after the apply has started, before the core acknowledged
    core_ack_delay    = 200;
    core_loads_before = core_load_count;
    fork
      begin
        wait_hclk(12);
        core_rst_pin <= 1'b0;
        wait_hclk(6);
        core_rst_pin <= 1'b1;
      end
    join_none
    apply_expect(1'b1);
    read_expect(17'h00C, 32'd2, 1'b1);
    core_ack_delay = 3;
    wait_hclk(20);
    apply_expect(1'b0);
    read_expect(17'h00C, 32'd0, 1'b1);

    // A core reset alone does not reload the core
    core_loads_before = core_load_count;
    @(negedge hclk);
    core_rst_pin <= 1'b0;
    wait_hclk(5);
    core_rst_pin <= 1'b1;
    wait_hclk(20);
    check(core_load_count == core_loads_before, "core reloaded after a core reset alone");

    // ------------------------------------------------------------------------
    // Lanes in reset
    // ------------------------------------------------------------------------

    stage_random(5);
    @(negedge hclk);
    lane_rst_pin[5] <= 1'b0;
    wait_hclk(4);
    loads_before[5] = lane_load_count[5];
    apply_expect(1'b0);
    wait_hclk(10);
    check(lane_load_count[5] == loads_before[5], "lane in reset loaded");
    lane_rst_pin[5] <= 1'b1;
    wait_hclk(10);
    check(lane_load_count[5] == loads_before[5] + 1, "lane did not reload once after its reset");
    check(lane_loaded[5] == stage_word(5), "lane reloaded other values than the applied ones");

    // A lane reset alone reloads the applied, not the staged, values
    for (int lane = 0; lane < LANES; lane++) begin
      applied_before[lane] = applied_word(lane);
    end
    stage_random(2);
    loads_before[2] = lane_load_count[2];
    @(negedge hclk);
    lane_rst_pin[2] <= 1'b0;
    wait_hclk(4);
    lane_rst_pin[2] <= 1'b1;
    wait_hclk(10);
    check(lane_load_count[2] == loads_before[2] + 1, "lane 2 reload count");
    check(lane_loaded[2] == applied_before[2], "lane 2 reloaded staged values");

    // A lane that enters reset during the apply is skipped and reloads later
    lane_ack_delay[6] = 400;
    loads_before[6]   = lane_load_count[6];
    fork
      begin
        wait_hclk(8);
        lane_rst_pin[6] <= 1'b0;
        wait_hclk(4);
        lane_rst_pin[6] <= 1'b1;
      end
    join_none
    apply_expect(1'b0);
    check(last_waits < 100, "apply waited for a lane in reset");
    lane_ack_delay[6] = 2;
    wait_hclk(20);
    check(lane_load_count[6] == loads_before[6] + 1, "lane 6 reload after a reset during the apply");
    check(lane_loaded[6] == stage_word(6), "lane 6 values after a reset during the apply");
    for (int lane = 0; lane < LANES; lane++) begin
      check(lane_loaded[lane] == applied_word(lane), $sformatf("lane %0d loaded values", lane));
    end

    // ------------------------------------------------------------------------
    // Core reads
    // ------------------------------------------------------------------------

    read_expect(17'h400, core_word(15'h0100), 1'b0);
    read_expect(17'h4A4, core_word(15'h0129), 1'b0);
    read_expect(17'h1_C000, core_word(15'h7000), 1'b0);
    read_expect(17'h1_FFFC, core_word(15'h7FFF), 1'b0);
    read_delay = 0;
    read_expect(17'h1_2020, core_word(15'h4808), 1'b0);
    read_delay = 30;
    read_expect(17'h1_E0E4, core_word(15'h7839), 1'b0);
    check(last_waits >= 30 / 4, "core read finished before the core answered");

    // ------------------------------------------------------------------------
    // History reads beside history writes
    // ------------------------------------------------------------------------

    @(negedge core_clk);
    hist_arm <= 1'b1;
    @(negedge core_clk);
    hist_arm <= 1'b0;
    for (int n = 0; n < 16; n++) begin
      history_block(random_entry());
    end
    for (int e = 0; e < 16; e += 5) begin
      for (int word = 0; word < 8; word += 3) begin
        read_expect(history_address(e, word), history_expected[e][32*word +: 32], 1'b0);
      end
    end

    // A write in the cycle of the read request goes first, and the read
    // returns the entry as written
    begin
      logic [7:0]   entry;
      logic [255:0] value;
      int           collisions;
      entry      = hist_next_entry;
      value      = random_entry();
      collisions = history_collisions;
      hist_wr_data    <= value;
      hist_wr_collide <= 1'b1;
      read_expect(history_address(entry, 3), value[127:96], 1'b0);
      hist_wr_collide <= 1'b0;
      check(history_collisions == collisions + 1, "no write in the cycle of the history read");
      history_expected[entry] = value;
    end

    // Writes in every cycle hold the read back, with HREADYOUT low
    begin
      logic [7:0]   entry;
      logic [255:0] value;
      entry = hist_next_entry + 8'd5;
      value = random_entry();
      hist_wr_data    <= value;
      hist_wr_collide <= 1'b1;
      background_done = 1'b0;
      fork
        begin
          @(posedge core_clk iff hist_rd_req);
          hist_wr_collide <= 1'b0;
          hist_wr_burst   <= 1'b1;
          repeat (60) @(posedge core_clk);
          hist_wr_burst   <= 1'b0;
          background_done = 1'b1;
        end
      join_none
      read_expect(history_address(entry, 0), value[31:0], 1'b0);
      check(last_waits >= 60 / 4, $sformatf("history read ended after %0d wait states during a write burst", last_waits));
      wait (background_done);
      for (int n = 0; n < 61; n++) begin
        history_expected[entry - 8'd5 + 8'(n)] = value;
      end
    end
    read_expect(history_address(2, 7), history_expected[2][255:224], 1'b0);

    // Core reset in mid-read, and the first access once it ends
    read_delay = 300;
    fork
      begin
        wait_hclk(10);
        core_rst_pin <= 1'b0;
        wait_hclk(5);
        core_rst_pin <= 1'b1;
      end
    join_none
    transfer(1'b0, 17'h1_4444, 'x, WORD);
    check(last_error, "core reset in mid-read did not end with ERROR");
    read_delay = 2;
    wait_hclk(8);
    read_expect(17'h1_4448, core_word(15'h5112), 1'b0);

    // Reads started in each HCLK cycle around the end of a core reset end
    // with ERROR until the released reset is seen, and are served after.
    for (int offset = -2; offset < 6; offset++) begin
      @(negedge hclk);
      core_rst_pin <= 1'b0;
      wait_hclk(5);
      if (offset < 0) begin
        fork
          begin
            wait_hclk(-offset);
            core_rst_pin <= 1'b1;
          end
        join_none
      end else begin
        core_rst_pin <= 1'b1;
        wait_hclk(offset);
      end
      transfer(1'b0, 17'h1_4440 + 17'(4 * (offset + 2)), 'x, WORD);
      if (offset < 0) begin
        check(last_error, $sformatf("read %0d cycles before the core reset ended did not end with ERROR", -offset));
      end else if (offset >= 3) begin
        check(!last_error, $sformatf("read %0d cycles after the core reset ended failed", offset));
      end
      if (!last_error) begin
        check(last_rdata == core_word(15'h5110 + 15'(offset + 2)),
              $sformatf("read %0d cycles after the core reset returned %h", offset, last_rdata));
      end
      wait_hclk(4);
    end
    read_expect(17'h1_4440, core_word(15'h5110), 1'b0);

    // Core reset at every phase of a read: ERROR or the right data
    read_delay = 5;
    for (int step = 0; step < 64; step++) begin
      fork
        begin
          #(4.0 + 0.37 * step);
          core_rst_pin <= 1'b0;
          #(1.0 * CORE_RESET_CYCLES);
          core_rst_pin <= 1'b1;
        end
      join_none
      transfer(1'b0, 17'h1_8000 + 17'(4 * step), 'x, WORD);
      check(last_error || last_rdata == core_word(15'h6000 + 15'(step)),
            $sformatf("read cut by a core reset at step %0d returned %h with OKAY", step, last_rdata));
      wait_hclk(6);
    end
    read_expect(17'h1_4440, core_word(15'h5110), 1'b0);

    // Core reset at every phase of an apply and of the staging write after
    // it: ERROR, or OKAY after a load, and never a load of the new staging.
    // Each step starts with the apply toggle at 0, so that the reset clears
    // a toggle at 1.
    core_ack_delay = 4;
    for (int step = 0; step < 64; step++) begin
      core_loads_before = core_load_count;
      background_done   = 1'b0;
      fork
        begin
          #(4.0 + 0.97 * step);
          core_rst_pin <= 1'b0;
          #(1.0 * CORE_RESET_CYCLES);
          core_rst_pin <= 1'b1;
          background_done = 1'b1;
        end
      join_none
      transfer(1'b1, 17'h008, 'x, WORD);
      check(last_error || core_load_count == core_loads_before + 1,
            $sformatf("apply cut by a core reset at step %0d ended with OKAY without a load", step));
      write_ok(17'h100, $urandom);
      wait (background_done);
      wait_hclk(8);
      apply_expect(1'b0);
      apply_expect(1'b0);
    end

    // ------------------------------------------------------------------------
    // Lane reload after its reset
    // ------------------------------------------------------------------------

    // APPLY_STAT bit 0 shows the reload until the lane acknowledges, and an
    // APPLY written meanwhile copies only after it
    lane_ack_delay[3] = 120;
    loads_before[3]   = lane_load_count[3];
    @(negedge hclk);
    lane_rst_pin[3] <= 1'b0;
    wait_hclk(4);
    lane_rst_pin[3] <= 1'b1;
    wait_hclk(6);
    read_expect(17'h00C, 32'd1, 1'b1);
    stage_random(3);
    apply_expect(1'b0);
    check(lane_load_count[3] == loads_before[3] + 2, "lane 3 reload and apply");
    check(lane_loaded[3] == stage_word(3), "lane 3 values after an apply behind its reload");
    read_expect(17'h00C, 32'd0, 1'b1);
    lane_ack_delay[3] = 4;

    // APPLY in the first HCLK cycle after a lane reset ends
    stage_random(1);
    write_ok(17'h100, $urandom);
    @(negedge hclk);
    lane_rst_pin[1] <= 1'b0;
    wait_hclk(4);
    lane_rst_pin[1] <= 1'b1;
    address_phase(1'b1, 17'h008, WORD);
    @(negedge hclk);
    bus_idle();
    data_phase();
    check(!last_error, "APPLY in the first cycle after a lane reset ended with ERROR");
    wait_hclk(20);
    check(lane_loaded[1] == stage_word(1), "lane 1 values after an apply at the end of its reset");

    // Lane reset of minimum length at every phase of an apply
    for (int step = 0; step < 40; step++) begin
      int lane;
      lane = step % LANES;
      lane_ack_delay[lane] = 3 + step % 5;
      stage_random(lane);
      background_done = 1'b0;
      fork
        begin
          #(2.0 + 0.53 * step);
          lane_rst_pin[lane] <= 1'b0;
          #(1.05 * LANE_RESET_CYCLES);
          lane_rst_pin[lane] <= 1'b1;
          background_done = 1'b1;
        end
      join_none
      apply_expect(1'b0);
      write_ok(17'h100, $urandom);
      wait (background_done);
      wait_hclk(16);
      read_expect(17'h00C, 32'd0, 1'b1);
      check(lane_loaded[lane] == stage_word(lane),
            $sformatf("lane %0d values after a reset at step %0d", lane, step));
      check(lane_cfg_load[lane] == lane_cfg_load_ack[lane],
            $sformatf("lane %0d handshake not settled after a reset at step %0d", lane, step));
    end

    // ------------------------------------------------------------------------
    // HCLK reset in each cycle of a transfer
    // ------------------------------------------------------------------------

    // hresetn of one cycle at every stage of a core read. Answers to the cut
    // read still arrive, and the read in the first cycle after hresetn must
    // return its own data.
    for (int step = 0; step < 36; step++) begin
      logic [16:0] address;
      read_delay = 2 + 9 * (step % 4);
      @(negedge hclk);
      address_phase(1'b0, 17'h1_A000 + 17'(4 * step), WORD);
      @(negedge hclk);
      bus_idle();
      wait_hclk(step / 4);
      hresetn <= 1'b0;
      @(negedge hclk);
      hresetn <= 1'b1;
      address = 17'h1_B000 + 17'(4 * step);
      address_phase(1'b0, address, WORD);
      @(negedge hclk);
      bus_idle();
      data_phase();
      check(!last_error && last_rdata == core_word(address[16:2]),
            $sformatf("read after hresetn at step %0d returned %h, error %0b", step, last_rdata, last_error));
      wait_hclk(8);
    end
    expect_reset_stage();
    wait_hclk(20);

    // hresetn of one cycle at every stage of an apply
    for (int step = 0; step < 24; step++) begin
      core_ack_delay = 2 + 7 * (step % 3);
      stage_random(step % LANES);
      write_ok(17'h100, $urandom);
      @(negedge hclk);
      address_phase(1'b1, 17'h008, WORD);
      @(negedge hclk);
      bus_idle();
      wait_hclk(step / 3);
      hresetn <= 1'b0;
      @(negedge hclk);
      hresetn <= 1'b1;
      expect_reset_stage();
      apply_expect(1'b0);
      read_expect(17'h00C, 32'd0, 1'b1);
      check(core_shadow_q == 32'd0, $sformatf("core shadow %h after hresetn at step %0d", core_shadow_q, step));
      for (int lane = 0; lane < LANES; lane++) begin
        check(lane_loaded[lane] == stage_word(lane),
              $sformatf("lane %0d values after hresetn at step %0d", lane, step));
      end
    end
    core_ack_delay = 3;

    // ------------------------------------------------------------------------
    // All resets together
    // ------------------------------------------------------------------------

    // Every reset at its minimum length in the middle of an apply or a core
    // read, then the first access once the core is out of reset
    for (int step = 0; step < 16; step++) begin
      logic [16:0] address;
      stage_random(step % LANES);
      write_ok(17'h100, $urandom);
      read_delay = 3 + step;
      background_done = 1'b0;
      fork
        begin
          #(3.0 + 1.3 * step);
          core_rst_pin <= 1'b0;
          lane_rst_pin <= '0;
          @(negedge hclk);
          hresetn <= 1'b0;
          @(negedge hclk);
          hresetn <= 1'b1;
          #(1.05 * LANE_RESET_CYCLES);
          core_rst_pin <= 1'b1;
          lane_rst_pin <= '1;
          background_done = 1'b1;
        end
      join_none
      if (step % 2 == 0) begin
        transfer(1'b1, 17'h008, 'x, WORD);
      end else begin
        transfer(1'b0, 17'h1_A800 + 17'(4 * step), 'x, WORD);
      end
      wait (background_done);
      address = 17'h1_A900 + 17'(4 * step);
      wait (core_rst_n);
      @(negedge hclk);
      address_phase(1'b0, address, WORD);
      @(negedge hclk);
      bus_idle();
      data_phase();
      check(last_error || last_rdata == core_word(address[16:2]),
            $sformatf("read after all resets at step %0d returned %h with OKAY", step, last_rdata));
      expect_reset_stage();
      wait_hclk(12);
      read_expect(address, core_word(address[16:2]), 1'b0);
      apply_expect(1'b0);
      check(core_shadow_q == 32'd0, "core shadow after all resets");
      for (int lane = 0; lane < LANES; lane++) begin
        check(lane_loaded[lane] == stage_word(lane),
              $sformatf("lane %0d values after all resets at step %0d", lane, step));
      end
    end

    // HCLK reset in mid-read, then a read in the first cycle after it
    read_delay = 40;
    fork
      begin
        wait_hclk(3);
        hresetn <= 1'b0;
        wait_hclk(3);
        hresetn <= 1'b1;
        address_phase(1'b0, 17'h1_6660, WORD);
        @(negedge hclk);
        bus_idle();
      end
    join_none
    @(negedge hclk);
    address_phase(1'b0, 17'h1_5550, WORD);
    @(negedge hclk);
    bus_idle();
    wait_hclk(10);
    read_delay = 3;
    data_phase();
    check(!last_error && last_rdata == core_word(15'h5998), $sformatf("read after hresetn in mid-read returned %h", last_rdata));
    expect_reset_stage();
    wait_hclk(60);
    for (int lane = 0; lane < LANES; lane++) begin
      check(lane_loaded[lane] == stage_word(lane), $sformatf("lane %0d values after hresetn", lane));
      read_expect(lane_reg(lane, 1), RX_RESET, 1'b1);
    end
    read_expect(17'h010, 32'd0, 1'b1);

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    wait_hclk(4);
    $display("strg_ahb_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS strg_ahb_tb");
    end else begin
      $display("FAIL strg_ahb_tb");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL strg_ahb_tb: timeout");
    $finish;
  end

endmodule
