// ============================================================================
// strg_matcher_tb.sv  Unit testbench of the pattern matcher
// ============================================================================

`timescale 1ns / 1ps

module strg_matcher_tb;

  import strg_pkg::*;

  localparam int PATTERNS = 4;
  localparam int ROUNDS   = 12;
  localparam int CYCLES   = 400;
  localparam int LATENCY  = 2;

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
  logic [31:0]                      matcher_reg_rdata;
  logic                             core_load_pulse = 1'b0;

  logic [LANES-1:0]                 in_valid = '0;
  logic [LANES-1:0]                 in_member = '0;
  logic [LANES-1:0][BLOCK_BITS-1:0] in_block = '0;
  logic [LANES-1:0][2:0]            in_type = '0;
  logic [LANES-1:0]                 in_marker = '0;
  logic [LANES-1:0]                 in_gap = '0;
  logic [LANES-1:0][TIME_BITS-1:0]  in_time = '0;
  logic [15:0]                      in_slot_count = '0;

  logic [LANES-1:0]                 match_valid;
  logic [LANES-1:0]                 match_member;
  logic [LANES-1:0][BLOCK_BITS-1:0] match_block;
  logic [LANES-1:0][2:0]            match_type;
  logic [LANES-1:0]                 match_marker;
  logic [LANES-1:0]                 match_gap;
  logic [LANES-1:0][TIME_BITS-1:0]  match_time;
  logic [15:0]                      match_slot_count;
  logic [LANES-1:0][3:0]            match_hits;

  strg_matcher dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .scan_en           (1'b0),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .matcher_reg_rdata (matcher_reg_rdata),
    .core_load_pulse   (core_load_pulse),
    .in_valid          (in_valid),
    .in_member         (in_member),
    .in_block          (in_block),
    .in_type           (in_type),
    .in_marker         (in_marker),
    .in_gap            (in_gap),
    .in_time           (in_time),
    .in_slot_count     (in_slot_count),
    .match_valid       (match_valid),
    .match_member      (match_member),
    .match_block       (match_block),
    .match_type        (match_type),
    .match_marker      (match_marker),
    .match_gap         (match_gap),
    .match_time        (match_time),
    .match_slot_count  (match_slot_count),
    .match_hits        (match_hits)
  );

  // ==========================================================================
  // Checking
  // ==========================================================================

  int checks = 0;
  int errors = 0;
  int hits_seen = 0;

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
  // Golden patterns
  // ==========================================================================

  logic [BLOCK_BITS-1:0] value   [PATTERNS];
  logic [BLOCK_BITS-1:0] mask    [PATTERNS];
  logic [7:0]            lanes   [PATTERNS];
  logic [2:0]            ptype   [PATTERNS];
  bit                    compare [PATTERNS];

  function automatic logic [3:0] golden_hits(input int lane, input logic [BLOCK_BITS-1:0] block,
                                             input logic [2:0] block_type);
    logic [3:0] hits;
    for (int p = 0; p < PATTERNS; p++) begin
      hits[p] = lanes[p][lane] && (((block ^ value[p]) & mask[p]) == '0)
                && (!compare[p] || block_type == ptype[p]);
    end
    return hits;
  endfunction

  function automatic logic [BLOCK_BITS-1:0] random_wide();
    logic [BLOCK_BITS-1:0] wide;
    for (int word = 0; word < 5; word++) begin
      wide = (wide << 32) | BLOCK_BITS'($urandom);
    end
    return wide;
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_write_word(input logic [9:2] address, input logic [31:0] data);
    @(posedge hclk);
    reg_write <= 1'b1;
    reg_addr  <= address;
    reg_wdata <= data;
    @(posedge hclk);
    reg_write <= 1'b0;
  endtask

  task automatic reg_check_word(input logic [9:2] address, input logic [31:0] data);
    @(posedge hclk);
    reg_addr <= address;
    @(posedge hclk);
    #0.1;
    check(matcher_reg_rdata == data,
          $sformatf("register %03h reads %08h, expected %08h", {address, 2'b00}, matcher_reg_rdata, data));
  endtask

  task automatic program_pattern(input int p);
    logic [159:0] value_words;
    logic [159:0] mask_words;
    logic [31:0]  cfg_word;
    logic [9:2]   base;
    value_words = 160'(value[p]);
    mask_words  = 160'(mask[p]);
    cfg_word    = {20'd0, compare[p], ptype[p], lanes[p]};
    base        = 8'h40 + 8'(16 * p);
    for (int word = 0; word < 5; word++) begin
      reg_write_word(base + 8'(word), value_words[32*word +: 32]);
      reg_write_word(base + 8'(word + 8), mask_words[32*word +: 32]);
    end
    reg_write_word(base + 8'd15, cfg_word);
    for (int word = 0; word < 5; word++) begin
      reg_check_word(base + 8'(word), value_words[32*word +: 32]);
      reg_check_word(base + 8'(word + 8), mask_words[32*word +: 32]);
    end
    reg_check_word(base + 8'd15, cfg_word);
  endtask

  task automatic apply();
    @(negedge clk);
    core_load_pulse = 1'b1;
    @(negedge clk);
    core_load_pulse = 1'b0;
  endtask

  // ==========================================================================
  // Traffic and comparison
  // ==========================================================================

  // Blocks are drawn near a pattern value so that hits and near misses
  // are both common: the unmasked bits are random, and one block in three
  // gets one more random bit flipped, which may fall inside the mask.
  logic [LANES-1:0]                 expect_valid [LATENCY+1];
  logic [LANES-1:0][BLOCK_BITS-1:0] expect_block [LATENCY+1];
  logic [LANES-1:0][2:0]            expect_type  [LATENCY+1];
  logic [LANES-1:0][TIME_BITS-1:0]  expect_time  [LATENCY+1];
  logic [LANES-1:0][3:0]            expect_hits  [LATENCY+1];
  logic [15:0]                      expect_count [LATENCY+1];

  task automatic traffic(input int cycles);
    for (int cycle = 0; cycle < cycles + LATENCY; cycle++) begin
      @(negedge clk);
      for (int stage = LATENCY; stage > 0; stage--) begin
        expect_valid[stage] = expect_valid[stage-1];
        expect_block[stage] = expect_block[stage-1];
        expect_type[stage]  = expect_type[stage-1];
        expect_time[stage]  = expect_time[stage-1];
        expect_hits[stage]  = expect_hits[stage-1];
        expect_count[stage] = expect_count[stage-1];
      end

      check(match_valid == expect_valid[LATENCY], "match_valid");
      if (expect_valid[LATENCY] != '0) begin
        check(match_slot_count == expect_count[LATENCY], "match_slot_count");
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (expect_valid[LATENCY][lane]) begin
          check(match_hits[lane] == expect_hits[LATENCY][lane],
                $sformatf("lane %0d hits %b, expected %b", lane, match_hits[lane], expect_hits[LATENCY][lane]));
          check(match_block[lane] == expect_block[LATENCY][lane], "block passes unchanged");
          check(match_type[lane] == expect_type[LATENCY][lane], "type passes unchanged");
          check(match_time[lane] == expect_time[LATENCY][lane], "time passes unchanged");
          if (match_hits[lane] != '0) begin
            hits_seen++;
          end
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        int p;
        logic [BLOCK_BITS-1:0] block;
        p = $urandom_range(PATTERNS - 1);
        block = (value[p] & mask[p]) | (random_wide() & ~mask[p]);
        if ($urandom_range(2) == 0) begin
          block[$urandom_range(BLOCK_BITS - 1)] ^= 1'b1;
        end
        in_valid[lane] = (cycle < cycles) && ($urandom_range(3) != 0);
        in_block[lane] = block;
        in_type[lane]  = 3'($urandom_range(7));
        in_time[lane]  = TIME_BITS'($urandom);
      end
      in_slot_count = 16'($urandom);
      expect_valid[0] = in_valid;
      expect_block[0] = in_block;
      expect_type[0]  = in_type;
      expect_time[0]  = in_time;
      expect_count[0] = in_slot_count;
      for (int lane = 0; lane < LANES; lane++) begin
        expect_hits[0][lane] = golden_hits(lane, in_block[lane], in_type[lane]);
      end
    end
  endtask

  // ==========================================================================
  // Rounds
  // ==========================================================================

  initial begin
    for (int stage = 0; stage <= LATENCY; stage++) begin
      expect_valid[stage] = '0;
      expect_count[stage] = '0;
    end

    repeat (4) @(posedge hclk);
    hresetn   = 1'b1;
    cfg_rst_n = 1'b1;
    rst_n     = 1'b1;

    // Round 0 keeps the reset patterns: every mask is zero but no lane is
    // searched, so nothing matches.
    for (int p = 0; p < PATTERNS; p++) begin
      value[p]   = '0;
      mask[p]    = '0;
      lanes[p]   = '0;
      ptype[p]   = '0;
      compare[p] = 1'b0;
    end
    traffic(50);

    for (int round = 0; round < ROUNDS; round++) begin
      for (int p = 0; p < PATTERNS; p++) begin
        value[p] = random_wide();
        case ((round + p) % 4)
          0: mask[p] = '1;
          1: mask[p] = random_wide() & random_wide();
          2: mask[p] = random_wide();
          default: mask[p] = BLOCK_BITS'(1) << $urandom_range(BLOCK_BITS - 1);
        endcase
        lanes[p]   = 8'($urandom);
        ptype[p]   = 3'($urandom_range(7));
        compare[p] = ($urandom_range(1) == 1);
        program_pattern(p);
      end
      apply();
      traffic(CYCLES);
    end

    // A core reset keeps the applied patterns
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    traffic(CYCLES);

    $display("strg_matcher_tb: %0d checks, %0d blocks with hits, %0d errors", checks, hits_seen, errors);
    check(hits_seen > ROUNDS * 100, "too few hits to be a test");
    if (errors == 0) begin
      $display("PASS strg_matcher_tb");
    end else begin
      $display("FAIL strg_matcher_tb");
    end
    $finish;
  end

endmodule
