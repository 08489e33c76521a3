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
  localparam int DETECT_PHASE_BITS = 12;
  localparam int ERROR_BITS        = 11;
  localparam int SUM_BITS          = ERROR_BITS + 3;
  localparam int GAIN_SHIFT_MAX    = 15;
  localparam int PHASE_BITS        = ERROR_BITS + GAIN_SHIFT_MAX;
  localparam int INTEGRAL_LIMIT    = 7;
  localparam int INTEGRAL_BITS     = PHASE_BITS - INTEGRAL_LIMIT + 1;
  localparam int MAX_COUNT         = 12;

  localparam int LOCK_GOOD_CYCLES  = 1024;
  localparam int LOCK_WINDOW       = 256;
  localparam int LOCK_MISS_LIMIT   = 16;
  localparam int LOCK_QUIET_CYCLES = 64;

  localparam int DETECT_BITS = TIME_FRAC_BITS + RATE_BITS;
  localparam int SUM_WIDTH   = PHASE_BITS + 6;

  logic                  running;
  logic [PHASE_BITS-1:0] phase;

  assign running = rst_n && cfg_enable;

  // --------------------------------------------------------------------------
  // Rate per sample
  // --------------------------------------------------------------------------

  // cfg_rate / 2^20 is the bit phase advance per sample in UI. It is rounded
  // once here, away from the detector.
  logic [RATE_BITS-1:0] rate_per_sample;

  always_ff @(posedge clk) begin
    rate_per_sample <= RATE_BITS'((21'(cfg_rate) + 21'(1 << (19 - RATE_BITS))) >> (20 - RATE_BITS));
  end

  // --------------------------------------------------------------------------
  // Stage 5: phase error of each crossing
  // --------------------------------------------------------------------------

  // it_time counts from the last sample of the previous word, so the bit
  // phase at a crossing is time * rate - rate - phase. Only the fraction is
  // kept, and read as a signed value it is the distance from the nearest
  // recovered edge.
  logic [DETECT_PHASE_BITS-1:0] detect_phase;
  logic [DETECT_BITS-1:0]       bit_phase [SLOTS];
  logic signed [ERROR_BITS-1:0] error     [SLOTS];
  logic signed [SUM_BITS-1:0]   error_sum;
  logic [3:0]                   slot_bad;

  always_comb begin
    detect_phase = phase[PHASE_BITS-1 -: DETECT_PHASE_BITS];
    error_sum    = '0;
    for (int g = 0; g < SLOTS; g++) begin
      bit_phase[g] = DETECT_BITS'(DETECT_BITS'(it_time[10*g +: 10]) * DETECT_BITS'(rate_per_sample))
                   - DETECT_BITS'({rate_per_sample, 6'd0})
                   - DETECT_BITS'({detect_phase, (DETECT_BITS - DETECT_PHASE_BITS)'(0)});
      error[g]     = it_valid[g] ? $signed(bit_phase[g][DETECT_BITS-1 -: ERROR_BITS]) : '0;
      slot_bad[g]  = it_valid[g] && (error[g][ERROR_BITS-1] != error[g][ERROR_BITS-2]);
      error_sum    = error_sum + SUM_BITS'(error[g]);
    end
  end

  logic signed [SUM_BITS-1:0] error_total;
  logic                       seen_crossing;
  logic                       seen_bad;

  always_ff @(posedge clk) begin
    if (!running) begin
      error_total   <= '0;
      seen_crossing <= 1'b0;
      seen_bad      <= 1'b0;
    end else begin
      error_total   <= error_sum;
      seen_crossing <= |it_valid;
      seen_bad      <= |slot_bad;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 6: loop filter and phase accumulator
  // --------------------------------------------------------------------------

  // phase is the distance in UI from sample 0 of the word to its first bit
  // edge. The next word starts rate + integral - proportional UI later, and
  // the integer part of the same sum gives the number of edges in this word.
  logic signed [SUM_WIDTH-1:0]     proportional;
  logic signed [SUM_WIDTH-1:0]     integral_step;
  logic signed [SUM_WIDTH-1:0]     rate_term;
  logic signed [INTEGRAL_BITS-1:0] integral;
  logic signed [SUM_WIDTH-1:0]     phase_sum;
  logic signed [SUM_WIDTH-1:0]     integral_sum;
  logic signed [INTEGRAL_BITS-1:0] integral_next;
  logic [5:0]                      edge_count;

  localparam logic signed [SUM_WIDTH-1:0] INTEGRAL_MAX = (1 <<< (INTEGRAL_BITS - 1)) - 1;
  localparam logic signed [SUM_WIDTH-1:0] INTEGRAL_MIN = -(1 <<< (INTEGRAL_BITS - 1));

  always_comb begin
    proportional  = SUM_WIDTH'(error_total) <<< (4'(GAIN_SHIFT_MAX) - cfg_kp);
    integral_step = SUM_WIDTH'(error_total) <<< (4'(GAIN_SHIFT_MAX) - cfg_ki);
    rate_term     = $signed(SUM_WIDTH'({cfg_rate, (PHASE_BITS - 16)'(0)}));
    phase_sum     = $signed({6'd0, phase}) - rate_term - SUM_WIDTH'(integral) + proportional;
    edge_count    = -phase_sum[SUM_WIDTH-1:PHASE_BITS];

    integral_sum = SUM_WIDTH'(integral) - integral_step;
    if (integral_sum > INTEGRAL_MAX) begin
      integral_next = INTEGRAL_BITS'(INTEGRAL_MAX);
    end else if (integral_sum < INTEGRAL_MIN) begin
      integral_next = INTEGRAL_BITS'(INTEGRAL_MIN);
    end else begin
      integral_next = INTEGRAL_BITS'(integral_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      phase     <= '0;
      integral  <= '0;
      cdr_count <= '0;
    end else begin
      phase     <= phase_sum[PHASE_BITS-1:0];
      integral  <= integral_next;
      cdr_count <= (edge_count > 6'(MAX_COUNT)) ? 4'(MAX_COUNT) : edge_count[3:0];
    end
  end

  always_ff @(posedge clk) begin
    cdr_phase    <= phase[PHASE_BITS-1 -: OUT_PHASE_BITS];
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
