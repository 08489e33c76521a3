// ============================================================================
// strg_gearbox.sv  Bit window and fill count of the block framer
// ============================================================================

module strg_gearbox
  import strg_pkg::GEARBOX_BITS;
  import strg_pkg::MODE_PCIE;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              cfg_mode,

  input  logic [3:0]              sl_count,
  input  logic [11:0]             sl_bits,
  input  logic [119:0]            sl_time,
  input  logic [15:0]             sl_cycle,

  output logic [GEARBOX_BITS-1:0] gb_window,
  output logic [3:0]              gb_count,
  output logic [7:0]              gb_last,
  output logic [119:0]            gb_time,
  output logic [15:0]             gb_cycle
);

  // --------------------------------------------------------------------------
  // Block length
  // --------------------------------------------------------------------------

  logic [7:0] block_length;

  assign block_length = (cfg_mode == MODE_PCIE) ? 8'd130 : 8'd66;

  // --------------------------------------------------------------------------
  // Fill count
  // --------------------------------------------------------------------------

  // The fill count is the frame position of the next bit. It is a single
  // cycle recurrence, so it is kept to one add and one compare-subtract.
  logic [7:0] fill_q;
  logic [7:0] fill_sum;
  logic [7:0] fill_d;

  assign fill_sum = fill_q + {4'd0, sl_count};
  assign fill_d   = (fill_sum >= block_length) ? fill_sum - block_length : fill_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= 8'd0;
    end else begin
      fill_q <= fill_d;
    end
  end

  // Frame position of the newest bit, computed beside the recurrence
  logic signed [8:0] last_sum;
  logic [7:0]        last_d;

  assign last_sum = $signed({1'b0, fill_q}) + $signed({5'd0, sl_count}) - 9'sd1;

  always_comb begin
    if (last_sum < 0) begin
      last_d = 8'(last_sum + $signed({1'b0, block_length}));
    end else if (last_sum >= $signed({1'b0, block_length})) begin
      last_d = 8'(last_sum - $signed({1'b0, block_length}));
    end else begin
      last_d = 8'(last_sum);
    end
  end

  // --------------------------------------------------------------------------
  // Bit window
  // --------------------------------------------------------------------------

  // The newest bit is at the top. Bits beyond sl_count are masked so that an
  // unknown value from the slicer never reaches the pattern search.
  logic [11:0]                  bits_valid;
  logic [GEARBOX_BITS+11:0]     joined;
  logic [GEARBOX_BITS-1:0]      window_d;

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      bits_valid[k] = sl_bits[k] & (4'(k) < sl_count);
    end
  end

  assign joined   = {bits_valid, gb_window};
  assign window_d = GEARBOX_BITS'(joined >> sl_count);

  // The window only moves in cycles that bring bits
  logic window_clk;

  strg_clock_gate u_window_gate (
    .clk       (clk),
    .enable    ((sl_count != 4'd0) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      gb_window <= '0;
    end else begin
      gb_window <= window_d;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gb_count <= 4'd0;
      gb_last  <= 8'd0;
    end else begin
      gb_count <= sl_count;
      gb_last  <= last_d;
    end
  end

  // --------------------------------------------------------------------------
  // Bit times
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    gb_time  <= sl_time;
    gb_cycle <= sl_cycle;
  end

endmodule
