// ============================================================================
// strg_timebase.sv  64-bit core time counter
// ============================================================================

module strg_timebase (
  input  logic        clk,
  input  logic        rst_n,
  output logic [63:0] core_time,
  output logic [15:0] core_cycle
);

  // The time advances by 1024 (1 ns) a cycle, so bits 9:0 stay zero and
  // only the cycle count in bits 63:10 is kept. It is split after 16 bits,
  // and the carry into the upper part is predicted one cycle ahead to keep
  // the 38-bit increment off the low counter's carry chain.
  logic [15:0] cycle_low_q;
  logic [37:0] cycle_high_q;
  logic        carry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_low_q  <= '0;
      cycle_high_q <= '0;
      carry_q      <= 1'b0;
    end else begin
      cycle_low_q <= cycle_low_q + 16'd1;
      carry_q     <= (cycle_low_q == 16'hFFFE);
      if (carry_q) begin
        cycle_high_q <= cycle_high_q + 38'd1;
      end
    end
  end

  assign core_time  = {cycle_high_q, cycle_low_q, 10'd0};
  assign core_cycle = cycle_low_q;

endmodule
