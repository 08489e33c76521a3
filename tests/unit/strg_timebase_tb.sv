// ============================================================================
// strg_timebase_tb.sv  Unit testbench of the core time counter
// ============================================================================

`timescale 1ns / 1ps

module strg_timebase_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] core_time;
  logic [15:0] core_cycle;

  always #0.5 clk = !clk;

  strg_timebase dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_time  (core_time),
    .core_cycle (core_cycle)
  );

  int checks = 0;
  int errors = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // Cycles counted by the testbench since the reset ended
  longint unsigned cycles;

  initial begin
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    #0.1;
    check(core_time == 64'd0, "time is not 0 in the first cycle after reset");

    // Past two carries into the upper part
    cycles = 0;
    repeat (3 * 65536 + 100) begin
      @(negedge clk);
      cycles++;
      check(core_time == cycles * 1024 && core_cycle == 16'(cycles), "time does not follow the cycle count");
    end
    check(core_time == cycles * 1024, "time after three carries");

    // Reset in mid-count
    rst_n <= 1'b0;
    @(negedge clk);
    check(core_time == 64'd0 && core_cycle == 16'd0, "time during reset");
    rst_n <= 1'b1;
    #0.1;
    check(core_time == 64'd0, "time in the first cycle after a second reset");
    @(negedge clk);
    check(core_time == 64'd1024, "time in the second cycle after a second reset");

    $display("strg_timebase_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS strg_timebase_tb");
    end else begin
      $display("FAIL strg_timebase_tb");
    end
    $finish;
  end

endmodule
