// ============================================================================
// strg_crossing_tb.sv  Unit testbench of the crossing search
// ============================================================================

`timescale 1ns / 1ps

module strg_crossing_tb;

  localparam int SAMPLES = 16;
  localparam int SLOTS   = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   cfg_threshold = 8'h80;
  logic [3:0]   cfg_hysteresis = 4'd4;
  logic [127:0] cap_sample = '0;
  logic [15:0]  cr_decision;
  logic [3:0]   cr_valid;
  logic [3:0]   cr_rising;
  logic [7:0]   cr_offset;
  logic         cr_early;
  logic [31:0]  cr_before;
  logic [31:0]  cr_after;

  always #0.5 clk = !clk;

  strg_crossing dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_threshold  (cfg_threshold),
    .cfg_hysteresis (cfg_hysteresis),
    .cap_sample     (cap_sample),
    .cr_decision    (cr_decision),
    .cr_valid       (cr_valid),
    .cr_rising      (cr_rising),
    .cr_offset      (cr_offset),
    .cr_early       (cr_early),
    .cr_before      (cr_before),
    .cr_after       (cr_after)
  );

  int checks = 0;
  int errors = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %0t: %s", $time, what);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Golden crossing search
  // --------------------------------------------------------------------------

  typedef struct {
    logic [15:0] decision;
    logic [3:0]  valid;
    logic [3:0]  rising;
    logic [7:0]  offset;
    logic        early;
    logic [31:0] code_before;
    logic [31:0] code_after;
  } expect_t;

  expect_t expected [$];

  bit       golden_level = 1'b0;
  bit       golden_decision = 1'b0;
  int       golden_last_sample = 0;
  bit       golden_carry = 1'b0;
  int       golden_carry_sample = 0;
  int       found = 0;
  int       found_in_band = 0;
  int       found_carried = 0;

  // The level follows a code above threshold + h/2 or at or below
  // threshold - h/2, both rounded down, and holds in between. A decision
  // change is a crossing when the level changes across the same interval
  // or, with the decision held, across the next one. One in the last
  // interval whose level follows in the next word is timed there as
  // interval -1.
  function automatic expect_t golden(input logic [127:0] word, input bit in_reset);
    expect_t entry;
    int      code [SAMPLES + 1];
    bit      decision [SAMPLES + 1];
    bit      level [SAMPLES + 1];
    int      half;
    half        = int'(cfg_hysteresis) / 2;
    code[0]     = golden_last_sample;
    decision[0] = golden_decision;
    level[0]    = golden_level;
    for (int k = 0; k < SAMPLES; k++) begin
      code[k+1]     = int'(word[8*k +: 8]);
      decision[k+1] = code[k+1] > int'(cfg_threshold);
      if (code[k+1] > int'(cfg_threshold) + half) begin
        level[k+1] = 1'b1;
      end else if (code[k+1] <= int'(cfg_threshold) - half) begin
        level[k+1] = 1'b0;
      end else begin
        level[k+1] = level[k];
      end
      entry.decision[k] = decision[k+1];
    end
    entry.valid       = '0;
    entry.rising      = '0;
    entry.offset      = '0;
    entry.early       = 1'b0;
    entry.code_before = '0;
    entry.code_after  = '0;
    if (golden_carry && level[0] != level[1] && decision[0] == decision[1]) begin
      entry.valid[0]         = !in_reset;
      entry.rising[0]        = decision[0];
      entry.early            = 1'b1;
      entry.code_before[7:0] = 8'(golden_carry_sample);
      entry.code_after[7:0]  = 8'(code[0]);
      found_carried++;
    end
    for (int g = 0; g < SLOTS; g++) begin
      for (int i = 0; i < 4; i++) begin
        int k;
        bit level_follows;
        k = 4 * g + i;
        level_follows = k < SAMPLES - 1 && level[k+1] != level[k+2] && decision[k+1] == decision[k+2];
        if (!entry.valid[g] && !(g == 0 && entry.early) && decision[k] != decision[k+1]
            && (level[k] != level[k+1] || level_follows)) begin
          entry.valid[g]              = !in_reset;
          entry.rising[g]             = decision[k+1];
          entry.offset[2*g +: 2]      = 2'(i);
          entry.code_before[8*g +: 8] = 8'(code[k]);
          entry.code_after[8*g +: 8]  = 8'(code[k+1]);
        end
      end
    end
    for (int k = 0; k < SAMPLES; k++) begin
      if (decision[k] != decision[k+1] && level[k] == level[k+1]) begin
        found_in_band++;
      end
      if (decision[k] != decision[k+1] && level[k] != level[k+1]) begin
        found++;
      end
    end
    golden_carry        = !in_reset && decision[SAMPLES-1] != decision[SAMPLES] && level[SAMPLES-1] == level[SAMPLES];
    golden_carry_sample = code[SAMPLES-1];
    golden_last_sample = code[SAMPLES];
    golden_decision    = in_reset ? 1'b0 : decision[SAMPLES];
    golden_level       = in_reset ? 1'b0 : level[SAMPLES];
    return entry;
  endfunction

  task automatic compare_oldest();
    expect_t entry;
    entry = expected.pop_front();
    check(cr_decision == entry.decision, $sformatf("cr_decision %h, expected %h", cr_decision, entry.decision));
    check(cr_valid == entry.valid, $sformatf("cr_valid %h, expected %h", cr_valid, entry.valid));
    for (int g = 0; g < SLOTS; g++) begin
      if (entry.valid[g]) begin
        check(cr_rising[g] == entry.rising[g], $sformatf("slot %0d direction", g));
        if (g == 0) begin
          check(cr_early == entry.early, $sformatf("slot 0 carried flag %0d, expected %0d", cr_early, entry.early));
        end
        check(cr_offset[2*g +: 2] == entry.offset[2*g +: 2],
              $sformatf("slot %0d offset %0d, expected %0d", g, cr_offset[2*g +: 2], entry.offset[2*g +: 2]));
        check(cr_before[8*g +: 8] == entry.code_before[8*g +: 8], $sformatf("slot %0d code before", g));
        check(cr_after[8*g +: 8] == entry.code_after[8*g +: 8], $sformatf("slot %0d code after", g));
      end
    end
  endtask

  // Apply one word and the reset on the falling edge, after checking the
  // previous word
  bit checking = 1'b0;

  task automatic drive(input logic [127:0] word, input bit reset = 1'b0);
    @(negedge clk);
    if (expected.size() == 1) begin
      if (checking) begin
        compare_oldest();
      end else begin
        expected.delete();
      end
    end
    rst_n      = !reset;
    cap_sample = word;
    expected.push_back(golden(word, reset));
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // NRZ at about 1.55 samples a bit with one sample on some edges, and
  // codes near the threshold to exercise the band
  int unsigned stream_phase = 0;
  bit          stream_bit = 1'b0;

  function automatic logic [127:0] nrz_word(input int noise);
    logic [127:0] word;
    for (int k = 0; k < SAMPLES; k++) begin
      int code;
      int step;
      bit next_bit;
      stream_phase += 42240;
      next_bit = stream_bit;
      if (stream_phase >= 65536) begin
        stream_phase -= 65536;
        next_bit = 1'($urandom);
      end
      if (next_bit != stream_bit && $urandom_range(0, 2) == 0) begin
        code = 128 + int'($urandom_range(0, 40)) - 20;
      end else begin
        code = next_bit ? 208 : 48;
      end
      step = int'($urandom_range(0, 2 * noise)) - noise;
      code = code + step;
      if (code < 0) begin
        code = 0;
      end
      if (code > 255) begin
        code = 255;
      end
      word[8*k +: 8] = 8'(code);
      stream_bit     = next_bit;
    end
    return word;
  endfunction

  function automatic logic [127:0] near_word(input int spread);
    logic [127:0] word;
    for (int k = 0; k < SAMPLES; k++) begin
      int code;
      code = int'(cfg_threshold) + int'($urandom_range(0, 2 * spread)) - spread;
      if (code < 0) begin
        code = 0;
      end
      if (code > 255) begin
        code = 255;
      end
      word[8*k +: 8] = 8'(code);
    end
    return word;
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  // The configuration changes with the checks off, because the limits are
  // registered and the last word of the previous run is taken twice.
  task automatic run(input int threshold, input int hysteresis, input int words);
    checking = 1'b0;
    @(negedge clk);
    cfg_threshold  = 8'(threshold);
    cfg_hysteresis = 4'(hysteresis);
    repeat (2) begin
      drive(nrz_word(0));
    end
    checking = 1'b1;
    repeat (words) begin
      case ($urandom_range(0, 3))
        0:       drive(near_word(hysteresis + 2));
        1:       drive(random_word());
        default: drive(nrz_word(3));
      endcase
    end
  endtask

  initial begin
    repeat (3) begin
      drive(random_word(), 1'b1);
    end

    run(128, 4, 20000);
    run(128, 0, 5000);
    run(128, 1, 5000);
    run(100, 15, 5000);
    run(3, 9, 3000);
    run(250, 7, 3000);

    // Reset in mid-stream, then crossings in the first word after it
    run(128, 4, 100);
    drive(nrz_word(0), 1'b1);
    drive(nrz_word(0), 1'b1);
    repeat (200) begin
      drive(nrz_word(3));
    end
    @(negedge clk);
    compare_oldest();

    $display("strg_crossing_tb: %0d crossings flagged, %0d threshold changes inside the band, %0d carried",
             found, found_in_band, found_carried);
    $display("strg_crossing_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && found > 10000 && found_in_band > 100) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
