// ============================================================================
// strg_lane_capture.sv  Lane sample capture and retime
// ============================================================================

module strg_lane_capture (
  input  logic         clk,
  input  logic [127:0] lane_sample,
  output logic [127:0] cap_sample
);

  logic [127:0] fall_sample;

  // The pin window is centred on the falling edge of the lane clock at the
  // flop, so the word is taken there and moved to the rising edge after half
  // a cycle. This half cycle depends on the clock duty cycle.
  always_ff @(negedge clk) begin
    fall_sample <= lane_sample;
  end

  always_ff @(posedge clk) begin
    cap_sample <= fall_sample;
  end

endmodule
