// ============================================================================
// strg_cdr.sv  Phase detector, loop filter and phase accumulator
// ============================================================================

module strg_cdr #(
  localparam int OUT_PHASE_BITS = 11
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      cfg_enable,
  input  logic [19:0]               cfg_rate,
  input  logic [3:0]                cfg_kp,
  input  logic [3:0]                cfg_ki,
  input  logic [15:0]               it_decision,
  input  logic [3:0]                it_valid,
  input  logic [39:0]               it_time,
  output logic [15:0]               cdr_decision,
  output logic [3:0]                cdr_count,
  output logic [OUT_PHASE_BITS-1:0] cdr_phase,
  output logic                      cdr_lock
);

  localparam int SLOTS             = 4;
  localparam int TIME_FRAC_BITS    = 6;
  localparam int RATE_BITS         = 13;
  localparam int DETECT_PHASE_BITS = 14;
  localparam int ERROR_BITS        = 10;
  localparam int SUM_BITS          = ERROR_BITS + 2;
  localparam int GAIN_SHIFT_MAX    = 15;
  localparam int PHASE_BITS        = ERROR_BITS + GAIN_SHIFT_MAX;
  localparam int INTEGRAL_LIMIT    = 7;
  localparam int INTEGRAL_BITS     = PHASE_BITS - INTEGRAL_LIMIT + 1;

  localparam int LOCK_GOOD_CYCLES  = 1024;
  localparam int LOCK_WINDOW       = 256;
  localparam int LOCK_MISS_LIMIT   = 16;
  localparam int LOCK_QUIET_CYCLES = 64;

  localparam int DETECT_BITS       = TIME_FRAC_BITS + RATE_BITS;
  localparam int PROPORTIONAL_BITS = SUM_BITS + GAIN_SHIFT_MAX;
  localparam int STEP_BITS         = INTEGRAL_BITS + 1;
  localparam int SUM_WIDTH         = PHASE_BITS + 5;

  logic                  running;
  logic [PHASE_BITS-1:0] phase;

  assign running = rst_n && cfg_enable;

  // --------------------------------------------------------------------------
  // Rate per sample
  // --------------------------------------------------------------------------

  // cfg_rate / 2^20 is the bit phase advance per sample in UI. It is rounded
  // once here, away from the detector.
  logic [RATE_BITS-1:0]                  rate_per_sample;
  logic [TIME_FRAC_BITS + RATE_BITS-1:0] rate_early;

  always_ff @(posedge clk) begin
    rate_per_sample <= RATE_BITS'((21'(cfg_rate) + 21'(1 << (19 - RATE_BITS))) >> (20 - RATE_BITS));
    rate_early      <= (TIME_FRAC_BITS + RATE_BITS)'({rate_per_sample, 6'd0})
                     + (TIME_FRAC_BITS + RATE_BITS)'({rate_per_sample, 10'd0});
  end

  // --------------------------------------------------------------------------
  // Stage 5: phase error of each crossing
  // --------------------------------------------------------------------------

  // it_time counts from the last sample of the previous word, so the bit
  // phase at a crossing is time * rate - rate - phase. Only the fraction is
  // kept, and read as a signed value it is the distance from the nearest
  // recovered edge.
  //
  // Slot 0 can carry a crossing of interval -1, which the interpolator gives
  // as interval 15. Its time is 16 samples less, so it subtracts 17 r in
  // place of r, from a register beside the rate.
  logic [DETECT_PHASE_BITS-1:0] detect_phase;
  logic [DETECT_BITS-1:0]       rate_offset [SLOTS];
  logic [DETECT_BITS-1:0]       bit_phase [SLOTS];
  logic signed [ERROR_BITS-1:0] error     [SLOTS];
  always_comb begin
    detect_phase   = phase[PHASE_BITS-1 -: DETECT_PHASE_BITS];
    rate_offset[0] = it_time[9] ? rate_early : DETECT_BITS'({rate_per_sample, 6'd0});
    for (int g = 1; g < SLOTS; g++) begin
      rate_offset[g] = DETECT_BITS'({rate_per_sample, 6'd0});
    end
    for (int g = 0; g < SLOTS; g++) begin
      bit_phase[g] = DETECT_BITS'(DETECT_BITS'(it_time[10*g +: 10]) * DETECT_BITS'(rate_per_sample))
                   - rate_offset[g]
                   - DETECT_BITS'({detect_phase, (DETECT_BITS - DETECT_PHASE_BITS)'(0)});
      error[g]     = it_valid[g] ? $signed(bit_phase[g][DETECT_BITS-1 -: ERROR_BITS]) : '0;
    end
  end

  logic signed [ERROR_BITS-1:0] slot_error [SLOTS];
  logic [3:0]                   slot_valid;

  always_ff @(posedge clk) begin
    if (!running) begin
      for (int g = 0; g < SLOTS; g++) begin
        slot_error[g] <= '0;
      end
      slot_valid <= '0;
    end else begin
      for (int g = 0; g < SLOTS; g++) begin
        slot_error[g] <= error[g];
      end
      slot_valid <= it_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 6: phase accumulator
  // --------------------------------------------------------------------------

  // phase is the distance in UI from sample 0 of the word to its first bit
  // edge. The accumulator keeps
  //   ahead = advance + 1 - 2^-PHASE_BITS - proportional - phase,
  // where advance is the rate plus the integral. The integer part of ahead is
  // the number of edges in this word, and the inverted fraction bits are the
  // next word's phase, so neither needs logic after the adder.
  //
  // Each slot error is shifted before it is added, and the six operands are
  // reduced to two by full-adder rows, so that the update has one carry
  // chain. The negated operands are inverted here, and their +1 terms are
  // folded into the registered rate term.
  function automatic logic [SUM_WIDTH-1:0] gain_shift(logic signed [ERROR_BITS-1:0] value,
                                                      logic [GAIN_SHIFT_MAX:0]      select);
    logic [SUM_WIDTH-1:0] shifted;
    shifted = '0;
    for (int k = 0; k <= GAIN_SHIFT_MAX; k++) begin
      shifted = shifted | (select[k] ? (SUM_WIDTH'(value) << k) : '0);
    end
    return shifted;
  endfunction

  function automatic logic [2*SUM_WIDTH-1:0] full_add(logic [SUM_WIDTH-1:0] a,
                                                      logic [SUM_WIDTH-1:0] b,
                                                      logic [SUM_WIDTH-1:0] c);
    logic [SUM_WIDTH-1:0] sum;
    logic [SUM_WIDTH-1:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // One-hot shift 2^(15 - cfg_kp), registered from the static gain. The
  // one-hot form keeps the shift to one AND-OR level ahead of the adders.
  logic [GAIN_SHIFT_MAX:0] kp_select;

  always_ff @(posedge clk) begin
    kp_select <= (GAIN_SHIFT_MAX + 1)'(1 << (4'(GAIN_SHIFT_MAX) - cfg_kp));
  end

  logic signed [SUM_BITS-1:0]  error_sum;
  logic signed [SUM_WIDTH-1:0] advance;
  logic [SUM_WIDTH-1:0]        operand [6];
  logic [2*SUM_WIDTH-1:0]      row_a;
  logic [2*SUM_WIDTH-1:0]      row_b;
  logic [2*SUM_WIDTH-1:0]      row_c;
  logic [2*SUM_WIDTH-1:0]      row_d;
  logic [PHASE_BITS+3:0]       ahead;

  always_comb begin
    error_sum = '0;
    for (int g = 0; g < SLOTS; g++) begin
      error_sum = error_sum + SUM_BITS'(slot_error[g]);
    end

    operand[0] = advance;
    operand[1] = ~SUM_WIDTH'(phase);
    for (int g = 0; g < SLOTS; g++) begin
      operand[2 + g] = ~gain_shift(slot_error[g], kp_select);
    end

    row_a = full_add(operand[0], operand[1], operand[2]);
    row_b = full_add(operand[3], operand[4], operand[5]);
    row_c = full_add(row_a[SUM_WIDTH-1:0], row_a[2*SUM_WIDTH-1:SUM_WIDTH], row_b[SUM_WIDTH-1:0]);
    row_d = full_add(row_c[SUM_WIDTH-1:0], row_c[2*SUM_WIDTH-1:SUM_WIDTH], row_b[2*SUM_WIDTH-1:SUM_WIDTH]);
    ahead = (PHASE_BITS + 4)'(row_d[SUM_WIDTH-1:0] + row_d[2*SUM_WIDTH-1:SUM_WIDTH]);
  end

  // ahead lies between 1 and 16 for every legal rate and gain
  always_ff @(posedge clk) begin
    if (!running) begin
      phase     <= '0;
      cdr_count <= '0;
    end else begin
      phase     <= ~ahead[PHASE_BITS-1:0];
      cdr_count <= ahead[PHASE_BITS +: 4];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 7: integral
  // --------------------------------------------------------------------------

  // The integral step is clamped to the integral's own range and registered,
  // and advance is formed from the registered integral, so the integral
  // reaches the phase two cycles after the proportional term. Its gain is
  // far below the proportional gain, so the delay does not limit stability.
  localparam logic signed [PROPORTIONAL_BITS-1:0] STEP_MAX = (1 <<< (INTEGRAL_BITS - 1)) - 1;
  localparam logic signed [PROPORTIONAL_BITS-1:0] STEP_MIN = -(1 <<< (INTEGRAL_BITS - 1));
  localparam logic signed [STEP_BITS:0]           INTEGRAL_MAX = (1 <<< (INTEGRAL_BITS - 1)) - 1;
  localparam logic signed [STEP_BITS:0]           INTEGRAL_MIN = -(1 <<< (INTEGRAL_BITS - 1));

  logic signed [PROPORTIONAL_BITS-1:0] step_wide;
  logic signed [STEP_BITS-1:0]         step_d;
  logic signed [STEP_BITS-1:0]         integral_step;
  logic signed [INTEGRAL_BITS-1:0]     integral;
  logic signed [STEP_BITS:0]           integral_sum;
  logic signed [INTEGRAL_BITS-1:0]     integral_next;
  logic signed [SUM_WIDTH-1:0]         rate_term;

  always_comb begin
    step_wide = PROPORTIONAL_BITS'(error_sum) <<< (4'(GAIN_SHIFT_MAX) - cfg_ki);
    if (step_wide > STEP_MAX) begin
      step_d = STEP_BITS'(STEP_MAX);
    end else if (step_wide < STEP_MIN) begin
      step_d = STEP_BITS'(STEP_MIN);
    end else begin
      step_d = STEP_BITS'(step_wide);
    end

    integral_sum = (STEP_BITS + 1)'(integral) - (STEP_BITS + 1)'(integral_step);
    if (integral_sum > INTEGRAL_MAX) begin
      integral_next = INTEGRAL_BITS'(INTEGRAL_MAX);
    end else if (integral_sum < INTEGRAL_MIN) begin
      integral_next = INTEGRAL_BITS'(INTEGRAL_MIN);
    end else begin
      integral_next = INTEGRAL_BITS'(integral_sum);
    end

  end

  // Rate plus one, less one phase unit, plus the +1 of the five negated
  // accumulator operands
  always_ff @(posedge clk) begin
    rate_term <= $signed(SUM_WIDTH'({cfg_rate, (PHASE_BITS - 16)'(0)}))
               + $signed(SUM_WIDTH'(1 << PHASE_BITS)) + $signed(SUM_WIDTH'(SLOTS));
  end

  logic [3:0] slot_bad;
  logic       seen_crossing;
  logic       seen_bad;

  always_comb begin
    for (int g = 0; g < SLOTS; g++) begin
      slot_bad[g] = slot_error[g][ERROR_BITS-1] != slot_error[g][ERROR_BITS-2];
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      integral_step <= '0;
      integral      <= '0;
      advance       <= rate_term;
      seen_crossing <= 1'b0;
      seen_bad      <= 1'b0;
    end else begin
      integral_step <= step_d;
      integral      <= integral_next;
      advance       <= rate_term + SUM_WIDTH'(integral);
      seen_crossing <= |slot_valid;
      seen_bad      <= |slot_bad;
    end
  end

  // cdr_phase leaves straight from the accumulator, one cycle ahead of the
  // count and decisions of the same word. The slicer realigns them.
  assign cdr_phase = phase[PHASE_BITS-1 -: OUT_PHASE_BITS];

  always_ff @(posedge clk) begin
    cdr_decision <= it_decision;
  end

  // --------------------------------------------------------------------------
  // Lock detector
  // --------------------------------------------------------------------------

  // Lock is declared after LOCK_GOOD_CYCLES cycles with crossings and no
  // error of 1/4 UI or more. It is lost after LOCK_MISS_LIMIT such cycles
  // within one LOCK_WINDOW, or after LOCK_QUIET_CYCLES without a crossing.
  logic [$clog2(LOCK_GOOD_CYCLES)-1:0]  good_cycles;
  logic [$clog2(LOCK_WINDOW)-1:0]       window_cycles;
  logic [$clog2(LOCK_MISS_LIMIT):0]     miss_cycles;
  logic [$clog2(LOCK_QUIET_CYCLES)-1:0] quiet_cycles;

  always_ff @(posedge clk) begin
    if (!running) begin
      cdr_lock      <= 1'b0;
      good_cycles   <= '0;
      window_cycles <= '0;
      miss_cycles   <= '0;
      quiet_cycles  <= '0;
    end else if (!cdr_lock) begin
      if (seen_bad) begin
        good_cycles <= '0;
      end else if (seen_crossing) begin
        good_cycles <= good_cycles + 1'b1;
        if (good_cycles == '1) begin
          cdr_lock      <= 1'b1;
          window_cycles <= '0;
          miss_cycles   <= '0;
          quiet_cycles  <= '0;
        end
      end
    end else begin
      window_cycles <= window_cycles + 1'b1;
      if (window_cycles == '1) begin
        miss_cycles <= '0;
      end else if (seen_bad) begin
        miss_cycles <= miss_cycles + 1'b1;
      end
      quiet_cycles <= seen_crossing ? '0 : quiet_cycles + 1'b1;
      if (miss_cycles == ($clog2(LOCK_MISS_LIMIT) + 1)'(LOCK_MISS_LIMIT) || (quiet_cycles == '1 && !seen_crossing)) begin
        cdr_lock    <= 1'b0;
        good_cycles <= '0;
      end
    end
  end

endmodule
