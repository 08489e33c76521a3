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

  // Each lane changes its word at its own point of the 50 to 450 ps window
  real drive_ns = 0.10 + 0.04 * real'(LANE);

  initial
    lane_sample = '0;

  // The word launched by an edge holds the signal at that edge plus k/16
  // of a period for sample k.
  always @(posedge lane_clk) begin
    launch_ns = $realtime;
    for (int k = 0; k < 16; k++)
      word[8 * k +: 8] = channel_code(LANE, launch_ns + real'(k) * period_ns / 16.0);
    #(drive_ns);
    lane_sample = word;
  end

endmodule
