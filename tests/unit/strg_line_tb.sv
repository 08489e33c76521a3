// ============================================================================
// strg_line_tb.sv  Front end on narrow swings and slow edges
// ============================================================================

`timescale 1ns / 1ps

module strg_line_tb;

  localparam int    SAMPLES  = 16;
  localparam int    MAX_BITS = 12;
  localparam string CASES    = "tests/cases/line_conditions.txt";

  localparam logic [7:0] THRESHOLD  = 8'h80;
  localparam logic [3:0] KP         = 4'd4;
  localparam logic [3:0] KI         = 4'd8;
  localparam real        PPM        = 300.0;
  localparam real        LINE_LIMIT = 11.95;

  localparam int HYSTERESIS [5] = '{0, 2, 4, 8, 15};

  // Distances asserted above the documented bound, in codes
  localparam int  STEPS [5]    = '{0, 1, 2, 5, 12};
  localparam real FAR_DISTANCE = 100.5;

  // Lock within 2 us, then every bit for 3 us
  localparam int LOCK_LIMIT   = 2000;
  localparam int CHECK_CYCLES = 3000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_enable = 1'b0;
  logic [3:0]   cfg_hysteresis = 4'd4;
  logic [19:0]  cfg_rate = 20'h80000;
  logic [127:0] lane_sample = '0;
  logic [15:0]  lane_cycle = '0;

  always #0.5 clk = !clk;

  // --------------------------------------------------------------------------
  // Front end
  // --------------------------------------------------------------------------

  logic [127:0] cap_sample;
  logic [15:0]  cr_decision;
  logic [3:0]   cr_valid;
  logic [3:0]   cr_rising;
  logic [7:0]   cr_offset;
  logic         cr_early;
  logic [31:0]  cr_before;
  logic [31:0]  cr_after;
  logic [15:0]  it_decision;
  logic [3:0]   it_valid;
  logic [39:0]  it_time;
  logic [15:0]  cdr_decision;
  logic [3:0]   cdr_count;
  logic [10:0]  cdr_phase;
  logic         cdr_lock;
  logic [3:0]   sl_count;
  logic [11:0]  sl_bits;
  logic [119:0] sl_time;
  logic [15:0]  sl_cycle;
  logic         sl_lock;

  strg_lane_capture capture (
    .clk         (clk),
    .lane_sample (lane_sample),
    .cap_sample  (cap_sample)
  );

  strg_crossing crossing (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_threshold  (THRESHOLD),
    .cfg_hysteresis (cfg_hysteresis),
    .cap_sample     (cap_sample),
    .cr_decision    (cr_decision),
    .cr_valid       (cr_valid),
    .cr_rising      (cr_rising),
    .cr_offset      (cr_offset),
    .cr_early       (cr_early),
    .cr_before      (cr_before),
    .cr_after       (cr_after)
  );

  strg_interp interp (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_threshold (THRESHOLD),
    .cr_decision   (cr_decision),
    .cr_valid      (cr_valid),
    .cr_rising     (cr_rising),
    .cr_offset     (cr_offset),
    .cr_early      (cr_early),
    .cr_before     (cr_before),
    .cr_after      (cr_after),
    .it_decision   (it_decision),
    .it_valid      (it_valid),
    .it_time       (it_time)
  );

  strg_cdr cdr (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_enable   (cfg_enable),
    .cfg_rate     (cfg_rate),
    .cfg_kp       (KP),
    .cfg_ki       (KI),
    .it_decision  (it_decision),
    .it_valid     (it_valid),
    .it_time      (it_time),
    .cdr_decision (cdr_decision),
    .cdr_count    (cdr_count),
    .cdr_phase    (cdr_phase),
    .cdr_lock     (cdr_lock)
  );

  strg_slicer slicer (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_enable   (cfg_enable),
    .cfg_rate     (cfg_rate),
    .lane_cycle   (lane_cycle),
    .cdr_decision (cdr_decision),
    .cdr_count    (cdr_count),
    .cdr_phase    (cdr_phase),
    .cdr_lock     (cdr_lock),
    .sl_count     (sl_count),
    .sl_bits      (sl_bits),
    .sl_time      (sl_time),
    .sl_cycle     (sl_cycle),
    .sl_lock      (sl_lock)
  );

  // --------------------------------------------------------------------------
  // Line
  // --------------------------------------------------------------------------

  // PRBS31 NRZ with its levels at threshold + 1/2 +- distance and a linear
  // ramp of ramp_ui centred on each bit boundary. Bit n starts at
  // delay_ns + n UI, and sample k of word w lies at w + k/16 ns.
  bit  line_bits [];
  real ppm;
  real unit_ns;
  real delay_ns;
  real ramp_ns;
  real high_level;
  real low_level;

  function automatic void make_bits(input int count, input logic [30:0] seed);
    logic [30:0] state;
    state     = (seed == '0) ? 31'h1 : seed;
    line_bits = new[count];
    foreach (line_bits[n]) begin
      line_bits[n] = state[30] ^ state[27];
      state        = {state[29:0], line_bits[n]};
    end
  endfunction

  function automatic real level_at(input real time_ns);
    real position;
    real since_start;
    real until_end;
    real value;
    int  index;
    position    = (time_ns - delay_ns) / unit_ns;
    index       = int'($floor(position));
    since_start = (position - real'(index)) * unit_ns;
    until_end   = (real'(index + 1) - position) * unit_ns;
    value       = line_bits[index] ? high_level : low_level;
    if (since_start < ramp_ns / 2.0) begin
      value = value + (0.5 - since_start / ramp_ns) * ((line_bits[index-1] ? high_level : low_level) - value);
    end
    if (until_end < ramp_ns / 2.0) begin
      value = value + (0.5 - until_end / ramp_ns) * ((line_bits[index+1] ? high_level : low_level) - value);
    end
    return value;
  endfunction

  function automatic logic [127:0] word_at(input int word);
    logic [127:0] samples;
    for (int k = 0; k < SAMPLES; k++) begin
      int code;
      code = int'($floor(level_at(real'(SAMPLES * word + k) / real'(SAMPLES)) + 0.5));
      code = (code < 0) ? 0 : (code > 255) ? 255 : code;
      samples[8*k +: 8] = 8'(code);
    end
    return samples;
  endfunction

  // Word n is driven 450 ps after rising edge n, which also sets lane_cycle
  // to n, so sl_cycle names the word of its bits.
  int word_index = 0;
  bit driving = 1'b0;

  always @(posedge clk) begin
    if (driving) begin
      lane_cycle <= 16'(word_index);
      #0.45;
      lane_sample = word_at(word_index);
      word_index++;
    end
  end

  // --------------------------------------------------------------------------
  // Documented line conditions
  // --------------------------------------------------------------------------

  // Arenite-STRG Interface Specification, section 2: levels at least 2h + 4
  // codes from threshold + 1/2, h + 4 from cfg_rate 50000h up, and edges
  // ramped over one sample to one UI, or from 1/4 sample up to cfg_rate 60000h
  function automatic bit covered(input logic [19:0] rate, input real ramp_ui);
    real ramp_samples;
    real shortest;
    ramp_samples = ramp_ui * real'(SAMPLES) * 65536.0 / real'(rate);
    shortest     = (rate <= 20'h60000) ? 0.25 : 1.0;
    return ramp_ui <= 1.0 && ramp_samples >= shortest - 1.0e-9;
  endfunction

  function automatic real documented_distance(input logic [19:0] rate, input int hysteresis);
    int h;
    h = hysteresis / 2;
    return (rate >= 20'h50000) ? real'(h) + 4.0 : real'(2 * h) + 4.0;
  endfunction

  // Smallest distance with integer levels, threshold + 1/2 +- (n + 1/2)
  function automatic real level_distance(input real distance);
    return $ceil(distance - 0.5) + 0.5;
  endfunction

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  int checks = 0;
  int errors = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 40) begin
        $display("ERROR %0t: %s", $time, what);
      end
    end
  endtask

  typedef struct {
    int  lock_cycle;
    int  bits_checked;
    int  bit_errors;
    int  order_failures;
    int  lock_drops;
    bit  passed;
  } run_result;

  int seed_count = 0;

  task automatic line_run(input logic [19:0] rate, input real offset_ppm, input int hysteresis,
                          input real ramp_ui, input real distance, output run_result result);
    real    bits_per_cycle;
    longint previous_index;

    seed_count++;
    bits_per_cycle = real'(rate) / 65536.0;
    ppm            = offset_ppm;
    unit_ns        = 1.0 / (bits_per_cycle * (1.0 + ppm * 1.0e-6));
    ramp_ns        = ramp_ui * unit_ns;
    delay_ns       = real'((seed_count * 389) % 1000) / 1000.0;
    high_level     = real'(THRESHOLD) + 0.5 + distance;
    low_level      = real'(THRESHOLD) + 0.5 - distance;
    make_bits(int'(real'(LOCK_LIMIT + CHECK_CYCLES + 64) / unit_ns), 31'(seed_count * 7919 + 1));

    @(negedge clk);
    rst_n          = 1'b0;
    cfg_enable     = 1'b0;
    cfg_rate       = rate;
    cfg_hysteresis = 4'(hysteresis);
    word_index     = 1;
    driving        = 1'b1;
    repeat (4) @(negedge clk);
    rst_n      = 1'b1;
    cfg_enable = 1'b1;

    // Lock
    result.lock_cycle = -1;
    for (int cycle = 0; cycle < LOCK_LIMIT && result.lock_cycle < 0; cycle++) begin
      @(negedge clk);
      if (cdr_lock) begin
        result.lock_cycle = cycle;
      end
    end

    // Every bit after lock, placed on the line by its start time
    result.bits_checked   = 0;
    result.bit_errors     = 0;
    result.order_failures = 0;
    result.lock_drops     = 0;
    previous_index        = 0;
    for (int cycle = 0; cycle < CHECK_CYCLES && result.lock_cycle >= 0; cycle++) begin
      @(negedge clk);
      if (!cdr_lock) begin
        result.lock_drops++;
      end
      if (!sl_lock) begin
        continue;
      end
      for (int k = 0; k < MAX_BITS; k++) begin
        real    time_ns;
        longint index;
        if (k >= int'(sl_count)) begin
          break;
        end
        time_ns = real'(sl_cycle) + real'(sl_time[10*k +: 10]) / 1024.0;
        index   = longint'($floor((time_ns - delay_ns) / unit_ns + 0.5));
        if (index < 1 || index >= longint'(line_bits.size() - 1) || sl_bits[k] != line_bits[index]) begin
          result.bit_errors++;
        end
        if (result.bits_checked > 0 && index != previous_index + 1) begin
          result.order_failures++;
        end
        previous_index = index;
        result.bits_checked++;
      end
    end
    driving = 1'b0;

    result.passed = result.lock_cycle >= 0 && result.lock_drops == 0 && result.bit_errors == 0
                 && result.order_failures == 0
                 && real'(result.bits_checked) >= bits_per_cycle * real'(CHECK_CYCLES - 16);
  endtask

  // One distance at both frequency offsets
  int lock_worst = 0;
  int bits_total = 0;

  task automatic distance_run(input logic [19:0] rate, input int hysteresis, input real ramp_ui,
                              input real distance, input bit asserted, output bit passed);
    run_result result;
    real       offsets [2];
    real       fastest;

    // The positive offset stops at the line rate limit of 11.95 bits a cycle
    fastest    = (LINE_LIMIT * 65536.0 / real'(rate) - 1.0) * 1.0e6;
    offsets[0] = -PPM;
    offsets[1] = (fastest < PPM) ? fastest : PPM;

    passed = 1'b1;
    foreach (offsets[i]) begin
      line_run(rate, offsets[i], hysteresis, ramp_ui, distance, result);
      passed = passed && result.passed;
      if (asserted) begin
        check(result.passed,
              $sformatf("cfg_rate %h, %0.1f ppm, hysteresis %0d, ramp %0.3f UI, distance %0.1f: lock at %0d, %0d bits, %0d wrong, %0d lost or repeated, %0d cycles out of lock",
                        rate, offsets[i], hysteresis, ramp_ui, distance, result.lock_cycle,
                        result.bits_checked, result.bit_errors, result.order_failures, result.lock_drops));
        if (result.lock_cycle > lock_worst) begin
          lock_worst = result.lock_cycle;
        end
        bits_total += result.bits_checked;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  // Each case line gives cfg_rate and the edge ramp, in UI or in samples.
  // Every bit must be recovered at the documented distance and at several
  // above it. Below it the smallest distance that still recovers every bit
  // is found for the table.
  task automatic line_case(input logic [19:0] rate, input real ramp_ui);
    string row;
    real   samples_per_ui;
    samples_per_ui = real'(SAMPLES) * 65536.0 / real'(rate);
    row = $sformatf("strg_line_tb: %h  %5.2f %7.3f |", rate, samples_per_ui, ramp_ui);
    if (!covered(rate, ramp_ui)) begin
      check(1'b0, $sformatf("cfg_rate %h with a ramp of %0.3f UI lies outside the documented conditions",
                            rate, ramp_ui));
      return;
    end

    foreach (HYSTERESIS[j]) begin
      real bound;
      real smallest;
      bit  passed;
      bit  all_passed;

      // Documented distance and above
      bound      = level_distance(documented_distance(rate, HYSTERESIS[j]));
      all_passed = 1'b1;
      foreach (STEPS[s]) begin
        distance_run(rate, HYSTERESIS[j], ramp_ui, bound + real'(STEPS[s]), 1'b1, passed);
        all_passed = all_passed && passed;
      end
      distance_run(rate, HYSTERESIS[j], ramp_ui, FAR_DISTANCE, 1'b1, passed);
      all_passed = all_passed && passed;

      // Smallest distance below the bound
      smallest = all_passed ? bound : -1.0;
      for (real distance = bound - 1.0; distance > 0.0 && smallest > 0.0; distance -= 1.0) begin
        distance_run(rate, HYSTERESIS[j], ramp_ui, distance, 1'b0, passed);
        if (!passed) begin
          break;
        end
        smallest = distance;
      end
      row = {row, $sformatf("  %5.1f /%5.1f", smallest, documented_distance(rate, HYSTERESIS[j]))};
    end
    $display("%s", row);
  endtask

  initial begin
    string path;
    int    handle;
    string line;
    string heading;
    int    cases;

    if (!$value$plusargs("cases=%s", path)) begin
      path = CASES;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    heading = "strg_line_tb: rate    s/UI ramp UI |";
    foreach (HYSTERESIS[j]) begin
      heading = {heading, $sformatf(" %13s", $sformatf("hysteresis %0d", HYSTERESIS[j]))};
    end
    $display("strg_line_tb: smallest distance / documented distance, in codes from threshold + 1/2");
    $display("%s", heading);
    cases = 0;
    while ($fgets(line, handle) > 0) begin
      int    rate_value;
      real   ramp;
      string unit;
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h %f %s", rate_value, ramp, unit) != 3) begin
        continue;
      end
      if (unit == "sample") begin
        ramp = ramp * real'(rate_value) / 65536.0 / real'(SAMPLES);
      end
      line_case(20'(rate_value), ramp);
      cases++;
    end
    $fclose(handle);
    check(cases > 0, $sformatf("no cases in %s", path));

    $display("strg_line_tb: %0d cases, %0d bits checked at documented distances, lock at cycle %0d at the latest",
             cases, bits_total, lock_worst);
    $display("strg_line_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
