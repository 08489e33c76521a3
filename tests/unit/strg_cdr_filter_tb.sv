// ============================================================================
// strg_cdr_filter_tb.sv  CDR loop filter against bit-exact arithmetic
// ============================================================================

`timescale 1ns / 1ps

module strg_cdr_filter_tb;

  // Word widths of the range analysis, fraction bits in UI
  localparam int SLOTS            = 4;
  localparam int RATE_FRACTION    = 13;
  localparam int DETECT_FRACTION  = 19;
  localparam int DETECT_PHASE     = 14;
  localparam int ERROR_FRACTION   = 10;
  localparam int PHASE_FRACTION   = 25;
  localparam int GAIN_SHIFT_MAX   = 15;
  localparam int INTEGRAL_LIMIT   = 7;
  localparam int ACCUMULATOR_BITS = 30;

  localparam longint ONE          = longint'(1) << PHASE_FRACTION;
  localparam longint INTEGRAL_MAX = (longint'(1) << (PHASE_FRACTION - INTEGRAL_LIMIT)) - 1;
  localparam longint INTEGRAL_MIN = -(longint'(1) << (PHASE_FRACTION - INTEGRAL_LIMIT));

  localparam int SEGMENT_CYCLES = 160;
  localparam int GAIN_CHANGE    = 120;
  localparam int HOLD_CYCLES    = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_enable = 1'b0;
  logic [19:0]  cfg_rate = 20'hA5000;
  logic [3:0]   cfg_kp = 4'd3;
  logic [3:0]   cfg_ki = 4'd8;
  logic [15:0]  it_decision = '0;
  logic [3:0]   it_valid = '0;
  logic [39:0]  it_time = '0;
  logic [15:0]  cdr_decision;
  logic [3:0]   cdr_count;
  logic [10:0]  cdr_phase;
  logic         cdr_lock;

  always #0.5 clk = !clk;

  strg_cdr dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_enable   (cfg_enable),
    .cfg_rate     (cfg_rate),
    .cfg_kp       (cfg_kp),
    .cfg_ki       (cfg_ki),
    .it_decision  (it_decision),
    .it_valid     (it_valid),
    .it_time      (it_time),
    .cdr_decision (cdr_decision),
    .cdr_count    (cdr_count),
    .cdr_phase    (cdr_phase),
    .cdr_lock     (cdr_lock)
  );

  int checks = 0;
  int errors = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %0t: %s", $time, what);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Reference loop
  // --------------------------------------------------------------------------

  // Every word is an integer in units of its least significant bit: errors
  // in 2^-10 UI, the phase, gain terms and integral in 2^-25 UI.
  longint      model_phase = 0;
  longint      model_count = 0;
  longint      model_error [SLOTS] = '{default: 0};
  longint      model_step = 0;
  longint      model_integral = 0;
  longint      model_integral_in_sum = 0;
  int          model_kp = 0;
  logic [15:0] model_decision = '0;

  function automatic longint rate_per_sample(input logic [19:0] rate);
    return (longint'(rate) + 64) >> 7;
  endfunction

  // (t - 1) r - phase modulo 1 UI, with the phase cut to the detector's
  // width, then cut to the error's width and read as signed
  function automatic longint detect(input longint time_code, input longint rate_sample, input longint phase);
    longint bit_phase;
    longint error;
    bit_phase = ((time_code - 64) * rate_sample
                 - ((phase >> (PHASE_FRACTION - DETECT_PHASE)) << (DETECT_FRACTION - DETECT_PHASE)))
              & ((longint'(1) << DETECT_FRACTION) - 1);
    error = bit_phase >> (DETECT_FRACTION - ERROR_FRACTION);
    if (error >= (longint'(1) << (ERROR_FRACTION - 1))) begin
      error = error - (longint'(1) << ERROR_FRACTION);
    end
    return error;
  endfunction

  // Slot 0 reads interval 15 as interval -1, a crossing carried from the
  // previous word
  function automatic longint slot_time(input int slot, input logic [9:0] time_code);
    if (slot == 0 && time_code[9]) begin
      return longint'(time_code) - 1024;
    end
    return longint'(time_code);
  endfunction

  function automatic longint limit(input longint value, input longint low, input longint high);
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic longint error_sum();
    longint sum = 0;
    for (int g = 0; g < SLOTS; g++) begin
      sum += model_error[g];
    end
    return sum;
  endfunction

  // Figures
  longint updates = 0;
  longint kp_high_updates = 0;
  longint low_bit_updates = 0;
  longint saturated_updates = 0;
  longint limited_steps = 0;
  longint count_low = 99;
  longint count_high = 0;
  bit     pair_seen [16][16];

  always @(posedge clk) begin
    longint sum;
    longint proportional;
    longint step_wide;
    longint ahead;
    longint error [SLOTS];
    longint rate;

    rate = rate_per_sample(cfg_rate);
    for (int g = 0; g < SLOTS; g++) begin
      error[g] = it_valid[g] ? detect(slot_time(g, it_time[10*g +: 10]), rate, model_phase) : 0;
    end
    sum          = error_sum();
    proportional = sum <<< (GAIN_SHIFT_MAX - model_kp);
    step_wide    = sum <<< (GAIN_SHIFT_MAX - int'(cfg_ki));
    ahead        = (longint'(cfg_rate) << (PHASE_FRACTION - 16)) + model_integral_in_sum + ONE - 1
                 - proportional - model_phase;

    if (!(rst_n && cfg_enable)) begin
      model_phase           = 0;
      model_count           = 0;
      model_error           = '{default: 0};
      model_step            = 0;
      model_integral        = 0;
      model_integral_in_sum = 0;
    end else begin
      updates++;
      pair_seen[model_kp][cfg_ki] = 1'b1;
      if (model_kp >= 12) begin
        kp_high_updates++;
        if ((proportional & 15) != 0) begin
          low_bit_updates++;
        end
      end
      if (step_wide > INTEGRAL_MAX || step_wide < INTEGRAL_MIN) begin
        limited_steps++;
      end
      if (model_integral == INTEGRAL_MAX || model_integral == INTEGRAL_MIN) begin
        saturated_updates++;
      end
      count_low  = (ahead >> PHASE_FRACTION) < count_low ? (ahead >> PHASE_FRACTION) : count_low;
      count_high = (ahead >> PHASE_FRACTION) > count_high ? (ahead >> PHASE_FRACTION) : count_high;

      model_phase           = ONE - 1 - (ahead & (ONE - 1));
      model_count           = (ahead >> PHASE_FRACTION) & 15;
      model_integral_in_sum = model_integral;
      model_integral        = limit(model_integral - model_step, INTEGRAL_MIN, INTEGRAL_MAX);
      model_step            = limit(step_wide, INTEGRAL_MIN, INTEGRAL_MAX);
      model_error           = error;
    end
    model_kp       = int'(cfg_kp);
    model_decision = it_decision;
  end

  // --------------------------------------------------------------------------
  // Comparison, every update
  // --------------------------------------------------------------------------

  // Each slot's proportional term enters the accumulator inverted, so the
  // inverted operand is compared with the reference term.
  longint mismatch_updates = 0;

  always @(negedge clk) begin
    bit same;
    same = 1'b1;
    for (int g = 0; g < SLOTS; g++) begin
      longint                      term;
      logic [ACCUMULATOR_BITS-1:0] operand;
      term    = (model_error[g] <<< (GAIN_SHIFT_MAX - model_kp)) & ((longint'(1) << ACCUMULATOR_BITS) - 1);
      operand = ~dut.operand[2 + g];
      if (longint'(dut.slot_error[g]) != model_error[g]) begin
        same = 1'b0;
        check(1'b0, $sformatf("slot %0d error %0d, expected %0d", g, dut.slot_error[g], model_error[g]));
      end
      if (longint'(operand) != term) begin
        same = 1'b0;
        check(1'b0, $sformatf("slot %0d proportional term %h, expected %h (kp %0d)",
                              g, operand, ACCUMULATOR_BITS'(term), model_kp));
      end
    end
    if (longint'(dut.integral_step) != model_step) begin
      same = 1'b0;
      check(1'b0, $sformatf("integral step %0d, expected %0d", dut.integral_step, model_step));
    end
    if (longint'(dut.integral) != model_integral) begin
      same = 1'b0;
      check(1'b0, $sformatf("integral %0d, expected %0d", dut.integral, model_integral));
    end
    if (longint'(dut.phase) != model_phase || longint'(cdr_phase) != (model_phase >> (PHASE_FRACTION - 11))) begin
      same = 1'b0;
      check(1'b0, $sformatf("phase %h, expected %h (kp %0d ki %0d)",
                            dut.phase, PHASE_FRACTION'(model_phase), model_kp, cfg_ki));
    end
    if (longint'(cdr_count) != model_count) begin
      same = 1'b0;
      check(1'b0, $sformatf("cdr_count %0d, expected %0d", cdr_count, model_count));
    end
    if (cdr_decision != model_decision) begin
      same = 1'b0;
      check(1'b0, $sformatf("cdr_decision %h, expected %h", cdr_decision, model_decision));
    end
    if (same) begin
      checks++;
    end else begin
      mismatch_updates++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  typedef enum int {RANDOM, LINE, EXTREME, CORNER} stimulus_t;

  localparam int RATE_CORNERS = 8;
  logic [19:0] rate_corner [RATE_CORNERS] = '{20'h40000, 20'h40040, 20'h4C5A3, 20'h80000,
                                              20'hA5000, 20'hA503F, 20'hBF333, 20'hC0000};

  localparam int TIME_CORNERS = 8;
  int time_corner [TIME_CORNERS] = '{0, 63, 64, 65, 127, 128, 192, 255};

  // Ideal line for the LINE stimulus, in samples from sample 0 of word 0
  real line_edge;
  real line_period;
  int  line_word;

  function automatic logic [39:0] pack_times(input int times [SLOTS]);
    logic [39:0] packed_times;
    for (int g = 0; g < SLOTS; g++) begin
      packed_times[10*g +: 10] = 10'(times[g]);
    end
    return packed_times;
  endfunction

  // The slot time that drives the reference error furthest in one direction
  function automatic int extreme_time(input int slot, input int direction);
    longint best_error;
    int     best_time;
    best_time  = 256 * slot;
    best_error = direction * detect(longint'(best_time), rate_per_sample(cfg_rate), model_phase);
    for (int t = 256 * slot; t < 256 * slot + 256; t++) begin
      longint error;
      error = direction * detect(longint'(t), rate_per_sample(cfg_rate), model_phase);
      if (error > best_error) begin
        best_error = error;
        best_time  = t;
      end
    end
    return best_time;
  endfunction

  task automatic drive(input stimulus_t stimulus, input int cycle);
    int times [SLOTS];
    logic [3:0] valid;
    valid = '0;
    times = '{default: 0};
    case (stimulus)
      RANDOM: begin
        valid = 4'($urandom);
        for (int g = 0; g < SLOTS; g++) begin
          times[g] = $urandom_range(0, 7) == 0 ? int'($urandom_range(0, 1023)) : 256 * g + int'($urandom_range(0, 255));
        end
      end
      LINE: begin
        // First transition in each slot of the 17-sample window of this word
        real base;
        base = real'(16 * line_word - 1);
        while (line_edge < base + 16.0) begin
          if (line_edge >= base && $urandom_range(0, 1) == 1) begin
            int g;
            int t;
            t = int'($floor((line_edge - base) * 64.0)) + int'($urandom_range(0, 6)) - 3;
            g = int'($floor((line_edge - base) / 4.0));
            if (!valid[g]) begin
              valid[g] = 1'b1;
              times[g] = t < 256 * g ? 256 * g : (t > 256 * g + 255 ? 256 * g + 255 : t);
            end
          end
          line_edge += line_period;
        end
        line_word++;
      end
      EXTREME: begin
        // Largest errors of one sign, then of the other, to drive the
        // integral into both limits
        valid = $urandom_range(0, 7) == 0 ? 4'($urandom) : 4'hF;
        for (int g = 0; g < SLOTS; g++) begin
          times[g] = extreme_time(g, cycle < SEGMENT_CYCLES / 2 ? 1 : -1);
        end
      end
      CORNER: begin
        case ($urandom_range(0, 3))
          0: valid = 4'h0;
          1: valid = 4'hF;
          default: valid = 4'($urandom);
        endcase
        for (int g = 0; g < SLOTS; g++) begin
          case ($urandom_range(0, 4))
            0: times[g] = 0;
            1: times[g] = 1023;
            default: times[g] = 256 * g + time_corner[$urandom_range(0, TIME_CORNERS - 1)];
          endcase
        end
      end
    endcase
    it_valid    = valid;
    it_time     = pack_times(times);
    it_decision = 16'($urandom);
  endtask

  // One segment: the loop held off while the rate changes, then a run at
  // one gain pair with a load of another pair near its end
  task automatic segment(input int number, input int kp, input int ki, input stimulus_t stimulus);
    @(negedge clk);
    if (number % 16 == 5) begin
      rst_n = 1'b0;
    end else begin
      cfg_enable = 1'b0;
    end
    cfg_rate = number % 3 == 0 ? 20'($urandom_range(20'h40000, 20'hC0000)) : rate_corner[number % RATE_CORNERS];
    cfg_kp   = 4'(kp);
    cfg_ki   = 4'(ki);
    repeat (HOLD_CYCLES) begin
      drive(RANDOM, 0);
      @(negedge clk);
    end
    rst_n      = 1'b1;
    cfg_enable = 1'b1;

    line_period = 16.0 * 65536.0 / real'(cfg_rate) * (1.0 + real'(int'($urandom_range(0, 600)) - 300) * 1.0e-6);
    line_edge   = real'($urandom_range(0, 1000)) / 1000.0 * line_period;
    line_word   = 0;

    for (int cycle = 0; cycle < SEGMENT_CYCLES; cycle++) begin
      if (cycle == GAIN_CHANGE) begin
        cfg_kp = 4'($urandom);
        cfg_ki = 4'($urandom);
      end
      // A one-cycle hold in mid-traffic now and then
      if (stimulus == RANDOM && cycle == 60 && number % 7 == 0) begin
        cfg_enable = 1'b0;
      end else begin
        cfg_enable = 1'b1;
      end
      drive(stimulus, cycle);
      @(negedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    int number;
    int pairs;
    number = 0;
    repeat (2) @(negedge clk);
    for (int ki = 0; ki < 16; ki++) begin
      for (int kp = 0; kp < 16; kp++) begin
        for (int stimulus = RANDOM; stimulus <= CORNER; stimulus++) begin
          segment(number, kp, ki, stimulus_t'(stimulus));
          number++;
        end
      end
    end
    @(negedge clk);
    cfg_enable = 1'b0;
    repeat (2) @(negedge clk);

    pairs = 0;
    foreach (pair_seen[p, i]) begin
      pairs += int'(pair_seen[p][i]);
    end
    check(pairs == 256, $sformatf("%0d of 256 gain pairs compared", pairs));
    check(saturated_updates > 0 && limited_steps > 0, "the integral never reached its limit");
    check(low_bit_updates > 0, "no proportional term below 2^-21 UI at cfg_kp 12 or more");

    $display("strg_cdr_filter_tb: %0d updates compared in %0d segments, %0d of 256 gain pairs, %0d updates mismatched",
             updates, number, pairs, mismatch_updates);
    $display("strg_cdr_filter_tb: cfg_kp 12 to 15 on %0d updates, %0d with a proportional term below 2^-21 UI",
             kp_high_updates, low_bit_updates);
    $display("strg_cdr_filter_tb: integral at its limit on %0d updates, step limited on %0d, edge count %0d to %0d",
             saturated_updates, limited_steps, count_low, count_high);
    $display("strg_cdr_filter_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
