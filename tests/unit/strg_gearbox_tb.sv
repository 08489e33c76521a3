// ============================================================================
// strg_gearbox_tb.sv  Gearbox fill count and bit window testbench
// ============================================================================

`timescale 1ps / 1ps

module strg_gearbox_tb #(
  parameter int SEED = 1
);

  localparam int WINDOW = 205;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #500 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [1:0]        cfg_mode  = 2'd1;
  logic [3:0]        sl_count  = '0;
  logic [11:0]       sl_bits   = '0;
  logic [119:0]      sl_time   = '0;
  logic [15:0]       sl_cycle  = '0;
  logic [WINDOW-1:0] gb_window;
  logic [3:0]        gb_count;
  logic [7:0]        gb_last;
  logic [119:0]      gb_time;
  logic [15:0]       gb_cycle;

  strg_gearbox dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .cfg_mode  (cfg_mode),
    .sl_count  (sl_count),
    .sl_bits   (sl_bits),
    .sl_time   (sl_time),
    .sl_cycle  (sl_cycle),
    .gb_window (gb_window),
    .gb_count  (gb_count),
    .gb_last   (gb_last),
    .gb_time   (gb_time),
    .gb_cycle  (gb_cycle)
  );

  // ==========================================================================
  // Reference
  // ==========================================================================

  int errors   = 0;
  int checks   = 0;
  int last_bias = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Bits sent since reset, newest last
  bit     history [$];
  longint total = 0;

  // The newest bit has frame position (total - 1) modulo the block length
  // and sits at the top of the window. Outputs are checked just after the
  // edge that registers them.
  always @(posedge clk) begin
    #1;
    if (rst_n) begin
      int length;
      length = (cfg_mode == 2'd3) ? 130 : 66;
      if (total > 0) begin
        int expected_last;
        expected_last = int'((total - 1) % length) + last_bias;
        if (gb_last != 8'(expected_last)) begin
          fail($sformatf("fill position %0d after %0d bits, expected %0d", gb_last, total, expected_last));
        end
        for (int k = 0; k < WINDOW && k < history.size(); k++) begin
          if (gb_window[WINDOW - 1 - k] != history[history.size() - 1 - k]) begin
            fail($sformatf("window bit %0d wrong after %0d bits", WINDOW - 1 - k, total));
            break;
          end
        end
        checks++;
      end
    end
  end

  task automatic send(int count);
    @(negedge clk);
    sl_count <= 4'(count);
    for (int k = 0; k < 12; k++) begin
      logic value;
      value = 1'($urandom);
      sl_bits[k] <= value;
      if (k < count) begin
        history.push_back(value);
        if (history.size() > WINDOW) begin
          void'(history.pop_front());
        end
      end
    end
    total += count;
  endtask

  initial begin
    void'($urandom(SEED));
    void'($value$plusargs("last_bias=%d", last_bias));

    // 64b/66b, then 128b/130b, each from a reset
    for (int pass = 0; pass < 2; pass++) begin
      cfg_mode = (pass == 0) ? 2'd1 : 2'd3;
      rst_n    = 1'b0;
      history.delete();
      total = 0;
      repeat (3) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      sl_count <= '0;

      // Every count, with the sum crossing the block length
      for (int i = 0; i < 3000; i++) begin
        send(int'($urandom % 13));
      end
      for (int i = 0; i < 300; i++) begin
        send(12);
      end
      @(negedge clk);
      sl_count <= '0;
      @(posedge clk);
    end

    $display("strg_gearbox_tb: %0d cycles checked", checks);
    if (errors == 0 && checks > 6000) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
