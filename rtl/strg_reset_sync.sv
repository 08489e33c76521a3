// ============================================================================
// strg_reset_sync.sv  Reset synchroniser, asynchronous assert
// ============================================================================

module strg_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  // These two flops are the only ones with an asynchronous clear. They stay
  // off the scan chains, and test_mode drives the reset from the pin.
  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  assign sync_rst_n = test_mode ? rst_n : stage_q[1];

endmodule
