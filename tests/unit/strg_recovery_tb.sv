// ============================================================================
// strg_recovery_tb.sv  Front end at sampling phases on the edges
// ============================================================================

`timescale 1ns / 1ps

module strg_recovery_tb;

  localparam int    RUN_WORDS     = 512;
  localparam int    PATTERN_BITS  = 8 * RUN_WORDS;
  localparam int    MAX_RUNS      = 32;
  localparam int    MAX_BITS      = 12;
  localparam string CASES         = "tests/cases/frontend_band";

  localparam logic [19:0] RATE      = 20'h80000;
  localparam real         UNIT_NS   = 0.125;
  localparam logic [7:0]  THRESHOLD = 8'h80;
  localparam logic [3:0]  KP        = 4'd4;
  localparam logic [3:0]  KI        = 4'd8;

  // Lock well within 20 us, then every recovered bit for a while after it
  localparam int LOCK_LIMIT   = 4000;
  localparam int CHECK_CYCLES = 2000;

  // Bit times within 1/8 UI plus 2 units of 2^-10 ns of the true boundary
  localparam real TIME_LIMIT = UNIT_NS * 1024.0 / 8.0 + 2.0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_enable = 1'b0;
  logic [3:0]   cfg_hysteresis = 4'd6;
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
    .cfg_rate     (RATE),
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
    .cfg_rate     (RATE),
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

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [127:0] run_words [MAX_RUNS * RUN_WORDS];
  logic [127:0] pattern_words [PATTERN_BITS / 128];
  real          run_offset [$];
  real          run_delay [$];

  task automatic load_vectors();
    int    handle;
    string line;
    real   offset;
    real   delay;
    handle = $fopen({CASES, "_runs.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s_runs.txt", CASES);
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%f %f", offset, delay) == 2) begin
        run_offset.push_back(offset);
        run_delay.push_back(delay);
      end
    end
    $fclose(handle);
    if (run_offset.size() == 0 || run_offset.size() > MAX_RUNS) begin
      $fatal(1, "%0d phases in %s_runs.txt", run_offset.size(), CASES);
    end
    $readmemh({CASES, "_samples.hex"}, run_words, 0, run_offset.size() * RUN_WORDS - 1);
    $readmemh({CASES, "_bits.hex"}, pattern_words);
  endtask

  function automatic bit pattern_bit(input longint index);
    int position;
    position = int'(((index % PATTERN_BITS) + PATTERN_BITS) % PATTERN_BITS);
    return pattern_words[position / 128][position % 128];
  endfunction

  // --------------------------------------------------------------------------
  // Lane clock
  // --------------------------------------------------------------------------

  // Word n is driven 450 ps after rising edge n, which also sets lane_cycle
  // to n, so sl_cycle names the word of its bits. The run's period of
  // samples repeats for as long as the run lasts.
  int  run_index = 0;
  int  word_index = 0;
  bit  driving = 1'b0;

  always @(posedge clk) begin
    if (driving) begin
      lane_cycle <= 16'(word_index);
      #0.45;
      lane_sample = run_words[run_index * RUN_WORDS + word_index % RUN_WORDS];
      word_index++;
    end
  end

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  // Figures of one hysteresis setting
  int  failed_runs = 0;
  int  locked_runs;
  int  lock_earliest;
  int  lock_latest;
  real time_worst;
  real timed_least;

  task automatic clear_figures();
    locked_runs   = 0;
    lock_earliest = LOCK_LIMIT;
    lock_latest   = 0;
    time_worst    = 0.0;
    timed_least   = 1.0;
  endtask

  task automatic band_run(input int run, input int hysteresis);
    string   name;
    int      run_errors;
    int      lock_cycle;
    int      bits_checked;
    int      bit_errors;
    int      time_failures;
    int      order_failures;
    int      edges;
    int      crossings;
    int      lock_drops;
    longint  previous_index;
    bit      previous_value;
    real     worst;
    real     delay;

    name       = $sformatf("hysteresis %0d, sample %0.1f ps from the boundary", hysteresis, run_offset[run]);
    run_errors = errors;
    delay      = run_delay[run];

    @(negedge clk);
    rst_n          = 1'b0;
    cfg_enable     = 1'b0;
    cfg_hysteresis = 4'(hysteresis);
    run_index      = run;
    word_index     = 0;
    driving        = 1'b1;
    repeat (4) @(negedge clk);
    rst_n      = 1'b1;
    cfg_enable = 1'b1;

    // Lock
    lock_cycle = -1;
    crossings  = 0;
    for (int cycle = 0; cycle < LOCK_LIMIT && lock_cycle < 0; cycle++) begin
      @(negedge clk);
      crossings += $countones(it_valid);
      if (cdr_lock) begin
        lock_cycle = cycle;
      end
    end
    check(lock_cycle >= 0, $sformatf("%s: no CDR lock within %0d cycles, %0d crossings timed",
                                     name, LOCK_LIMIT, crossings));

    // Recovered bits and their times
    bits_checked   = 0;
    bit_errors     = 0;
    time_failures  = 0;
    order_failures = 0;
    edges          = 0;
    crossings      = 0;
    lock_drops     = 0;
    worst          = 0.0;
    previous_index = 0;
    previous_value = 1'b0;
    for (int cycle = 0; cycle < CHECK_CYCLES && lock_cycle >= 0; cycle++) begin
      @(negedge clk);
      if (!cdr_lock) begin
        lock_drops++;
      end
      crossings += $countones(it_valid);
      if (!sl_lock) begin
        continue;
      end
      for (int k = 0; k < MAX_BITS; k++) begin
        real    time_ns;
        real    error;
        longint index;
        if (k >= int'(sl_count)) begin
          break;
        end
        time_ns = real'(sl_cycle) + real'(sl_time[10*k +: 10]) / 1024.0;
        index   = longint'($floor((time_ns - delay) / UNIT_NS + 0.5));
        error   = (time_ns - delay - real'(index) * UNIT_NS) * 1024.0;
        if (error < 0.0) begin
          error = -error;
        end
        if (error > worst) begin
          worst = error;
        end
        if (error > TIME_LIMIT) begin
          time_failures++;
        end
        if (sl_bits[k] != pattern_bit(index)) begin
          bit_errors++;
        end
        if (bits_checked > 0) begin
          if (index != previous_index + 1) begin
            order_failures++;
          end
          if (sl_bits[k] != previous_value) begin
            edges++;
          end
        end
        previous_index = index;
        previous_value = sl_bits[k];
        bits_checked++;
      end
    end

    if (lock_cycle >= 0) begin
      check(lock_drops == 0, $sformatf("%s: CDR lock dropped in %0d cycles", name, lock_drops));
      check(bits_checked >= 8 * (CHECK_CYCLES - 16), $sformatf("%s: %0d bits recovered", name, bits_checked));
      check(time_failures == 0,
            $sformatf("%s: %0d bit times beyond %0.1f units of the boundary, worst %0.1f units",
                      name, time_failures, TIME_LIMIT, worst));
      check(bit_errors == 0, $sformatf("%s: %0d of %0d bits wrong", name, bit_errors, bits_checked));
      check(order_failures == 0, $sformatf("%s: %0d bits lost or repeated", name, order_failures));

      // The slot rule and the band may thin the crossings, but a quarter of the edges of
      // a line whose levels lie far outside the band must be timed.
      check(4 * crossings >= edges, $sformatf("%s: %0d crossings timed for %0d edges", name, crossings, edges));
    end

    if (lock_cycle >= 0) begin
      locked_runs++;
      lock_earliest = (lock_cycle < lock_earliest) ? lock_cycle : lock_earliest;
      lock_latest   = (lock_cycle > lock_latest) ? lock_cycle : lock_latest;
      time_worst    = (worst > time_worst) ? worst : time_worst;
      if (edges > 0 && real'(crossings) / real'(edges) < timed_least) begin
        timed_least = real'(crossings) / real'(edges);
      end
    end
    if (errors != run_errors) begin
      failed_runs++;
    end
    driving = 1'b0;
  endtask

  initial begin
    load_vectors();
    for (int hysteresis = 6; hysteresis <= 8; hysteresis++) begin
      clear_figures();
      for (int run = 0; run < run_offset.size(); run++) begin
        band_run(run, hysteresis);
      end
      $display("strg_recovery_tb: hysteresis %0d: %0d of %0d phases locked, at cycles %0d to %0d, bit time error worst %0.1f units, crossings per edge at least %0.2f",
               hysteresis, locked_runs, run_offset.size(), lock_earliest, lock_latest, time_worst, timed_least);
    end

    $display("strg_recovery_tb: %0d of %0d runs failed, %0d checks, %0d errors",
             failed_runs, 3 * run_offset.size(), checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
