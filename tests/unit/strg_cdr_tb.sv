// ============================================================================
// strg_cdr_tb.sv  Unit testbench of clock recovery and its loop delay
// ============================================================================

`timescale 1ns / 1ps

module strg_cdr_tb;

  localparam int  SAMPLES = 16;
  localparam real LOW     = 48.0;
  localparam real HIGH    = 208.0;
  localparam real RAMP_NS = 0.0375;

  // Word w reaches the CDR input LATENCY lane cycles after it is driven,
  // and its edge count leaves one cycle after its phase.
  localparam int LATENCY = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_enable = 1'b0;
  logic [7:0]   cfg_threshold = 8'h80;
  logic [3:0]   cfg_hysteresis = 4'd4;
  logic [19:0]  cfg_rate = 20'hA5000;
  logic [3:0]   cfg_kp = 4'd3;
  logic [3:0]   cfg_ki = 4'd8;
  logic [127:0] lane_sample [2];

  always #0.5 clk = !clk;

  // --------------------------------------------------------------------------
  // Two identical front ends
  // --------------------------------------------------------------------------

  // Front end 0 carries every run. Front end 1 sees the same samples except
  // for a phase step, and the first cycle in which the two phases differ
  // gives the loop delay.
  logic [10:0] cdr_phase [2];
  logic [3:0]  cdr_count [2];
  logic        cdr_lock  [2];

  for (genvar i = 0; i < 2; i++) begin : front_end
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

    strg_lane_capture capture (
      .clk         (clk),
      .lane_sample (lane_sample[i]),
      .cap_sample  (cap_sample)
    );

    strg_crossing crossing (
      .clk            (clk),
      .rst_n          (rst_n),
      .cfg_threshold  (cfg_threshold),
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
      .cfg_threshold (cfg_threshold),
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
      .cfg_kp       (cfg_kp),
      .cfg_ki       (cfg_ki),
      .it_decision  (it_decision),
      .it_valid     (it_valid),
      .it_time      (it_time),
      .cdr_decision (cdr_decision),
      .cdr_count    (cdr_count[i]),
      .cdr_phase    (cdr_phase[i]),
      .cdr_lock     (cdr_lock[i])
    );
  end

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
  // Channel
  // --------------------------------------------------------------------------

  // NRZ with linear edges centred on the bit boundaries, 30 ps from 10% to
  // 90%, and one code of uniform noise
  bit  line_bits [];
  real unit_ns;
  real delay_ns [2];

  function automatic real level_at(input real time_ns, input real delay);
    real position;
    real since_start;
    real until_end;
    real value;
    int  index;
    position    = (time_ns - delay) / unit_ns;
    index       = int'($floor(position));
    since_start = (position - real'(index)) * unit_ns;
    until_end   = (real'(index + 1) - position) * unit_ns;
    value       = line_bits[index] ? HIGH : LOW;
    if (since_start < RAMP_NS / 2.0) begin
      value = value + (0.5 - since_start / RAMP_NS) * ((line_bits[index-1] ? HIGH : LOW) - value);
    end
    if (until_end < RAMP_NS / 2.0) begin
      value = value + (0.5 - until_end / RAMP_NS) * ((line_bits[index+1] ? HIGH : LOW) - value);
    end
    return value;
  endfunction

  function automatic logic [127:0] word_at(input int word, input real delay, input int noise [SAMPLES]);
    logic [127:0] samples;
    for (int k = 0; k < SAMPLES; k++) begin
      real value;
      value = level_at(real'(SAMPLES * word + k) / 16.0, delay) + real'(noise[k]);
      samples[8*k +: 8] = 8'(int'($floor(value + 0.5)));
    end
    return samples;
  endfunction

  // Distance in UI from sample 0 of a word to the next bit boundary
  function automatic real true_phase(input int word, input real delay);
    real position;
    position = (real'(word) - delay) / unit_ns;
    return $ceil(position) - position;
  endfunction

  function automatic real wrap(input real value);
    return value - $floor(value + 0.5);
  endfunction

  // --------------------------------------------------------------------------
  // Lane clock
  // --------------------------------------------------------------------------

  // Samples are driven 450 ps after each rising edge, at the late end of the
  // pin window, so that the falling-edge capture takes word n at n + 0.5.
  int  word_index = 0;
  bit  driving = 1'b0;
  int  noise [SAMPLES];

  always @(posedge clk) begin
    if (driving) begin
      #0.45;
      foreach (noise[k]) begin
        noise[k] = int'($urandom_range(0, 2)) - 1;
      end
      lane_sample[0] = word_at(word_index, delay_ns[0], noise);
      lane_sample[1] = word_at(word_index, delay_ns[1], noise);
      word_index++;
    end
  end

  // --------------------------------------------------------------------------
  // Lock runs
  // --------------------------------------------------------------------------

  task automatic start(input logic [19:0] rate, input real ppm, input int words);
    @(negedge clk);
    rst_n      = 1'b0;
    cfg_enable = 1'b0;
    cfg_rate   = rate;
    unit_ns    = 1.0 / (real'(rate) / 65536.0 * (1.0 + ppm * 1.0e-6));
    line_bits  = new[int'(real'(words + 8) / unit_ns) + 16];
    foreach (line_bits[n]) begin
      line_bits[n] = 1'($urandom);
    end
    word_index = 1;
    driving    = 1'b1;
    repeat (4) @(negedge clk);
    rst_n      = 1'b1;
    cfg_enable = 1'b1;
  endtask

  task automatic lock_run(input string name, input logic [19:0] rate, input real ppm,
                          input int kp, input int ki);
    int  lock_cycle;
    int  compared;
    int  first_word;
    int  edges_counted;
    real worst;
    real total;
    real signed_total;
    real expected_edges;

    cfg_kp = 4'(kp);
    cfg_ki = 4'(ki);
    delay_ns[0] = real'($urandom_range(0, 1000)) / 1000.0;
    delay_ns[1] = delay_ns[0];
    start(rate, ppm, 5000);

    // Lock within 2,000 cycles of reset
    lock_cycle = -1;
    for (int cycle = 0; cycle < 2000 && lock_cycle < 0; cycle++) begin
      @(negedge clk);
      if (cdr_lock[0]) begin
        lock_cycle = cycle;
      end
    end
    check(lock_cycle >= 0, $sformatf("%s: no lock within 2000 cycles", name));

    // Phase and edge count against the channel for 2,500 cycles after a
    // settling time. The phase on show belongs to word n - LATENCY and the
    // count to the word before it.
    repeat (500) @(negedge clk);
    worst         = 0.0;
    total         = 0.0;
    signed_total  = 0.0;
    compared      = 0;
    edges_counted = 0;
    first_word    = word_index - 1 - LATENCY;
    for (int cycle = 0; cycle < 2500; cycle++) begin
      real error;
      int  word;
      @(negedge clk);
      word  = word_index - 1 - LATENCY;
      error = wrap(real'(cdr_phase[0]) / 2048.0 - true_phase(word, delay_ns[0]));
      signed_total = signed_total + error;
      if (error < 0.0) begin
        error = -error;
      end
      total = total + error;
      if (error > worst) begin
        worst = error;
      end
      if (cycle > 0) begin
        edges_counted += int'(cdr_count[0]);
      end
      compared++;
      check(cdr_lock[0], $sformatf("%s: lock lost", name));
    end
    expected_edges = (real'(first_word + 2499) - delay_ns[0]) / unit_ns
                   - (real'(first_word) - delay_ns[0]) / unit_ns;
    // The channel alone moves a crossing by up to 12.5 ps, where no sample
    // falls on the edge ramp, so the error bound is wider than the
    // interpolator's and the offset is checked separately.
    check(worst < 0.2, $sformatf("%s: phase error %0.3f UI", name, worst));
    check(signed_total / real'(compared) < 0.02 && signed_total / real'(compared) > -0.02,
          $sformatf("%s: phase offset %0.4f UI", name, signed_total / real'(compared)));
    check(real'(edges_counted) > expected_edges - 1.5 && real'(edges_counted) < expected_edges + 1.5,
          $sformatf("%s: %0d edges counted, %0.2f expected", name, edges_counted, expected_edges));
    $display("strg_cdr_tb: %s lock at cycle %0d, phase error worst %0.4f UI mean %0.4f UI offset %0.4f UI, %0.4f bits per cycle (%0.4f expected)",
             name, lock_cycle, worst, total / real'(compared), signed_total / real'(compared),
             real'(edges_counted) / 2499.0, expected_edges / 2499.0);
    driving = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Loop delay run
  // --------------------------------------------------------------------------

  // Front end 1 gets a quarter-UI phase step at one word. The delay counts
  // from the falling edge that captures that word to the rising edge that
  // first shows a different phase.
  task automatic loop_run();
    int  step_word;
    real capture_time;
    real change_time;

    cfg_kp = 4'd3;
    cfg_ki = 4'd8;
    delay_ns[0] = 0.3;
    delay_ns[1] = 0.3;
    start(20'h80000, 0.0, 3000);
    repeat (2000) @(negedge clk);
    check(cdr_lock[0] && cdr_lock[1], "loop run: no lock before the step");
    check(cdr_phase[0] == cdr_phase[1], "loop run: front ends differ before the step");

    // The word driven after this edge is the first with the step
    @(posedge clk);
    step_word   = word_index;
    delay_ns[1] = delay_ns[0] + 0.25 * unit_ns;
    @(negedge clk);
    check(word_index == step_word + 1, "loop run: the step word was not driven before the capture edge");
    capture_time = $realtime;

    change_time = -1.0;
    for (int cycle = 0; cycle < 20 && change_time < 0.0; cycle++) begin
      @(posedge clk);
      #0.01;
      if (cdr_phase[1] != cdr_phase[0]) begin
        change_time = $realtime - 0.01;
      end
    end
    check(change_time > 0.0, "loop run: the phase step never reached the phase");
    if (change_time > 0.0) begin
      $display("cdr_loop_cycles %0.1f", (change_time - capture_time) / 1.0);
    end
    driving = 1'b0;
  endtask

  initial begin
    lock_run("10.3125 Gb/s 0 ppm",    20'hA5000,    0.0, 3, 8);
    lock_run("10.3125 Gb/s +300 ppm", 20'hA5000,  300.0, 3, 8);
    lock_run("10.3125 Gb/s -300 ppm", 20'hA5000, -300.0, 3, 8);
    lock_run("8 GT/s +300 ppm",       20'h80000,  300.0, 3, 8);
    lock_run("8 GT/s -300 ppm",       20'h80000, -300.0, 3, 8);
    lock_run("8 GT/s -300 ppm kp 2",  20'h80000, -300.0, 2, 6);
    lock_run("10.3125 Gb/s +300 ppm kp 4", 20'hA5000, 300.0, 4, 10);
    lock_run("10.3125 Gb/s +300 ppm kp 5", 20'hA5000, 300.0, 5, 11);
    loop_run();

    $display("strg_cdr_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
