// ============================================================================
// strg_slicer_tb.sv  Unit testbench of the bit slicer
// ============================================================================

`timescale 1ns / 1ps

module strg_slicer_tb;

  localparam int MAX_BITS   = 12;
  localparam int PHASE_BITS = 11;
  localparam int LATENCY    = 3;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  cfg_enable = 1'b0;
  logic [19:0]           cfg_rate = 20'hA5000;
  logic [15:0]           lane_cycle = '0;
  logic [15:0]           cdr_decision = '0;
  logic [3:0]            cdr_count = '0;
  logic [PHASE_BITS-1:0] cdr_phase = '0;
  logic                  cdr_lock = 1'b0;
  logic [3:0]            sl_count;
  logic [11:0]           sl_bits;
  logic [119:0]          sl_time;
  logic [15:0]           sl_cycle;
  logic                  sl_lock;

  always #0.5 clk = !clk;

  strg_slicer dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_enable   (cfg_enable),
    .cfg_rate     (cfg_rate),
    .lane_cycle   (lane_cycle),
    .cdr_decision (cdr_decision),
    .cdr_count    (cdr_count),
    .cdr_phase    (cdr_phase),
    .cdr_lock     (cdr_lock),
    .sl_count     (sl_count),
    .sl_bits      (sl_bits),
    .sl_time      (sl_time),
    .sl_cycle     (sl_cycle),
    .sl_lock      (sl_lock)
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
  // Words and expected bits
  // --------------------------------------------------------------------------

  // The CDR presents the phase of a word one cycle before its count and
  // decisions, and the testbench follows that order.
  typedef struct {
    int          phase;
    int          count;
    logic [15:0] decision;
    bit          lock;
  } word_t;

  word_t words [$];
  int    decided = 0;
  int    near_half = 0;
  int    timed = 0;
  real   worst_time_error = 0.0;

  // Period in samples as the divider leaves it, 13 fraction bits
  function automatic real period_samples(input logic [19:0] rate);
    longint unsigned quotient;
    quotient = (64'd1 << 33) / longint'(rate);
    return real'(quotient) / 8192.0;
  endfunction

  task automatic compare_word(input word_t word, input logic [15:0] next_decision);
    real period;
    int  count;
    period = period_samples(cfg_rate);
    count  = word.count > MAX_BITS ? MAX_BITS : word.count;
    check(sl_count == 4'(count), $sformatf("sl_count %0d, expected %0d", sl_count, count));
    check(sl_lock == word.lock, "sl_lock does not follow cdr_lock");
    for (int k = 0; k < MAX_BITS; k++) begin
      real edge_at;
      real centre;
      real time_read;
      real difference;
      int  index;
      edge_at = real'(word.phase) / 2048.0 * period + real'(k) * period;
      centre  = edge_at + period / 2.0;
      if (k >= count) begin
        check(sl_bits[k] == 1'b0 && sl_time[10*k +: 10] == '0, $sformatf("bit %0d beyond the count is not zero", k));
        continue;
      end

      // Decision at the sample nearest the centre
      index = int'($floor(centre + 0.5));
      if ((centre + 0.5) - real'(index) < 1.0 / 64.0 || real'(index + 1) - (centre + 0.5) < 1.0 / 64.0) begin
        near_half++;
      end else if (index < 18) begin
        logic [17:0] span;
        span = {next_decision[1:0], word.decision};
        decided++;
        check(sl_bits[k] == span[index], $sformatf("bit %0d centre %f sample %0d: %b", k, centre, index, sl_bits[k]));
      end

      // Edge time in 1/64 sample
      if (edge_at < 16.0 - 1.0 / 64.0) begin
        time_read  = real'(sl_time[10*k + 6 +: 4]) + real'(sl_time[10*k +: 6]) / 64.0;
        difference = time_read - edge_at;
        if (difference < 0.0) begin
          difference = -difference;
        end
        if (difference > worst_time_error) begin
          worst_time_error = difference;
        end
        timed++;
        check(difference <= 1.0 / 64.0, $sformatf("bit %0d edge %f read %f", k, edge_at, time_read));
      end
    end
  endtask

  // Apply the phase of word t with the count and decisions of word t-1, on
  // the falling edge, and check the slicer output of word t-3
  task automatic step(input word_t word, input bit checking);
    @(negedge clk);
    if (words.size() == LATENCY) begin
      if (checking) begin
        compare_word(words[0], words[1].decision);
      end
      void'(words.pop_front());
    end
    words.push_back(word);
    cdr_phase    = PHASE_BITS'(word.phase);
    cdr_count    = 4'(words[words.size() - 2].count);
    cdr_decision = words[words.size() - 2].decision;
    cdr_lock     = words[words.size() - 2].lock;
  endtask

  // A word with the number of edges that fall inside it, or a random count
  function automatic word_t random_word(input real period, input bit random_count);
    word_t word;
    real   first;
    word.phase    = int'($urandom_range(0, 2047));
    word.decision = 16'($urandom);
    word.lock     = 1'($urandom_range(0, 15) != 0);
    first         = real'(word.phase) / 2048.0 * period;
    word.count    = int'($ceil((16.0 - first) / period));
    if (random_count) begin
      word.count = int'($urandom_range(0, 15));
    end
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic run(input logic [19:0] rate, input int cycles);
    word_t word;
    real   period;
    @(negedge clk);
    cfg_enable = 1'b0;
    cfg_rate   = rate;
    @(negedge clk);
    cfg_enable = 1'b1;
    period     = period_samples(rate);
    words.delete();

    // Bits are held back while the period is worked out
    repeat (4) begin
      step(random_word(period, 1'b0), 1'b0);
    end
    repeat (16) begin
      step(random_word(period, 1'b0), 1'b0);
      check(sl_count == '0, "bits leave before the period setup ends");
    end
    repeat (10) begin
      step(random_word(period, 1'b0), 1'b0);
    end
    repeat (cycles) begin
      step(random_word(period, $urandom_range(0, 7) == 0), 1'b1);
    end
  endtask

  logic [15:0] last_cycle;

  always @(posedge clk) begin
    lane_cycle <= lane_cycle + 1'b1;
  end

  always @(posedge clk) begin
    #0.1;
    if (rst_n && lane_cycle > 16'd8) begin
      check(sl_cycle == 16'(last_cycle + 1'b1), "sl_cycle does not count");
    end
    last_cycle = sl_cycle;
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    run(20'hA5000, 4000);
    run(20'h80000, 4000);
    run(20'hA5000 + 20'd200, 2000);
    repeat (6) begin
      run(20'h40000 + 20'($urandom_range(1, 20'h80000)), 1000);
    end

    $display("strg_slicer_tb: %0d bits decided, %0d near a half sample not compared, %0d edges timed, worst %0.5f sample",
             decided, near_half, timed, worst_time_error);
    $display("strg_slicer_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && decided > 100000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
