// ============================================================================
// top_lane_source.sv  Sampled serial channel of one lane
// ============================================================================

module top_lane_source #(
  parameter int LANE = 0
) (
  input  logic         lane_clk,
  output logic [127:0] lane_sample
);

  import top_model_pkg::*;

  real          period_ns = 1.0;
  real          launch_ns;
  logic [127:0] word;

  initial
    lane_sample = '0;

  // The word launched by an edge holds the signal at that edge plus k/16
  // of a period for sample k. It changes on the edge itself, half a cycle
  // from the falling edge that captures it, because a drive time inside the
  // pin window would cost the simulator a time step per lane and cycle.
  always @(posedge lane_clk) begin
    launch_ns = $realtime;
    for (int k = 0; k < 16; k++)
      word[8 * k +: 8] = channel_code(LANE, launch_ns + real'(k) * period_ns / 16.0);
    lane_sample <= word;
  end

endmodule
