// ============================================================================
// strg_crossing.sv  Threshold decisions and crossing search
// ============================================================================

module strg_crossing (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   cfg_threshold,
  // Bit 0 is dropped by halving the band, and the port keeps the full
  // hysteresis field of the interface
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   cfg_hysteresis,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] cap_sample,
  output logic [15:0]  cr_decision,
  output logic [3:0]   cr_valid,
  output logic [3:0]   cr_rising,
  output logic [7:0]   cr_offset,
  output logic         cr_early,
  output logic [31:0]  cr_before,
  output logic [31:0]  cr_after
);

  localparam int SAMPLES        = 16;
  localparam int SLOTS          = 4;
  localparam int SLOT_INTERVALS = SAMPLES / SLOTS;

  // --------------------------------------------------------------------------
  // Hysteresis limits
  // --------------------------------------------------------------------------

  // The band is half the hysteresis, rounded down, on each side of the
  // decision level threshold + 1/2, so a code at the low limit clears.
  logic [8:0]        high_limit;
  logic signed [9:0] low_limit;

  always_ff @(posedge clk) begin
    high_limit <= {1'b0, cfg_threshold} + {6'd0, cfg_hysteresis[3:1]};
    low_limit  <= $signed({2'b00, cfg_threshold}) - $signed({7'd0, cfg_hysteresis[3:1]});
  end

  // --------------------------------------------------------------------------
  // Per-sample compares
  // --------------------------------------------------------------------------

  logic [7:0]  sample [SAMPLES];
  logic [15:0] decision;
  logic [15:0] above_band;
  logic [15:0] below_band;

  always_comb begin
    for (int k = 0; k < SAMPLES; k++) begin
      sample[k]     = cap_sample[8*k +: 8];
      decision[k]   = sample[k] > cfg_threshold;
      above_band[k] = {1'b0, sample[k]} > high_limit;
      below_band[k] = $signed({2'b00, sample[k]}) <= low_limit;
    end
  end

  // --------------------------------------------------------------------------
  // Hysteresis level, parallel prefix
  // --------------------------------------------------------------------------

  // Each sample either sets the level, clears it or keeps the one before.
  // A Kogge-Stone prefix finds the last sample that decided, so the carried
  // level from the previous word enters only in the final select.
  logic [15:0] known [5];
  logic [15:0] value [5];
  logic [15:0] level;
  logic        last_level;
  logic        last_decision;
  logic [7:0]  last_sample;

  always_comb begin
    known[0] = above_band | below_band;
    value[0] = above_band;
    for (int step = 0; step < 4; step++) begin
      for (int k = 0; k < SAMPLES; k++) begin
        if (k >= (1 << step)) begin
          known[step+1][k] = known[step][k] | known[step][k - (1 << step)];
          value[step+1][k] = known[step][k] ? value[step][k] : value[step][k - (1 << step)];
        end else begin
          known[step+1][k] = known[step][k];
          value[step+1][k] = value[step][k];
        end
      end
    end
    for (int k = 0; k < SAMPLES; k++) begin
      level[k] = known[4][k] ? value[4][k] : last_level;
    end
  end

  // --------------------------------------------------------------------------
  // Crossing flags
  // --------------------------------------------------------------------------

  // Interval j lies between sample j-1 and sample j. It holds a crossing when
  // the plain decision changes across it and the hysteresis level changes
  // across it or, after one sample inside the band, across the next one.
  logic [15:0] crossing;
  logic [15:0] decision_before;
  logic [15:0] level_before;
  logic [15:0] decision_change;
  logic [15:0] level_change;
  logic [15:0] level_next;

  always_comb begin
    decision_before = {decision[14:0], last_decision};
    level_before    = {level[14:0], last_level};
    decision_change = decision_before ^ decision;
    level_change    = level_before ^ level;
    level_next      = {1'b0, level_change[15:1] & ~decision_change[15:1]};
    crossing        = decision_change & (level_change | level_next);
  end

  // A decision change in interval 15 whose level follows in the next word is
  // carried over and timed there as interval -1, from samples 14 and 15.
  logic       carry_q;
  logic [7:0] carry_sample_q;
  logic       early;

  assign early = carry_q & level_change[0] & ~decision_change[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_level    <= 1'b0;
      last_decision <= 1'b0;
      carry_q       <= 1'b0;
    end else begin
      last_level    <= level[SAMPLES-1];
      last_decision <= decision[SAMPLES-1];
      carry_q       <= decision_change[SAMPLES-1] & ~level_change[SAMPLES-1];
    end
  end

  always_ff @(posedge clk) begin
    last_sample    <= sample[SAMPLES-1];
    carry_sample_q <= sample[SAMPLES-2];
  end

  // --------------------------------------------------------------------------
  // First crossing of each slot
  // --------------------------------------------------------------------------

  logic [3:0]  slot_valid;
  logic [3:0]  slot_rising;
  logic [1:0]  slot_offset [SLOTS];
  logic [7:0]  slot_before [SLOTS];
  logic [7:0]  slot_after  [SLOTS];
  logic [15:0] first;
  logic [7:0]  sample_before [SAMPLES];

  // The first crossing of a slot is kept one-hot and selects the samples by
  // and-or, which is shallower than encoding an index and muxing by it.
  always_comb begin
    sample_before[0] = last_sample;
    for (int k = 1; k < SAMPLES; k++) begin
      sample_before[k] = sample[k-1];
    end
    for (int g = 0; g < SLOTS; g++) begin
      for (int i = 0; i < SLOT_INTERVALS; i++) begin
        first[SLOT_INTERVALS*g + i] = crossing[SLOT_INTERVALS*g + i];
        for (int j = 0; j < i; j++) begin
          first[SLOT_INTERVALS*g + i] = first[SLOT_INTERVALS*g + i] & !crossing[SLOT_INTERVALS*g + j];
        end
      end
    end
    first[SLOT_INTERVALS-1:0] = first[SLOT_INTERVALS-1:0] & ~{SLOT_INTERVALS{early}};
    for (int g = 0; g < SLOTS; g++) begin
      slot_valid[g]  = |crossing[SLOT_INTERVALS*g +: SLOT_INTERVALS];
      slot_rising[g] = |(first[SLOT_INTERVALS*g +: SLOT_INTERVALS] & decision[SLOT_INTERVALS*g +: SLOT_INTERVALS]);
      slot_offset[g] = {first[SLOT_INTERVALS*g + 2] | first[SLOT_INTERVALS*g + 3],
                        first[SLOT_INTERVALS*g + 1] | first[SLOT_INTERVALS*g + 3]};
      slot_before[g] = '0;
      slot_after[g]  = '0;
      for (int i = 0; i < SLOT_INTERVALS; i++) begin
        slot_before[g] = slot_before[g] | ({8{first[SLOT_INTERVALS*g + i]}} & sample_before[SLOT_INTERVALS*g + i]);
        slot_after[g]  = slot_after[g]  | ({8{first[SLOT_INTERVALS*g + i]}} & sample[SLOT_INTERVALS*g + i]);
      end
    end

    // Carried crossing
    slot_valid[0]  = slot_valid[0] | early;
    slot_rising[0] = slot_rising[0] | (early & last_decision);
    slot_before[0] = slot_before[0] | ({8{early}} & carry_sample_q);
    slot_after[0]  = slot_after[0]  | ({8{early}} & last_sample);
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cr_valid <= '0;
    end else begin
      cr_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    cr_decision <= decision;
    cr_rising   <= slot_rising;
    cr_early    <= early;
    for (int g = 0; g < SLOTS; g++) begin
      cr_offset[2*g +: 2] <= slot_offset[g];
      cr_before[8*g +: 8] <= slot_before[g];
      cr_after[8*g +: 8]  <= slot_after[g];
    end
  end

endmodule
