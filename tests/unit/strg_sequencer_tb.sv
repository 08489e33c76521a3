// ============================================================================
// strg_sequencer_tb.sv  Unit testbench of the A-then-B sequencer
// ============================================================================

`timescale 1ns / 1ps

module strg_sequencer_tb;

  import strg_pkg::*;

  localparam logic [LANES-1:0] LINK = 8'h0F;
  localparam int               UNITS_PER_CYCLE = 1024;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.5 clk = !clk;
  always #2.0 hclk = !hclk;

  logic                             reg_write = 1'b0;
  logic [9:2]                       reg_addr = '0;
  logic [31:0]                      reg_wdata = '0;
  logic [31:0]                      sequencer_reg_rdata;
  logic                             core_load_pulse = 1'b0;
  logic [63:0]                      core_time = '0;

  logic [LANES-1:0]                 slot_valid = '0;
  logic [LANES-1:0]                 slot_member = '0;
  logic [LANES-1:0][TIME_BITS-1:0]  slot_time = '0;

  logic [LANES-1:0]                 match_valid = '0;
  logic [LANES-1:0]                 match_member = '0;
  logic [LANES-1:0][BLOCK_BITS-1:0] match_block = '0;
  logic [LANES-1:0][2:0]            match_type = '0;
  logic [LANES-1:0]                 match_marker = '0;
  logic [LANES-1:0]                 match_gap = '0;
  logic [LANES-1:0][TIME_BITS-1:0]  match_time = '0;
  logic [15:0]                      match_slot_count = '0;
  logic [LANES-1:0][3:0]            match_hits = '0;

  logic [LANES-1:0]                 hist_wr_valid;
  logic [LANES-1:0][255:0]          hist_wr_data;
  logic [LANES-1:0]                 hist_wr_trigger;
  logic                             hist_arm;
  logic                             hist_disarm;
  logic                             hist_rearm;
  logic [7:0]                       post_count;
  logic                             trig_valid;
  logic [15:0]                      trig_fine;
  logic                             seq_armed;
  logic                             seq_a_seen;
  logic                             seq_triggered;
  logic [2:0]                       seq_trigger_lane;
  logic [63:0]                      seq_trigger_time;
  logic [15:0]                      seq_trigger_fine;

  strg_sequencer dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_rst_n           (cfg_rst_n),
    .scan_en             (1'b0),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .sequencer_reg_rdata (sequencer_reg_rdata),
    .core_load_pulse     (core_load_pulse),
    .core_time           (core_time),
    .slot_valid          (slot_valid),
    .slot_member         (slot_member),
    .slot_time           (slot_time),
    .match_valid         (match_valid),
    .match_member        (match_member),
    .match_block         (match_block),
    .match_type          (match_type),
    .match_marker        (match_marker),
    .match_gap           (match_gap),
    .match_time          (match_time),
    .match_slot_count    (match_slot_count),
    .match_hits          (match_hits),
    .hist_wr_valid       (hist_wr_valid),
    .hist_wr_data        (hist_wr_data),
    .hist_wr_trigger     (hist_wr_trigger),
    .hist_arm            (hist_arm),
    .hist_disarm         (hist_disarm),
    .hist_rearm          (hist_rearm),
    .post_count          (post_count),
    .trig_valid          (trig_valid),
    .trig_fine           (trig_fine),
    .seq_armed           (seq_armed),
    .seq_a_seen          (seq_a_seen),
    .seq_triggered       (seq_triggered),
    .seq_trigger_lane    (seq_trigger_lane),
    .seq_trigger_time    (seq_trigger_time),
    .seq_trigger_fine    (seq_trigger_fine)
  );

  // ==========================================================================
  // Checking
  // ==========================================================================

  int checks = 0;
  int errors = 0;
  int triggers = 0;
  int window_expiries = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR %0t: %s", $time, what);
      end
    end
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [3:0]  a_patterns;
  logic [3:0]  b_patterns;
  bit          b_alone;
  logic [15:0] window;
  logic [7:0]  post;

  task automatic reg_write_word(input logic [9:2] address, input logic [31:0] data);
    @(posedge hclk);
    reg_write <= 1'b1;
    reg_addr  <= address;
    reg_wdata <= data;
    @(posedge hclk);
    reg_write <= 1'b0;
    reg_addr  <= address;
    @(posedge hclk);
    #0.1;
    check(sequencer_reg_rdata == data, $sformatf("register %03h reads back", {address, 2'b00}));
  endtask

  // ==========================================================================
  // Golden sequencer
  // ==========================================================================

  bit          model_armed = 1'b0;
  bit          model_a_seen = 1'b0;
  int          model_a_lane = 0;
  int          model_count = 0;
  bit          model_triggered = 1'b0;
  longint      cycle = 0;

  // Expected outputs, indexed by the number of core edges when they appear
  bit          expect_trigger [longint];
  longint      expect_time    [longint];
  int          expect_lane    [longint];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // One cycle of traffic: a record of what reaches the sequencer as slot
  // inputs now and as match inputs two cycles later.
  typedef struct {
    logic [LANES-1:0]           valid;
    longint                     full_time [LANES];
    logic [LANES-1:0][3:0]      hits;
    logic [LANES-1:0][2:0]      block_type;
    logic [LANES-1:0][31:0]     tag;
    logic [15:0]                slot_count;
  } record_t;

  record_t pipeline [3];

  function automatic record_t quiet_record();
    record_t record;
    record.valid      = '0;
    record.hits       = '0;
    record.block_type = '0;
    record.tag        = '0;
    record.slot_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      record.full_time[lane] = 0;
    end
    return record;
  endfunction

  function automatic record_t random_record(input longint now, input int hit_rate);
    record_t record;
    bit link_slot;
    record = quiet_record();
    link_slot = ($urandom_range(3) == 0);
    for (int lane = 0; lane < LANES; lane++) begin
      record.valid[lane] = LINK[lane] ? link_slot : ($urandom_range(2) == 0);
      record.full_time[lane] = now * UNITS_PER_CYCLE - longint'($urandom_range(90 * UNITS_PER_CYCLE));
      record.block_type[lane] = 3'($urandom_range(7));
      record.tag[lane] = $urandom;
      for (int p = 0; p < 4; p++) begin
        record.hits[lane][p] = ($urandom_range(hit_rate) == 0);
      end
    end
    record.slot_count = 16'($urandom);
    return record;
  endfunction

  // Applies the rules to the match inputs of one cycle, which the DUT
  // samples at core edge `edge_number`.
  task automatic model_step(input record_t record, input longint edge_number, input bit load);
    logic [LANES-1:0] a_hit;
    logic [LANES-1:0] b_hit;
    int  a_first;
    int  b_first;
    bit  in_window;
    bit  trigger;
    int  count_next;

    a_first = -1;
    b_first = -1;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      a_hit[lane] = record.valid[lane] && ((record.hits[lane] & a_patterns) != '0);
      b_hit[lane] = record.valid[lane] && ((record.hits[lane] & b_patterns) != '0);
      if (a_hit[lane]) begin
        a_first = lane;
      end
      if (b_hit[lane]) begin
        b_first = lane;
      end
    end

    count_next = model_count + int'(record.valid[model_a_lane]);
    in_window     = (window == 0) || (count_next <= int'(window));
    trigger    = !load && model_armed && (b_first >= 0) && (b_alone || (model_a_seen && in_window));

    if (load) begin
      return;
    end
    if (trigger) begin
      longint b_time;
      b_time = record.full_time[b_first];
      if (LINK[b_first]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (LINK[lane] && record.valid[lane] && record.full_time[lane] > b_time) begin
            b_time = record.full_time[lane];
          end
        end
      end
      expect_trigger[edge_number] = 1'b1;
      expect_time[edge_number]    = b_time;
      expect_lane[edge_number]    = b_first;
      model_armed     = 1'b0;
      model_a_seen    = 1'b0;
      model_triggered = 1'b1;
    end else if (model_armed) begin
      if (a_first >= 0) begin
        model_a_seen = 1'b1;
        model_a_lane = a_first;
        model_count  = 0;
      end else if (model_a_seen && !in_window) begin
        model_a_seen = 1'b0;
        window_expiries++;
      end else if (model_a_seen) begin
        model_count = count_next;
      end
    end
  endtask

  // ==========================================================================
  // Drive and compare
  // ==========================================================================

  bit     load_now = 1'b0;
  bit     arm_now = 1'b0;
  bit     applied_arm = 1'b0;
  bit     write_expected = 1'b0;
  longint trigger_edge = -1;
  longint written_trigger_edge = -1;

  task automatic drive_cycle(input record_t record);
    longint edge_next;
    bit     trigger_mark;
    @(negedge clk);
    edge_next = cycle + 1;

    // Outputs of the previous edge
    if (expect_trigger.exists(cycle)) begin
      trigger_edge = cycle;
    end
    check(trig_valid == (trigger_edge >= 0 && cycle == trigger_edge + 1), "trig_valid");
    if (trig_valid && trigger_edge >= 0) begin
      longint fine;
      fine = (cycle * UNITS_PER_CYCLE) - expect_time[trigger_edge];
      if (fine > 65535) begin
        fine = 65535;
      end
      check(trig_fine == 16'(fine), $sformatf("trig_fine %0d, expected %0d", trig_fine, fine));
      check(seq_trigger_lane == 3'(expect_lane[trigger_edge]), "trigger lane");
      triggers++;
    end
    if (trigger_edge >= 0 && cycle == trigger_edge + 2) begin
      check(seq_trigger_time == 64'(expect_time[trigger_edge]), "TRIG_TIME");
      check(seq_trigger_fine == trig_fine_last, "TRIG_FINE keeps the last fine time");
    end
    check(seq_armed == model_armed, "armed status");
    check(hist_rearm == applied_arm, "arm shadow to the history");
    check(seq_a_seen == model_a_seen, "A seen status");
    check(seq_triggered == model_triggered, "triggered status");

    // History write of the match inputs sampled at the previous edge
    check(hist_wr_valid == (write_expected ? pipeline[2].valid : '0), "history write enables");
    trigger_mark = (expect_trigger.exists(cycle) != 0);
    check(hist_wr_trigger == {LANES{trigger_mark}}, "history trigger mark");
    for (int lane = 0; lane < LANES; lane++) begin
      if (write_expected && pipeline[2].valid[lane]) begin
        logic [255:0] entry;
        bit           trigger_block;
        entry = hist_wr_data[lane];
        trigger_block = expect_trigger.exists(cycle)
                        && (expect_lane[cycle] == lane || (LINK[expect_lane[cycle]] && LINK[lane]));
        check(entry[31:0] == pipeline[2].tag[lane], "entry block bits");
        check(entry[132:130] == pipeline[2].block_type[lane], "entry type");
        check(entry[135] == trigger_block, $sformatf("lane %0d entry trigger bit", lane));
        check(entry[138:136] == 3'(lane), "entry lane");
        check(entry[139] == ((pipeline[2].hits[lane] & a_patterns) != '0), "entry A match");
        check(entry[143:140] == pipeline[2].hits[lane], "entry pattern matches");
        check(entry[159:144] == (LINK[lane] ? pipeline[2].slot_count : 16'd0), "entry slot count");
        check(entry[223:160] == 64'(pipeline[2].full_time[lane]), "entry start time");
        check(entry[255:224] == '0, "entry word 7");
      end
    end

    // Shift in the next record
    pipeline[2] = pipeline[1];
    pipeline[1] = pipeline[0];
    pipeline[0] = record;
    write_expected = !load_now;

    core_time = 64'(cycle * UNITS_PER_CYCLE);
    core_load_pulse = load_now;
    for (int lane = 0; lane < LANES; lane++) begin
      slot_valid[lane]  = pipeline[0].valid[lane];
      slot_member[lane] = LINK[lane];
      slot_time[lane]   = TIME_BITS'(pipeline[0].full_time[lane]);
      match_valid[lane]  = pipeline[2].valid[lane];
      match_member[lane] = LINK[lane];
      match_block[lane]  = BLOCK_BITS'(pipeline[2].tag[lane]);
      match_type[lane]   = pipeline[2].block_type[lane];
      match_marker[lane] = 1'b0;
      match_gap[lane]    = 1'b0;
      match_time[lane]   = TIME_BITS'(pipeline[2].full_time[lane]);
      match_hits[lane]   = pipeline[2].hits[lane];
    end
    match_slot_count = pipeline[2].slot_count;
    model_step(pipeline[2], edge_next, load_now);
    if (load_now) begin
      model_armed  = arm_now;
      applied_arm  = arm_now;
      model_a_seen = 1'b0;
      if (arm_now) begin
        model_triggered = 1'b0;
      end
    end
    load_now = 1'b0;
  endtask

  logic [15:0] trig_fine_last = '0;

  always @(posedge clk) begin
    if (trig_valid) begin
      trig_fine_last <= trig_fine;
    end
  end

  // Register writes take several core cycles without drive_cycle, so the
  // inputs are made quiet first and nothing changes meanwhile.
  bit staged_arm = 1'b0;

  task automatic flush();
    repeat (3) drive_cycle(quiet_record());
  endtask

  task automatic write_seq(input bit arm);
    flush();
    reg_write_word(8'h05, {22'd0, arm, b_alone, b_patterns, a_patterns});
    staged_arm = arm;
  endtask

  task automatic apply(input bit arm);
    if (arm != staged_arm) begin
      write_seq(arm);
    end
    load_now = 1'b1;
    arm_now  = arm;
    drive_cycle(quiet_record());
    drive_cycle(quiet_record());
    check(hist_arm == arm && hist_disarm == !arm, "arm or disarm pulse to the history");
    check(post_count == post, "POST applied");
  endtask

  task automatic configure(input logic [3:0] a, input logic [3:0] b, input bit alone,
                           input logic [15:0] window_blocks, input logic [7:0] post_blocks);
    flush();
    a_patterns = a;
    b_patterns = b;
    b_alone    = alone;
    window     = window_blocks;
    post       = post_blocks;
    write_seq(1'b1);
    reg_write_word(8'h06, {16'd0, window_blocks});
    reg_write_word(8'h07, {24'd0, post_blocks});
  endtask

  task automatic random_traffic(input int cycles, input int hit_rate, input bit rearm);
    for (int step = 0; step < cycles; step++) begin
      drive_cycle(random_record(cycle, hit_rate));
      if (rearm && !model_armed && $urandom_range(15) == 0) begin
        apply(1'b1);
      end
    end
  endtask

  // A core reset alone, in mid-traffic. The sequencer comes out of it armed
  // as the last apply left it, with TRIG_STAT clear.
  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    pipeline[0] = quiet_record();
    pipeline[1] = quiet_record();
    pipeline[2] = quiet_record();
    expect_trigger.delete();
    trigger_edge    = -1;
    model_armed     = applied_arm;
    model_a_seen    = 1'b0;
    model_triggered = 1'b0;
    repeat (length) drive_cycle(quiet_record());
    rst_n = 1'b1;
  endtask

  // Configuration reset together with the core reset
  task automatic full_reset(input int length);
    @(negedge clk);
    hresetn     = 1'b0;
    cfg_rst_n   = 1'b0;
    applied_arm = 1'b0;
    core_reset(length);
    hresetn    = 1'b1;
    cfg_rst_n  = 1'b1;
    staged_arm = 1'b0;
    a_patterns = '0;
    b_patterns = '0;
    b_alone    = 1'b0;
    window     = '0;
    post       = '0;
  endtask

  // A directed record: one block on one lane with the given hits
  function automatic record_t single(input int lane, input logic [3:0] hits);
    record_t record;
    record = quiet_record();
    record.valid[lane] = 1'b1;
    record.hits[lane]  = hits;
    record.full_time[lane] = cycle * UNITS_PER_CYCLE - 5000;
    return record;
  endfunction

  // A on lane 4, then B on b_lane in the cycle of the A lane's block number
  // distance after A. Lane 4 skips one cycle in 64 and lane 5 has a block in
  // every cycle, to catch a window that counts cycles or the wrong lane.
  task automatic b_after_a(input int distance, input int b_lane, input bit expected);
    record_t record;
    int      blocks;
    int      triggers_before;
    longint  b_time;

    apply(1'b1);
    drive_cycle(single(4, 4'b0001));

    blocks = 0;
    while (blocks < distance - 1) begin
      record = single(5, 4'b0000);
      if (cycle % 64 != 0) begin
        record.valid[4]     = 1'b1;
        record.full_time[4] = record.full_time[5];
        blocks++;
      end
      drive_cycle(record);
    end
    repeat (4) drive_cycle(quiet_record());
    check(seq_a_seen == (distance - 1 <= int'(window)),
          $sformatf("A seen status after %0d blocks of the A lane", distance - 1));

    triggers_before = triggers;
    record = single(b_lane, 4'b0010);
    record.valid[4]     = 1'b1;
    record.full_time[4] = record.full_time[b_lane];
    b_time = record.full_time[b_lane];
    drive_cycle(record);
    repeat (4) drive_cycle(quiet_record());

    if (expected) begin
      check(triggers == triggers_before + 1, $sformatf("B %0d blocks after A triggers", distance));
      check(seq_triggered && !seq_armed && !seq_a_seen, "triggered status at the window end");
      check(seq_trigger_lane == 3'(b_lane), "trigger lane at the window end");
      check(seq_trigger_time == 64'(b_time), "TRIG_TIME at the window end");
    end else begin
      check(triggers == triggers_before, $sformatf("B %0d blocks after A does not trigger", distance));
      check(seq_armed && !seq_triggered && !seq_a_seen, "A seen clears past the window end");
    end
  endtask

  initial begin
    int triggers_before;

    pipeline[0] = quiet_record();
    pipeline[1] = quiet_record();
    pipeline[2] = quiet_record();
    a_patterns = '0;
    b_patterns = '0;
    b_alone    = 1'b0;
    window     = '0;
    post       = '0;

    repeat (3) @(posedge hclk);
    hresetn   = 1'b1;
    cfg_rst_n = 1'b1;
    rst_n     = 1'b1;

    // Window of 3 blocks of the A lane, counted from the A block
    configure(4'b0001, 4'b0010, 1'b0, 16'd3, 8'd5);
    apply(1'b1);
    drive_cycle(single(4, 4'b0001));
    drive_cycle(single(4, 4'b0000));
    drive_cycle(single(6, 4'b0000));
    drive_cycle(single(4, 4'b0000));
    triggers_before = triggers;
    drive_cycle(single(4, 4'b0010));
    repeat (4) drive_cycle(quiet_record());
    check(triggers == triggers_before + 1, "B on the third A-lane block after A triggers");

    apply(1'b1);
    drive_cycle(single(4, 4'b0001));
    repeat (4) drive_cycle(single(4, 4'b0000));
    triggers_before = triggers;
    drive_cycle(single(5, 4'b0010));
    repeat (4) drive_cycle(quiet_record());
    check(triggers == triggers_before, "B after the window does not trigger");

    // End of the longest window
    configure(4'b0001, 4'b0010, 1'b0, 16'hFFFF, 8'd5);
    b_after_a(65535, 4, 1'b1);
    b_after_a(65536, 6, 1'b0);
    b_after_a(70000, 4, 1'b0);

    // A and B in one block set A only, a later B triggers
    apply(1'b1);
    triggers_before = triggers;
    drive_cycle(single(2, 4'b0011));
    repeat (4) drive_cycle(quiet_record());
    check(triggers == triggers_before, "A and B in one block do not trigger");
    drive_cycle(single(7, 4'b0010));
    repeat (4) drive_cycle(quiet_record());
    check(triggers == triggers_before + 1, "B after A in one block triggers");

    // B alone
    configure(4'b0001, 4'b1000, 1'b1, 16'd0, 8'd0);
    apply(1'b1);
    triggers_before = triggers;
    drive_cycle(single(3, 4'b1000));
    repeat (4) drive_cycle(quiet_record());
    check(triggers == triggers_before + 1, "B alone triggers");

    // Random traffic against the golden rules
    configure(4'b0011, 4'b0100, 1'b0, 16'd0, 8'd17);
    apply(1'b1);
    random_traffic(3000, 12, 1'b1);
    configure(4'b0001, 4'b0110, 1'b0, 16'd4, 8'd2);
    apply(1'b1);
    random_traffic(3000, 8, 1'b1);
    configure(4'b1001, 4'b0010, 1'b1, 16'd0, 8'd255);
    apply(1'b1);
    random_traffic(2000, 20, 1'b1);
    configure(4'b0010, 4'b0001, 1'b0, 16'd1, 8'd9);
    apply(1'b1);
    random_traffic(3000, 5, 1'b1);

    configure(4'b0001, 4'b0010, 1'b0, 16'd2, 8'd3);
    apply(1'b1);
    random_traffic(3000, 30, 1'b1);

    // Core reset while armed, while triggered and while disarmed
    configure(4'b0001, 4'b0010, 1'b0, 16'd0, 8'd3);
    apply(1'b1);
    random_traffic(300, 10, 1'b0);
    core_reset(4);
    check(seq_armed && !seq_triggered, "armed again after a core reset");
    triggers_before = triggers;
    drive_cycle(single(1, 4'b0001));
    drive_cycle(single(2, 4'b0010));
    repeat (4) drive_cycle(quiet_record());
    check(triggers == triggers_before + 1, "trigger after a core reset");
    check(seq_triggered && !seq_armed, "triggered after a core reset");
    core_reset(2);
    check(seq_armed && !seq_triggered, "armed again after a core reset following a trigger");
    random_traffic(2000, 10, 1'b1);

    // Disarm
    apply(1'b0);
    random_traffic(200, 2, 1'b0);
    core_reset(3);
    check(!seq_armed, "disarmed sequencer stays disarmed after a core reset");
    random_traffic(200, 10, 1'b0);

    // hresetn with the core reset clears the arm shadow
    apply(1'b1);
    random_traffic(100, 10, 1'b0);
    full_reset(4);
    check(!seq_armed && !hist_rearm, "not armed after hresetn and a core reset");
    random_traffic(200, 10, 1'b0);

    repeat (4) drive_cycle(quiet_record());
    $display("strg_sequencer_tb: %0d checks, %0d triggers, %0d window expiries, %0d errors",
             checks, triggers, window_expiries, errors);
    check(triggers > 50 && window_expiries > 10, "too few triggers or window expiries to be a test");
    if (errors == 0) begin
      $display("PASS strg_sequencer_tb");
    end else begin
      $display("FAIL strg_sequencer_tb");
    end
    $finish;
  end

endmodule
