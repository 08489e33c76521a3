// ============================================================================
// strg_interp_tb.sv  Unit testbench of the crossing interpolator
// ============================================================================

`timescale 1ns / 1ps

module strg_interp_tb;

  localparam int SLOTS   = 4;
  localparam int LATENCY = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  cfg_threshold = 8'h80;
  logic [15:0] cr_decision = '0;
  logic [3:0]  cr_valid = '0;
  logic [3:0]  cr_rising = '0;
  logic [7:0]  cr_offset = '0;
  logic        cr_early = 1'b0;
  logic [31:0] cr_before = '0;
  logic [31:0] cr_after = '0;
  logic [15:0] it_decision;
  logic [3:0]  it_valid;
  logic [39:0] it_time;

  always #0.5 clk = !clk;

  strg_interp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_threshold (cfg_threshold),
    .cr_decision   (cr_decision),
    .cr_valid      (cr_valid),
    .cr_rising     (cr_rising),
    .cr_offset     (cr_offset),
    .cr_early      (cr_early),
    .cr_before     (cr_before),
    .cr_after      (cr_after),
    .it_decision   (it_decision),
    .it_valid      (it_valid),
    .it_time       (it_time)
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
  // Expected results
  // --------------------------------------------------------------------------

  // Exact time in samples from sample -1, for the level threshold + 1/2
  typedef struct {
    logic [15:0] decision;
    logic [3:0]  valid;
    real         exact [SLOTS];
  } expect_t;

  expect_t expected [$];
  real     worst_error = 0.0;
  int      timed = 0;

  function automatic real exact_time(input int slot, input int offset, input int threshold,
                                     input int code_before, input int code_after);
    return real'(4 * slot + offset) + (real'(threshold) + 0.5 - real'(code_before)) / real'(code_after - code_before);
  endfunction

  // Compare the word applied LATENCY cycles before
  task automatic compare_oldest();
    expect_t entry;
    entry = expected.pop_front();
    check(it_valid == entry.valid, $sformatf("it_valid %h, expected %h", it_valid, entry.valid));
    check(it_decision == entry.decision, "it_decision does not follow cr_decision");
    for (int g = 0; g < SLOTS; g++) begin
      if (entry.valid[g]) begin
        real measured;
        real difference;
        measured   = real'(it_time[10*g + 6 +: 4]) + real'(it_time[10*g +: 6]) / 64.0;
        difference = measured - entry.exact[g];
        if (difference < 0.0) begin
          difference = -difference;
        end
        if (difference > worst_error) begin
          worst_error = difference;
        end
        timed++;
        check(difference <= 1.0 / 64.0,
              $sformatf("slot %0d time %f, exact %f", g, measured, entry.exact[g]));
      end
    end
  endtask

  // Apply one word on the falling edge, after checking the outputs
  task automatic drive(input int threshold, input int code_before [SLOTS], input int code_after [SLOTS],
                       input logic [3:0] valid);
    expect_t entry;
    @(negedge clk);
    if (expected.size() == LATENCY) begin
      compare_oldest();
    end
    cfg_threshold = 8'(threshold);
    cr_valid      = valid;
    cr_decision   = 16'($urandom);
    for (int g = 0; g < SLOTS; g++) begin
      logic [1:0] offset;
      offset              = 2'($urandom);
      cr_rising[g]        = code_after[g] > code_before[g];
      cr_offset[2*g +: 2] = offset;
      cr_before[8*g +: 8] = 8'(code_before[g]);
      cr_after[8*g +: 8]  = 8'(code_after[g]);
      entry.exact[g]      = exact_time(g, int'(offset), threshold, code_before[g], code_after[g]);
    end
    entry.decision = cr_decision;
    entry.valid    = valid;
    expected.push_back(entry);
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  int threshold;
  int code_before [SLOTS];
  int code_after [SLOTS];

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Every span and distance, rising and falling, one pair in all slots
    for (int direction = 0; direction < 2; direction++) begin
      for (int span = 1; span < 256; span++) begin
        for (int distance = 0; distance < span; distance++) begin
          int base;
          base = distance + int'($urandom_range(0, 255 - span));
          if (direction == 0) begin
            threshold = base;
            for (int g = 0; g < SLOTS; g++) begin
              code_before[g] = base - distance;
              code_after[g]  = base - distance + span;
            end
          end else begin
            threshold = int'($urandom_range(span - distance - 1, 254 - distance));
            for (int g = 0; g < SLOTS; g++) begin
              code_before[g] = threshold + distance + 1;
              code_after[g]  = threshold + distance + 1 - span;
            end
          end
          drive(threshold, code_before, code_after, 4'hF);
        end
      end
    end

    // Random pairs at a random threshold, random valid slots
    repeat (20000) begin
      threshold = int'($urandom_range(0, 254));
      for (int g = 0; g < SLOTS; g++) begin
        if ($urandom_range(0, 1) == 1) begin
          code_before[g] = int'($urandom_range(0, threshold));
          code_after[g]  = int'($urandom_range(threshold + 1, 255));
        end else begin
          code_before[g] = int'($urandom_range(threshold + 1, 255));
          code_after[g]  = int'($urandom_range(0, threshold));
        end
      end
      drive(threshold, code_before, code_after, 4'($urandom));
    end

    // Reset in mid-stream clears the valid flags
    for (int g = 0; g < SLOTS; g++) begin
      code_before[g] = 16;
      code_after[g]  = 240;
    end
    drive(128, code_before, code_after, 4'hF);
    drive(128, code_before, code_after, 4'hF);
    @(negedge clk);
    rst_n    = 1'b0;
    cr_valid = '0;
    expected.delete();
    @(negedge clk);
    check(it_valid == '0, "it_valid is set during reset");
    rst_n = 1'b1;
    repeat (LATENCY + 1) @(negedge clk);
    check(it_valid == '0, "it_valid is set code_after reset without input");

    $display("strg_interp_tb: %0d crossings timed, worst error %0.5f sample, bound %0.5f",
             timed, worst_error, 1.0 / 64.0);
    $display("strg_interp_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && timed > 100000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
