// ============================================================================
// strg_lane_tb.sv  Self-checking testbench of the lane partition
// ============================================================================

`timescale 1ns/1ps

module strg_lane_tb;

  import lane_bench_pkg::*;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int  EB_DEPTH            = strg_pkg::EB_DEPTH;

  // A header on the pins this many lane cycles before cfg_load toggles can
  // still reach block lock after the lane has seen the load, and count in
  // the new mode's hunt
  localparam int  LOAD_HEADER_LEAD    = 6;

  // Minimum reset lengths
  localparam int  LANE_RESET_CYCLES   = 24;
  localparam int  CORE_RESET_CYCLES   = 24;

  // The HCLK side returns cfg_load to 0 this long after a lane reset starts
  localparam real TOGGLE_CLEAR_NS     = 17.0;

  // eb_time against the model: 1/8 UI plus 2 units of 2^-10 ns
  int             time_tolerance      = 14;

  // A presented block is found in the model's list within one sample, and
  // its eb_time is then held to the tolerance above
  localparam int  FIND_TOLERANCE      = 64;

  // The lane takes the start of an ordered set found off the boundary back
  // from its last bit at the 8 GT/s bit period. At another rate in mode 3
  // the lock block is found within this many units instead, and its eb_time
  // is not compared. A SKP of 194 bits at 12 bits a lane cycle is 8,277
  // units off.
  localparam int  OFF_RATE_TOLERANCE  = 8448;

  localparam int  LOCK_HEADERS        = 64;
  localparam int  LOSS_HEADERS        = 16;
  localparam int  PCIE_LOSS_HEADERS   = 8;
  localparam int  LOSS_WINDOW         = 64;

  // Crossing latencies in edges of the receiving clock
  localparam int  RELEASE_EDGES_MIN   = 2;
  localparam int  RELEASE_EDGES_MAX   = 4;
  localparam int  ACK_EDGES_MAX       = 8;
  localparam int  STATUS_EDGES_MAX    = 5;

  // Time from block lock until both lock flags must be 1
  localparam real STATUS_SETTLE_NS    = 2000.0;

  // eb_lane_cycle lags the count by two to four core cycles, and one more
  // either way for the phase of the core edge
  localparam int  LAG_MIN             = 1;
  localparam int  LAG_MAX             = 5;

  // Pins to buffer write is 12.55 lane cycles for a line at the pins 450 ps
  // after its edge (Arenite-STRG Specification, section 4.1), and the write
  // is presented within six core cycles. Two cycles are added because the
  // model's decision instant and the recovered one differ.
  localparam real PRESENT_LIMIT       = 12.55 + 6.0 + 2.0;

  // The model's write cycle is nominal, so write-time comparisons allow this
  localparam int  WRITE_TOLERANCE     = 3;
  localparam int  MODEL_WRITE_LATENCY = 13;

  // After a core reset, blocks written this many cycles after its release
  // must reach the read side, the end of the clear handshake
  localparam int  CORE_RESUME_CYCLES  = 16;

  // Lane cycle 0 against the edge at which lane_in_reset is first seen low
  localparam int  ORIGIN_MIN          = -2;
  localparam int  ORIGIN_MAX          = 3;

  localparam int  MASKED_PAYLOAD_BITS = 58;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         lane_clk;
  logic         lane_rst_n;
  logic [127:0] lane_sample;
  logic         core_clk;
  logic         core_rst_n;
  logic [1:0]   cfg_mode;
  logic [7:0]   cfg_threshold;
  logic [3:0]   cfg_hysteresis;
  logic [19:0]  cfg_rate;
  logic [3:0]   cfg_kp;
  logic [3:0]   cfg_ki;
  logic [22:0]  cfg_seed;
  logic [23:0]  cfg_marker;
  logic         cfg_load;
  logic         cfg_load_ack;
  logic         lane_in_reset;
  logic         eb_valid;
  logic         eb_pop;
  logic [129:0] eb_block;
  logic [2:0]   eb_type;
  logic         eb_marker;
  logic         eb_gap;
  logic [25:0]  eb_time;
  logic [15:0]  eb_lane_cycle;
  logic         st_block_lock;
  logic         st_cdr_lock;
  logic         st_lane_reset;
  logic [7:0]   st_overflow_count;
  logic         test_mode;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  strg_lane dut (
    .lane_clk          (lane_clk),
    .lane_rst_n        (lane_rst_n),
    .lane_sample       (lane_sample),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .cfg_mode          (cfg_mode),
    .cfg_threshold     (cfg_threshold),
    .cfg_hysteresis    (cfg_hysteresis),
    .cfg_rate          (cfg_rate),
    .cfg_kp            (cfg_kp),
    .cfg_ki            (cfg_ki),
    .cfg_seed          (cfg_seed),
    .cfg_marker        (cfg_marker),
    .cfg_load          (cfg_load),
    .cfg_load_ack      (cfg_load_ack),
    .lane_in_reset     (lane_in_reset),
    .eb_valid          (eb_valid),
    .eb_pop            (eb_pop),
    .eb_block          (eb_block),
    .eb_type           (eb_type),
    .eb_marker         (eb_marker),
    .eb_gap            (eb_gap),
    .eb_time           (eb_time),
    .eb_lane_cycle     (eb_lane_cycle),
    .st_block_lock     (st_block_lock),
    .st_cdr_lock       (st_cdr_lock),
    .st_lane_reset     (st_lane_reset),
    .st_overflow_count (st_overflow_count),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       test_name;
  int          seed;
  real         period;
  real         core_period;
  real         core_phase;
  real         core_ppm;
  lane_case    vectors;
  bench_random random;
  int          coding;
  real         bits_per_cycle;
  real         block_cycles;
  real         block_ns;
  int          block_count;

  int          errors = 0;

  int failures = 0;

  function automatic void fail(string message);
    errors++;
    failures++;
    if (failures <= 30) begin
      $display("BENCH FAIL %0.3f ns %s", $realtime, message);
    end
  endfunction

  // Blocks whose eb_time is off are counted, and only the first are listed
  int time_failures = 0;

  function automatic void time_fail(int index, int error);
    time_failures++;
    errors++;
    if (time_failures <= 5) begin
      $display("BENCH FAIL %0.3f ns block %0d eb_time off by %0d units", $realtime, index, error);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Clocks and samples
  // ==========================================================================

  longint lane_edges = 0;
  real    core_edge_time = 0.0;

  // ==========================================================================
  // Crossing sweep pattern
  // ==========================================================================

  // At 10 bits a lane cycle the pattern is 10 ones and 10 zeros, so every
  // word holds one edge, and both edges lie in the same interval of their
  // words. Levels 7Fh and 82h lie evenly about the decision level of
  // threshold 80h, so each edge is timed at the middle of its interval and
  // sits exactly on the bit grid.
  localparam logic [7:0]  SWEEP_LOW        = 8'h7F;
  localparam logic [7:0]  SWEEP_HIGH       = 8'h82;
  localparam logic [7:0]  SWEEP_THRESHOLD  = 8'h80;
  localparam logic [3:0]  SWEEP_HYSTERESIS = 4'd2;
  localparam logic [19:0] SWEEP_RATE       = 20'hA0000;

  // Lines from sweep_start to sweep_stop carry the pattern, and every line
  // from sweep_start on is otherwise a steady low line
  bit     sweep_on    = 0;
  longint sweep_start = 0;
  longint sweep_stop  = 0;
  int     sweep_interval;

  function automatic logic [127:0] sweep_word(longint line);
    logic [127:0] word;
    bit           rising_word;
    word        = {16{SWEEP_LOW}};
    rising_word = ((line - sweep_start) % 2) == 0;
    if (line < sweep_stop) begin
      for (int k = 0; k < 16; k++) begin
        if ((k >= sweep_interval) == rising_word) begin
          word[8*k +: 8] = SWEEP_HIGH;
        end
      end
    end
    return word;
  endfunction

  // ==========================================================================
  // Near-miss ordered sets
  // ==========================================================================

  // The bit stream of tests/cases/lane_near_miss_bits.hex is sent as NRZ at
  // 10 bits a lane cycle, with 30 ps edges and no noise
  localparam real MISS_BIT_SAMPLES  = 1.6;
  localparam real MISS_DELAY        = 0.8;
  localparam real MISS_RAMP_BITS    = 0.375;
  localparam real MISS_LOW          = 48.0;
  localparam real MISS_HIGH         = 208.0;

  bit     miss_on    = 0;
  bit     miss_done  = 0;
  longint miss_start = 0;
  bit     miss_bits[$];

  function automatic bit load_near_misses(string path);
    int           handle;
    string        line;
    logic [127:0] word;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h", word) == 1) begin
        for (int b = 0; b < 128; b++) begin
          miss_bits.push_back(word[b]);
        end
      end
    end
    $fclose(handle);
    return miss_bits.size() > 0;
  endfunction

  function automatic real miss_level(longint index);
    if (index < 0 || index >= longint'(miss_bits.size())) begin
      return MISS_LOW;
    end
    return miss_bits[index] ? MISS_HIGH : MISS_LOW;
  endfunction

  function automatic logic [127:0] miss_word(longint line);
    logic [127:0] word;
    real          position;
    real          fraction;
    real          value;
    longint       index;
    for (int k = 0; k < 16; k++) begin
      position = (real'(16 * (line - miss_start) + k) - MISS_DELAY) / MISS_BIT_SAMPLES;
      index    = longint'($floor(position));
      fraction = position - real'(index);
      value    = miss_level(index);
      if (fraction < MISS_RAMP_BITS / 2.0) begin
        value += (0.5 - fraction / MISS_RAMP_BITS) * (miss_level(index - 1) - value);
      end else if (1.0 - fraction < MISS_RAMP_BITS / 2.0) begin
        value += (0.5 - (1.0 - fraction) / MISS_RAMP_BITS) * (miss_level(index + 1) - value);
      end
      word[8*k +: 8] = 8'($rtoi(value + 0.5));
    end
    return word;
  endfunction

  // Line n of the sample file is launched by lane edge n
  function automatic real lane_edge_time(longint number);
    return period * real'(number + 1);
  endfunction

  function automatic logic [127:0] sample_word(longint line);
    if (sweep_on && line >= sweep_start) begin
      return sweep_word(line);
    end
    if (miss_on && line >= miss_start) begin
      return miss_word(line);
    end
    line -= vectors.first_line;
    if (line >= 0 && line < longint'(vectors.words.size())) begin
      return vectors.words[line];
    end
    return {16{IDLE_CODE}};
  endfunction

  // Samples change 450 ps after the rising edge, inside the window that the
  // falling-edge capture register expects
  task automatic run_lane_clock();
    longint number;
    number   = 0;
    lane_clk = 0;
    forever begin
      #(lane_edge_time(number) - $realtime);
      lane_edges = number;
      lane_clk   = 1;
      #(0.45 * period);
      lane_sample = sample_word(number);
      #(0.05 * period);
      lane_clk = 0;
      number++;
    end
  endtask

  task automatic run_core_clock();
    longint number;
    real    when;
    number   = 0;
    core_clk = 0;
    forever begin
      when = core_phase + core_period * real'(number);
      #(when - $realtime);
      core_edge_time = when;
      core_clk       = 1;
      #(0.5 * core_period);
      core_clk = 0;
      number++;
    end
  endtask

  task automatic lane_cycles(int count);
    repeat (count) @(posedge lane_clk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  typedef struct {
    logic [1:0]  mode;
    logic [7:0]  threshold;
    logic [3:0]  hysteresis;
    logic [19:0] rate;
    logic [3:0]  kp;
    logic [3:0]  ki;
    logic [22:0] seed;
    logic [23:0] marker;
  } lane_config;

  lane_config settings;
  logic [23:0] loaded_marker;
  int         loaded_mode;
  longint     toggle_line = 0;
  longint     mode_off_line = 0;
  bit         scramble_static = 0;

  function automatic lane_config case_config();
    lane_config value;
    value.mode       = 2'(vectors.mode);
    value.threshold  = vectors.threshold;
    value.hysteresis = vectors.hysteresis;
    value.rate       = vectors.rate;
    value.kp         = 4'd4;
    value.ki         = 4'd8;
    value.seed       = vectors.seed;
    value.marker     = vectors.marker;
    return value;
  endfunction

  task automatic drive_static(lane_config value);
    cfg_mode       = value.mode;
    cfg_threshold  = value.threshold;
    cfg_hysteresis = value.hysteresis;
    cfg_rate       = value.rate;
    cfg_kp         = value.kp;
    cfg_ki         = value.ki;
    cfg_seed       = value.seed;
    cfg_marker     = value.marker;
  endtask

  // After a load the static inputs are scrambled, which the interface
  // allows while cfg_load equals cfg_load_ack, to show that the lane keeps
  // its own copy
  task automatic drive_garbage();
    lane_config value;
    value.mode       = 2'(random.next());
    value.threshold  = 8'(random.next());
    value.hysteresis = 4'(random.next());
    value.rate       = 20'(random.next());
    value.kp         = 4'(random.next());
    value.ki         = 4'(random.next());
    value.seed       = 23'(random.next());
    value.marker     = 24'(random.next());
    drive_static(value);
  endtask

  task automatic toggle_load(lane_config value);
    if (cfg_load != cfg_load_ack) begin
      fail("configuration load requested while the previous one is pending");
    end
    drive_static(value);
    settings    = value;
    toggle_line = lane_edges;
    cfg_load    = ~cfg_load;
  endtask

  task automatic wait_ack();
    int waited;
    waited = 0;
    while (cfg_load_ack !== cfg_load && waited < ACK_EDGES_MAX + 2) begin
      @(posedge lane_clk);
      waited++;
    end
    #(0.1 * period);
    if (cfg_load_ack !== cfg_load) begin
      fail($sformatf("cfg_load_ack did not follow cfg_load within %0d lane cycles", ACK_EDGES_MAX));
      return;
    end
    loaded_mode   = settings.mode;
    loaded_marker = settings.marker;
    if (settings.mode == MODE_OFF) begin
      mode_off_line = lane_edges;
    end
    if (scramble_static) begin
      #(random.uniform() * 2.0 * period);
      drive_garbage();
    end
  endtask

  task automatic load_config(lane_config value);
    drive_static(value);
    #(random.uniform() * period);
    toggle_load(value);
    wait_ack();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  int     lane_resets = 0;
  int     core_resets = 0;
  longint lane_release_line = 0;
  longint core_assert_line = 0;
  longint core_release_line = 0;
  int     lane_falls = 0;
  int     falls_at_release = 0;
  longint lane_fall_edge = 0;
  bit     ever_lane_reset = 0;

  // A reset edge in the same time step as a clock edge races with the
  // bench's own counters in a zero-delay simulation, so it is moved off it
  function automatic bit near_edge();
    real lane_offset;
    real core_offset;
    lane_offset = $realtime / period;
    lane_offset = lane_offset - $floor(lane_offset + 0.5);
    core_offset = ($realtime - core_phase) / core_period;
    core_offset = core_offset - $floor(core_offset + 0.5);
    return (lane_offset < 0.03 && lane_offset > -0.03) || (core_offset < 0.03 && core_offset > -0.03);
  endfunction

  task automatic avoid_edges();
    while (near_edge()) begin
      #(0.05 * period);
    end
  endtask

  // Blocks popped before the read side learns of the reset are still
  // checked in order, so the search for the next lock starts at the release
  task automatic assert_lane_reset();
    avoid_edges();
    lane_rst_n = 0;
    lane_resets++;
    ever_lane_reset = 1;
  endtask

  task automatic release_lane_reset();
    avoid_edges();
    falls_at_release  = lane_falls;
    lane_reset_seen();
    lane_rst_n        = 1;
    lane_release_line = lane_edges;
  endtask

  task automatic assert_core_reset();
    avoid_edges();
    core_rst_n       = 0;
    core_assert_line = lane_edges;
    core_resets++;
    core_reset_seen();
  endtask

  task automatic release_core_reset();
    avoid_edges();
    core_rst_n        = 1;
    core_release_line = lane_edges;
  endtask

  // The load is made in the first lane cycle after lane_in_reset falls
  task automatic reload_after_lane_reset();
    wait (lane_falls > falls_at_release);
    #(0.1 * period);
    toggle_load(settings);
    wait_ack();
  endtask

  // The lane restarts with its acknowledge at 0, so the toggle is returned
  // to 0 while the lane is still in reset
  task automatic clear_toggle();
    #(TOGGLE_CLEAR_NS);
    cfg_load = 0;
  endtask

  task automatic lane_reset_pulse();
    assert_lane_reset();
    clear_toggle();
    #(real'(LANE_RESET_CYCLES) * period - TOGGLE_CLEAR_NS);
    release_lane_reset();
    reload_after_lane_reset();
  endtask

  task automatic core_reset_pulse();
    assert_core_reset();
    #(real'(CORE_RESET_CYCLES) * core_period);
    release_core_reset();
  endtask

  // ==========================================================================
  // Read-side checker
  // ==========================================================================

  typedef enum int {POP_RANDOM, POP_ALWAYS, POP_NEVER} pop_policy;
  typedef enum int {SYNC_NONE, SYNC_LOCK, SYNC_CORE, SYNC_AGAIN} sync_kind;

  pop_policy   policy;
  int          pop_percent;
  int          stall_cycles = 0;

  sync_kind    need_sync;
  int          last_index;
  bit          origin_known = 0;
  longint      origin = 0;
  bit          shift_known = 0;
  int          shift;
  longint      visible_line = 0;
  bit          check_lock_delay = 0;
  bit          off_rate_lock = 0;
  bit          mode_switch = 0;
  int          switch_old_blocks = 0;
  lane_case    switch_vectors;
  bit          overflow_allowed = 0;
  bit          lock_low_seen = 0;
  int          extra_invalid = 0;
  int          relocks = 0;
  int          realigns = 0;
  real         lock_time = 0.0;
  int          unmatched = 0;
  int          dropped_blocks = 0;
  longint      popped = 0;
  longint      delivered = 0;
  real         first_pop_time = 0.0;
  real         last_pop_time = 0.0;
  real         latency_max = 0.0;
  real         time_error_max = 0.0;
  int          markers_seen = 0;
  int          markers_renamed = 0;
  int          eieos_data_seen = 0;
  bit          after_eieos = 0;
  bit          skp_seen[int];
  logic [2:0]  lock_kind;
  int          lock_index = 0;

  // Previous sample of the read interface
  bit           previous_valid = 0;
  bit           previous_accept = 0;
  logic [129:0] previous_block;
  logic [2:0]   previous_type;
  bit           previous_marker = 0;
  bit           previous_gap = 0;
  logic [25:0]  previous_time;
  bit           previous_lane_reset_status = 0;
  real          present_time = 0.0;
  bit           present_from_empty = 0;
  real          previous_core_edge_time = 0.0;

  function automatic void lane_reset_seen();
    need_sync    = SYNC_LOCK;
    origin_known = 0;
  endfunction

  function automatic void core_reset_seen();
    if (need_sync != SYNC_LOCK) begin
      need_sync = SYNC_CORE;
    end
  endfunction

  function automatic int signed_units(logic [25:0] value);
    return int'(signed'(value));
  endfunction

  function automatic longint start_line(int index);
    return longint'(vectors.blocks[index].time_units) / 1024;
  endfunction

  // Bits, type and marker flag. The first block after lock in mode 1 has
  // its first 58 payload bits undefined, because the descrambler restarts.
  function automatic bit content_matches(int index, bit after_lock, output string reason);
    logic [129:0] mask;
    logic [129:0] want;
    logic [2:0]   kind;
    bit           marker;
    want = vectors.blocks[index].bits;
    mask = {130{1'b1}};
    if (after_lock && coding == MODE_10GBASE) begin
      mask[2 +: MASKED_PAYLOAD_BITS] = '0;
    end
    kind   = vectors.blocks[index].kind;
    marker = vectors.blocks[index].marker;

    // An alignment marker of another cfg_marker is a control block
    if (coding == MODE_40GBASE && kind == KIND_MARKER && loaded_marker != vectors.marker) begin
      kind   = KIND_CONTROL;
      marker = 0;
    end

    reason = "";
    if (((eb_block ^ want) & mask) != '0) begin
      reason = $sformatf("eb_block %h, expected %h", eb_block, want);
      return 0;
    end
    if (eb_type != kind || eb_marker != marker) begin
      reason = $sformatf("type %0d marker %0d, expected type %0d marker %0d", eb_type, eb_marker, kind, marker);
      return 0;
    end
    return 1;
  endfunction

  // eb_time error in units for a given origin line
  function automatic int time_error(int index, longint origin_line);
    logic [25:0] want;
    want = 26'(longint'(vectors.blocks[index].time_units) - origin_line * 1024);
    return signed_units(eb_time - want);
  endfunction

  // The expected block that the presented one is, searching forward. With
  // the origin unknown, its line is solved from eb_time and has to lie near
  // the edge at which lane_in_reset fell.
  function automatic int identify(int first_index, bit after_lock, output longint found_origin);
    int     error;
    longint difference;
    longint candidate;
    string  reason;
    found_origin = origin;
    for (int index = first_index; index < block_count; index++) begin
      if (vectors.blocks[index].write_cycle > lane_edges + 2 * WRITE_TOLERANCE) begin
        break;
      end
      if (origin_known) begin
        candidate = origin;
      end else begin
        difference = longint'(vectors.blocks[index].time_units) - longint'(eb_time);
        candidate  = (difference + 512) >>> 10;
        if (shift_known) begin
          if (candidate != lane_fall_edge + shift) begin
            continue;
          end
        end else if (candidate < lane_fall_edge + ORIGIN_MIN || candidate > lane_fall_edge + ORIGIN_MAX) begin
          continue;
        end
      end
      error = time_error(index, candidate);
      if (off_rate_lock && need_sync == SYNC_LOCK) begin
        error = (error > OFF_RATE_TOLERANCE || error < -OFF_RATE_TOLERANCE) ? error : 0;
      end
      if (error > FIND_TOLERANCE || error < -FIND_TOLERANCE) begin
        continue;
      end
      if (!content_matches(index, after_lock, reason)) begin
        continue;
      end
      found_origin = candidate;
      return index;
    end
    return -1;
  endfunction

  function automatic void describe_block(string prefix);
    $display("  %s eb_block %h type %0d marker %0d gap %0d time %0d:%0d:%0d", prefix, eb_block, eb_type,
             eb_marker, eb_gap, eb_time[25:10], eb_time[9:6], eb_time[5:0]);
  endfunction

  function automatic void describe_expected(int index);
    if (index >= 0 && index < block_count) begin
      $display("  expected block %0d %h type %0d marker %0d time %0d:%0d:%0d", index,
               vectors.blocks[index].bits, vectors.blocks[index].kind, vectors.blocks[index].marker,
               int'(vectors.blocks[index].time_units >> 10) - int'(origin),
               vectors.blocks[index].time_units[9:6], vectors.blocks[index].time_units[5:0]);
    end
  endfunction

  // For a block that was not found, the block with the same contents
  function automatic void describe_nearest(int first_index);
    string reason;
    for (int index = first_index; index < block_count; index++) begin
      if (vectors.blocks[index].write_cycle > lane_edges + 2 * WRITE_TOLERANCE) begin
        break;
      end
      if (content_matches(index, 1, reason)) begin
        $display("  contents match block %0d, with eb_time off by %0d units", index,
                 time_error(index, origin));
        return;
      end
    end
  endfunction

  // First block after a lock, a lane reset or a mode change
  function automatic int check_lock_block();
    int     index;
    longint found;
    longint earliest;
    index = identify(last_index + 1, 1, found);
    if (index < 0) begin
      fail("first block after lock matches no later expected block in bits and time");
      describe_block("popped");
      describe_nearest(last_index + 1);
      return -1;
    end
    if (!eb_gap) begin
      fail($sformatf("first block after lock (block %0d) has eb_gap = 0", index));
    end
    if (start_line(index) < lane_release_line - 1) begin
      fail($sformatf("block %0d was received before the lane reset ended", index));
    end
    if (!origin_known) begin
      origin       = found;
      origin_known = 1;
      if (!shift_known) begin
        shift       = int'(found - lane_fall_edge);
        shift_known = 1;
        note($sformatf("lane cycle 0 is %0d lane cycles after lane_in_reset is first seen low", shift));
      end
    end

    // Lock after 64 valid headers, or at an ordered set in mode 3
    if (check_lock_delay && coding != MODE_PCIE) begin
      earliest = visible_line + longint'(real'(LOCK_HEADERS - 1) * block_cycles) - 2;
      if (start_line(index) < earliest) begin
        fail($sformatf("lock gained at block %0d, fewer than %0d headers after the stream became visible",
                       index, LOCK_HEADERS));
      end
    end
    if (coding == MODE_PCIE && eb_type != KIND_EIEOS && eb_type != KIND_SKP) begin
      fail($sformatf("lock gained at a block of type %0d", eb_type));
    end
    lock_kind        = eb_type;
    lock_index       = index;
    lock_time        = $realtime;
    check_lock_delay = 0;
    return index;
  endfunction

  // First block after a core reset alone
  function automatic int check_core_block();
    int     index;
    int     latest;
    longint found;
    index = identify(last_index + 1, 0, found);
    if (index < 0) begin
      fail("first block after a core reset matches no later expected block in bits and time");
      describe_block("popped");
      describe_expected(last_index + 1);
      return -1;
    end
    if (vectors.blocks[index].write_cycle < core_assert_line - WRITE_TOLERANCE) begin
      fail($sformatf("block %0d, written before the core reset, was presented after it", index));
    end
    latest = index;
    for (int later = last_index + 1; later < index; later++) begin
      if (vectors.blocks[later].write_cycle >= core_release_line + CORE_RESUME_CYCLES + WRITE_TOLERANCE) begin
        latest = later;
        break;
      end
    end
    if (latest < index) begin
      fail($sformatf("block %0d, written after the core reset ended, was lost", latest));
    end
    if (!eb_gap) begin
      fail($sformatf("first block after a core reset (block %0d) has eb_gap = 0", index));
    end
    note($sformatf("core reset removed %0d blocks", index - last_index - 1));
    return index;
  endfunction

  // A block with eb_gap after an overflow, a lost lock or a re-alignment
  function automatic int check_gap_block();
    int     index;
    longint found;
    index = identify(last_index + 1, lock_low_seen, found);
    if (index < 0) begin
      fail("block with eb_gap = 1 matches no later expected block");
      describe_block("popped");
      describe_expected(last_index + 1);
      return -1;
    end
    if (!overflow_allowed && !lock_low_seen && !vectors.blocks[index].gap) begin
      fail($sformatf("block %0d has eb_gap = 1 with no overflow, lost lock, re-alignment or reset", index));
    end
    if (vectors.blocks[index].gap && !lock_low_seen && !overflow_allowed) begin
      realigns++;
    end else if (lock_low_seen) begin
      relocks++;
      lock_time = $realtime;
      if (!vectors.blocks[index].gap) begin
        fail($sformatf("lock regained at block %0d, where the model has no lock", index));
      end
    end else begin
      if (index == last_index + 1) begin
        fail($sformatf("block %0d carries eb_gap, but no block was dropped", index));
      end
      dropped_blocks += index - last_index - 1;
    end
    overflow_allowed = 0;
    return index;
  endfunction

  // One block removed by a pop
  function automatic void check_pop();
    int    index;
    int    error;
    real   latency;
    real   pins;
    string reason;
    longint found;

    if (slip_on) begin
      check_slip_block();
      return;
    end

    delivered++;
    if (delivered == 1) begin
      first_pop_time = $realtime;
    end
    last_pop_time = $realtime;

    // After a load that changes cfg_mode, the block with eb_gap is the
    // lock block of the new mode, and the model list of that mode applies
    if (mode_switch && eb_gap) begin
      mode_switch = 0;
      vectors     = switch_vectors;
      block_count = vectors.blocks.size();
      coding      = vectors.mode;
      last_index  = -1;
      need_sync   = SYNC_LOCK;
    end

    if (need_sync == SYNC_LOCK) begin
      index = check_lock_block();
    end else if (need_sync == SYNC_CORE) begin
      index = check_core_block();
    end else if (need_sync == SYNC_AGAIN) begin
      index = identify(last_index + 1, 0, found);
    end else if (eb_gap) begin
      index = check_gap_block();
    end else begin
      index = last_index + 1;
      if (index >= block_count) begin
        fail("more blocks presented than the model wrote");
        return;
      end
      if (!content_matches(index, 0, reason)) begin
        if (vectors.blocks[last_index].kind == KIND_INVALID && eb_type == KIND_INVALID &&
            extra_invalid < LOSS_HEADERS - 1) begin
          // Invalid headers up to the loss count, past the model's own loss point
          extra_invalid++;
          return;
        end
        fail($sformatf("block %0d differs: %s", index, reason));
        describe_block("popped");
        index = identify(last_index + 1, 0, found);
      end else if (vectors.blocks[index].gap) begin
        fail($sformatf("block %0d has eb_gap = 0, where the model re-aligns or locks", index));
      end
      switch_old_blocks += int'(mode_switch);
      if (mode_switch && vectors.blocks[index].write_cycle > toggle_line + ACK_EDGES_MAX + WRITE_TOLERANCE) begin
        fail($sformatf("block %0d of the old mode was written after the load that changed cfg_mode", index));
      end
    end

    // Keep searching until the presented blocks are found again
    if (index < 0) begin
      unmatched++;
      if (need_sync == SYNC_NONE) begin
        need_sync = SYNC_AGAIN;
      end
      return;
    end
    error = time_error(index, origin);
    if (off_rate_lock && need_sync == SYNC_LOCK) begin
      error = 0;
    end
    need_sync     = SYNC_NONE;
    lock_low_seen = 0;

    if (error > time_tolerance || error < -time_tolerance) begin
      time_fail(index, error);
    end
    error = (error < 0) ? -error : error;
    if (real'(error) > time_error_max) begin
      time_error_max = real'(error);
    end

    // Latency from the last sample of the block at the pins
    if (present_from_empty) begin
      pins    = lane_edge_time(longint'(vectors.blocks[index].write_cycle - MODEL_WRITE_LATENCY)) + 0.45 * period;
      latency = (present_time - pins) / period;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency > PRESENT_LIMIT) begin
        fail($sformatf("block %0d presented %0.2f lane cycles after its last sample", index, latency));
      end
    end

    // Blocks written while the lane is off
    if (loaded_mode == MODE_OFF && vectors.blocks[index].write_cycle > mode_off_line + MODEL_WRITE_LATENCY + WRITE_TOLERANCE) begin
      fail($sformatf("block %0d written while cfg_mode is 0", index));
    end

    // Subjects of the runs
    if (eb_type == KIND_MARKER && eb_marker) begin
      markers_seen++;
    end
    if (vectors.blocks[index].kind == KIND_MARKER && eb_type == KIND_CONTROL) begin
      markers_renamed++;
    end
    if (eb_type == KIND_SKP) begin
      skp_seen[vectors.length_bits(index, bits_per_cycle)] = 1;
    end
    if (eb_type == KIND_DATA && after_eieos) begin
      eieos_data_seen++;
    end
    if (eb_type == KIND_EIEOS) begin
      after_eieos = 1;
    end else if (eb_type != KIND_DATA) begin
      after_eieos = 0;
    end

    last_index    = index;
    extra_invalid = 0;
    popped++;
  endfunction

  // ==========================================================================
  // Core clock checks
  // ==========================================================================

  int  core_low_edges = 0;
  int  lane_low_core_edges = 0;
  int  core_high_edges = 0;
  int  lane_quiet_edges = 0;
  bit  overflow_rebase = 0;
  int  overflow_base = 0;
  int  previous_overflow = 0;
  int  lag_min;
  int  lag_max;
  bit  previous_cycle_valid = 0;
  logic [15:0] previous_cycle;

  always @(posedge core_clk) begin
    bit accept;
    bit in_reset;
    int lag;
    int step;
    core_low_edges      = core_rst_n ? 0 : core_low_edges + 1;
    lane_low_core_edges = lane_rst_n ? 0 : lane_low_core_edges + 1;
    core_high_edges     = core_rst_n ? core_high_edges + 1 : 0;
    lane_quiet_edges    = lane_rst_n ? lane_quiet_edges + 1 : 0;
    in_reset            = (core_low_edges > 0) || (lane_low_core_edges > 0);

    // No block is presented in a reset
    if (core_low_edges > 1 && eb_valid) begin
      fail("eb_valid is 1 during a core reset");
    end
    if (lane_low_core_edges > STATUS_EDGES_MAX && eb_valid) begin
      fail("eb_valid is 1 during a lane reset");
    end
    if (st_lane_reset && previous_lane_reset_status && eb_valid) begin
      fail("eb_valid is 1 while st_lane_reset is 1");
    end

    // A presented block stays until it is removed
    if (previous_valid && !previous_accept && !in_reset && core_high_edges > 1 &&
        lane_quiet_edges > 2 * STATUS_EDGES_MAX + RELEASE_EDGES_MAX) begin
      if (!eb_valid) begin
        fail("eb_valid fell without a pop");
      end else if (eb_block != previous_block || eb_type != previous_type || eb_marker != previous_marker ||
                   eb_gap != previous_gap || eb_time != previous_time) begin
        fail("presented block changed without a pop");
      end
    end
    if (eb_valid && (!previous_valid || previous_accept)) begin
      present_time       = previous_core_edge_time;
      present_from_empty = !previous_valid && policy != POP_NEVER;
    end

    // Removal
    accept = eb_valid && eb_pop && core_rst_n;
    if (accept) begin
      check_pop();
    end
    previous_valid             = eb_valid;
    previous_accept            = accept;
    previous_block             = eb_block;
    previous_type              = eb_type;
    previous_marker            = eb_marker;
    previous_gap               = eb_gap;
    previous_time              = eb_time;
    previous_lane_reset_status = st_lane_reset;
    previous_core_edge_time    = core_edge_time;

    // Status of the lane reset and lock
    if (core_high_edges > STATUS_EDGES_MAX) begin
      if (lane_low_core_edges > STATUS_EDGES_MAX && !st_lane_reset) begin
        fail("st_lane_reset is 0 during a lane reset");
      end
      if (lane_quiet_edges > RELEASE_EDGES_MAX + STATUS_EDGES_MAX + 1 && st_lane_reset) begin
        fail("st_lane_reset is 1 after the lane reset has ended");
      end
      if (lane_low_core_edges > STATUS_EDGES_MAX && (st_block_lock || st_cdr_lock)) begin
        fail("st_block_lock or st_cdr_lock is 1 during a lane reset");
      end
      if (!st_block_lock && lane_rst_n) begin
        lock_low_seen = 1;
      end
    end

    // Lane cycle count crossing
    if (origin_known && lane_rst_n && lane_edges - origin > 8 && core_high_edges > CORE_RESET_CYCLES) begin
      lag = int'(16'(16'(lane_edges - origin) - eb_lane_cycle));
      if (lag > 32767) begin
        lag -= 65536;
      end
      if (lag < LAG_MIN || lag > LAG_MAX) begin
        fail($sformatf("eb_lane_cycle %0d is %0d cycles behind the lane cycle count", eb_lane_cycle, lag));
      end
      lag_min = (lag < lag_min) ? lag : lag_min;
      lag_max = (lag > lag_max) ? lag : lag_max;
      if (previous_cycle_valid) begin
        step = int'(16'(eb_lane_cycle - previous_cycle));
        if (step > 2) begin
          fail($sformatf("eb_lane_cycle stepped by %0d", step));
        end
      end
      previous_cycle       = eb_lane_cycle;
      previous_cycle_valid = 1;
    end else begin
      previous_cycle_valid = 0;
    end

    check_overflow_count();

    // Next pop
    if (stall_cycles > 0) begin
      stall_cycles--;
      eb_pop <= 0;
    end else begin
      case (policy)
        POP_ALWAYS: eb_pop <= 1;
        POP_NEVER:  eb_pop <= 0;
        default: begin
          eb_pop <= random.chance(pop_percent);
          if (random.chance(2)) begin
            stall_cycles = 1 + random.below(8);
          end
        end
      endcase
    end
  end

  // The count is taken afresh after any reset, and otherwise moves only
  // while the buffer can overflow
  function automatic void check_overflow_count();
    int step;
    if (core_high_edges < 8 || lane_quiet_edges < 2 * STATUS_EDGES_MAX + RELEASE_EDGES_MAX + 8) begin
      overflow_rebase = 1;
      return;
    end
    if (overflow_rebase) begin
      overflow_rebase   = 0;
      overflow_base     = st_overflow_count;
      previous_overflow = st_overflow_count;
      dropped_blocks    = 0;
      return;
    end
    step = int'(8'(st_overflow_count - 8'(previous_overflow)));
    if (step != 0 && !overflow_allowed) begin
      fail($sformatf("st_overflow_count moved from %0d to %0d with no overflow", previous_overflow,
                     st_overflow_count));
    end
    if (step > 1) begin
      fail($sformatf("st_overflow_count jumped by %0d", step));
    end
    previous_overflow = st_overflow_count;
  endfunction

  // ==========================================================================
  // Lane clock checks
  // ==========================================================================

  int lane_low_lane_edges = 0;
  int lane_high_lane_edges = 0;
  bit previous_in_reset = 0;
  bit previous_ack = 0;
  bit previous_load = 0;
  int load_age = 0;

  always @(posedge lane_clk) begin
    lane_low_lane_edges  = lane_rst_n ? 0 : lane_low_lane_edges + 1;
    lane_high_lane_edges = lane_rst_n ? lane_high_lane_edges + 1 : 0;

    // Reset release through the synchroniser
    if (lane_low_lane_edges > 1 && !lane_in_reset) begin
      fail("lane_in_reset is 0 during a lane reset");
    end
    if (ever_lane_reset && lane_high_lane_edges > 0 && lane_high_lane_edges < RELEASE_EDGES_MIN &&
        !lane_in_reset) begin
      fail($sformatf("lane_in_reset fell %0d edges after the release", lane_high_lane_edges));
    end
    if (lane_high_lane_edges > RELEASE_EDGES_MAX + 1 && lane_in_reset) begin
      fail("lane_in_reset is 1 after the lane reset has ended");
    end
    if (!lane_in_reset && previous_in_reset && lane_rst_n) begin
      lane_fall_edge = lane_edges;
      if (shift_known) begin
        origin       = lane_fall_edge + shift;
        origin_known = 1;
      end
      lane_falls++;
    end
    previous_in_reset = lane_in_reset;

    // Load acknowledge
    load_age = (cfg_load != previous_load) ? 0 : load_age + 1;
    if (lane_low_lane_edges > 1 && cfg_load_ack) begin
      fail("cfg_load_ack is 1 during a lane reset");
    end
    if (lane_high_lane_edges > RELEASE_EDGES_MAX + 1 && cfg_load_ack != previous_ack) begin
      if (cfg_load_ack != cfg_load) begin
        fail("cfg_load_ack changed away from cfg_load");
      end
      if (load_age < 1) begin
        fail("cfg_load_ack followed cfg_load in the same cycle");
      end
    end
    previous_ack  = cfg_load_ack;
    previous_load = cfg_load;
  end

  // ==========================================================================
  // Scenario helpers
  // ==========================================================================

  task automatic wait_pops(longint count, real limit_ns);
    longint target;
    real    deadline;
    target   = popped + count;
    deadline = $realtime + limit_ns;
    while (popped < target && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (popped < target) begin
      fail($sformatf("only %0d of %0d blocks arrived within %0.0f ns", count - (target - popped), count,
                     limit_ns));
    end
  endtask

  task automatic wait_blocks(longint count);
    wait_pops(count, real'(count) * block_ns * 2.0 + 200.0);
  endtask

  // Blocks up to an index of the model's list, before the vector file ends
  task automatic wait_index(int target);
    real deadline;
    deadline = lane_edge_time(vectors.first_line + vectors.words.size());
    while (last_index < target && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (last_index < target) begin
      fail($sformatf("the last block read was %0d, expected %0d", last_index, target));
    end
  endtask

  task automatic wait_synced(real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (need_sync != SYNC_NONE && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (need_sync != SYNC_NONE) begin
      fail($sformatf("no block within %0.0f ns of a reset or load", limit_ns));
    end
  endtask

  // Lock within 64 headers of a settled loop, or at the next ordered set
  function automatic real relock_ns();
    return real'(LOCK_HEADERS + 40) * block_ns + 2000.0;
  endfunction

  // Both resets at their minimum length from power-up, then the load in
  // the first lane cycle after the lane reset ends
  task automatic start_link();
    lane_rst_n = 0;
    core_rst_n = 0;
    lane_reset_seen();
    #(real'(LANE_RESET_CYCLES) * period + random.uniform() * period);
    falls_at_release  = lane_falls;
    lane_rst_n        = 1;
    lane_release_line = lane_edges;
    #(random.uniform() * 4.0 * period);
    release_core_reset();
    reload_after_lane_reset();
    visible_line     = toggle_line;
    check_lock_delay = 1;
  endtask

  // Figures that follow from the rate of the case
  function automatic void take_rate(logic [19:0] rate);
    bits_per_cycle = real'(rate) / 65536.0;
    time_tolerance = int'($floor(128.0 / bits_per_cycle)) + 2;
    block_cycles   = real'((coding == MODE_PCIE) ? 130 : 66) / bits_per_cycle;
    block_ns       = block_cycles * period;
  endfunction

  task automatic settle_phase();
    #(random.uniform() * period);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    longint count;
    real    rate;
    policy = POP_ALWAYS;
    start_link();
    wait_synced(relock_ns());
    count = popped;
    while (last_index < block_count - 1 && $realtime < lane_edge_time(vectors.words.size() + 40)) begin
      @(posedge core_clk);
    end
    if (last_index != block_count - 1) begin
      fail($sformatf("the last block read was %0d of %0d", last_index, block_count - 1));
    end
    if (popped - count < 500) begin
      fail($sformatf("only %0d blocks were read", popped - count));
      return;
    end
    rate = real'(delivered - 1) * 66.0 / (last_pop_time - first_pop_time);
    $display("FIGURE line_rate_gbps %0.4f", rate);
  endtask

  // The second marker is received with another lane's cfg_marker loaded
  task automatic run_am40g();
    lane_config changed;
    int         marker_index;
    int         seen_before;
    start_link();
    wait_synced(relock_ns());
    while (markers_seen < 1 && last_index < block_count - 30) begin
      @(posedge core_clk);
    end
    changed        = settings;
    changed.marker = {~vectors.marker[23:16], vectors.marker[15:0]};
    load_config(changed);
    marker_index = last_index;
    seen_before  = markers_seen;
    while (markers_renamed < 1 && markers_seen == seen_before && last_index < marker_index + 140) begin
      @(posedge core_clk);
    end
    if (markers_renamed != 1) begin
      fail("no alignment marker was presented as a control block under another cfg_marker");
    end
    changed.marker = vectors.marker;
    load_config(changed);
    wait_index(block_count - 30);
    if (markers_seen < 3) begin
      fail($sformatf("only %0d alignment markers were presented", markers_seen));
    end
  endtask

  task automatic run_pcie_skp();
    int lengths[5] = '{66, 98, 130, 162, 194};
    start_link();
    wait_synced(relock_ns());
    wait_index(block_count - 30);
    if (lock_kind != KIND_SKP) begin
      fail("lock was not gained at a SKP ordered set");
    end
    foreach (lengths[i]) begin
      if (!skp_seen.exists(lengths[i])) begin
        fail($sformatf("no SKP ordered set of %0d bits was presented", lengths[i]));
      end
    end

    run_near_misses();
    run_slipped_eieos();
    run_skp_lookalikes(lookalike, LOOKALIKES_MIN);
    run_skp_lookalikes(lookalike_fast, LOOKALIKES_MIN);
    run_skp_lookalikes(lookalike_fastest, LOOKALIKES_FASTEST_MIN);
  endtask

  // The lane is switched off to end its lock, then hunts in the stream of
  // near misses, which holds no EIEOS or SKP ordered set
  localparam logic [19:0] MISS_RATE = 20'hA0000;

  task automatic run_near_misses();
    lane_config near;
    longint     popped_before;
    longint     stop_line;
    bit         lock_seen;

    near      = settings;
    near.mode = 2'(MODE_OFF);
    load_config(near);
    lane_cycles(100);
    popped_before = popped;

    if (!load_near_misses("tests/cases/lane_near_miss_bits.hex")) begin
      fail("tests/cases/lane_near_miss_bits.hex could not be read");
      return;
    end
    miss_start = lane_edges + 4;
    miss_on    = 1;
    near.mode  = 2'(MODE_PCIE);
    near.rate  = MISS_RATE;
    load_config(near);
    stop_line = miss_start + longint'(real'(miss_bits.size()) / 10.0) + 40;
    lock_seen = 0;
    while (lane_edges < stop_line) begin
      @(posedge core_clk);
      lock_seen |= (st_block_lock === 1'b1);
    end
    note($sformatf("%0d bits of near-miss ordered sets sent", miss_bits.size()));
    if (lock_seen) begin
      fail("st_block_lock rose in a stream with no EIEOS or SKP ordered set");
    end
    if (popped != popped_before || eb_valid === 1'b1) begin
      fail("a block was presented from a stream with no EIEOS or SKP ordered set");
    end
    miss_done = 1;
  endtask

  // Groups of three EIEOS at 10 bits a lane cycle, each group 7 bits later
  // than the last. The step is prime to 10, so over 20 groups the last bit
  // of a group's first EIEOS falls twice on every bit position of the lane
  // cycle. The lane locks at the first EIEOS, re-aligns at the first of
  // every later group, and writes one block at the old boundary before it.
  // That block starts with the random bits before the group, so about half
  // of these headers are invalid, and lock is lost at the eighth invalid
  // header of a loss window. Such a block is not written, and the EIEOS
  // after it is the lock block.
  localparam int SLIP_GROUPS     = 20;
  localparam int SLIP_BITS       = 7;
  localparam int SLIP_REPEAT     = 3;
  localparam int SLIP_LEAD_BITS  = 300;

  bit slip_on        = 0;
  int slip_eieos     = 0;
  int slip_others    = 0;
  int slip_first_gap = -1;

  function automatic logic [129:0] eieos_block();
    logic [129:0] block;
    block      = '0;
    block[1:0] = 2'b01;
    for (int s = 1; s < 16; s += 2) begin
      block[2 + 8 * s +: 8] = 8'hFF;
    end
    return block;
  endfunction

  // Blocks presented in the slip stream, which the model's list does not hold
  function automatic void check_slip_block();
    bit eieos;
    eieos = (eb_block == eieos_block());
    if (slip_eieos + slip_others == 0) begin
      slip_first_gap = int'(eb_gap);
      if (!eieos) begin
        fail("lock in the slip stream was not gained at its first EIEOS");
        describe_block("popped");
      end
    end
    if (eieos && (eb_type != KIND_EIEOS || !eb_marker)) begin
      fail($sformatf("EIEOS presented as type %0d marker %0d", eb_type, eb_marker));
    end
    if (eieos) begin
      slip_eieos++;
    end else if (slip_eieos < SLIP_GROUPS * SLIP_REPEAT) begin
      slip_others++;
    end
  endfunction

  // One block of the loss window, which restarts at every 64th block after
  // the lock block. Returns 1 where lock is lost at the block.
  function automatic bit count_in_window(bit invalid, inout int blocks, inout int errors);
    if (blocks % LOSS_WINDOW == LOSS_WINDOW - 1) begin
      errors = 0;
    end
    errors += int'(invalid);
    blocks++;
    return errors == PCIE_LOSS_HEADERS;
  endfunction

  task automatic run_slipped_eieos();
    logic [129:0] eieos;
    longint       stop_line;
    bit           header [2];
    int           window_blocks;
    int           window_errors;
    int           expected_others;
    int           expected_losses;

    eieos = eieos_block();
    miss_bits.delete();
    for (int b = 0; b < SLIP_LEAD_BITS; b++) begin
      miss_bits.push_back(random.next() & 1);
    end

    // Loss window from the lock block at the first EIEOS
    window_blocks   = 0;
    window_errors   = 0;
    expected_others = 0;
    expected_losses = 0;

    for (int group = 0; group < SLIP_GROUPS; group++) begin
      if (group > 0) begin
        for (int b = 0; b < SLIP_BITS; b++) begin
          miss_bits.push_back(random.next() & 1);
          if (b < 2) begin
            header[b] = miss_bits[$];
          end
        end
        if (count_in_window(header[0] == header[1], window_blocks, window_errors)) begin
          expected_losses++;
          window_blocks = 0;
          window_errors = 0;
        end else begin
          expected_others++;
          void'(count_in_window(0, window_blocks, window_errors));
        end
      end
      for (int repeat_count = 1; repeat_count < SLIP_REPEAT; repeat_count++) begin
        void'(count_in_window(0, window_blocks, window_errors));
      end
      for (int repeat_count = 0; repeat_count < SLIP_REPEAT; repeat_count++) begin
        for (int b = 0; b < 130; b++) begin
          miss_bits.push_back(eieos[b]);
        end
      end
    end

    slip_on    = 1;
    miss_start = lane_edges + 4;
    stop_line  = miss_start + longint'(real'(miss_bits.size()) / 10.0) + 200;
    while (lane_edges < stop_line) begin
      @(posedge core_clk);
    end
    slip_on = 0;

    note($sformatf("slip stream: %0d EIEOS and %0d other blocks presented, %0d lock losses expected",
                   slip_eieos, slip_others, expected_losses));
    if (slip_first_gap != 1) begin
      fail("the first block of the slip stream has eb_gap = 0");
    end
    if (slip_eieos != SLIP_GROUPS * SLIP_REPEAT) begin
      fail($sformatf("%0d EIEOS of the slip stream were presented, expected %0d", slip_eieos,
                     SLIP_GROUPS * SLIP_REPEAT));
    end
    if (slip_others != expected_others) begin
      fail($sformatf("%0d blocks at an old boundary were presented in the slip stream, expected %0d",
                     slip_others, expected_others));
    end
  endtask

  // Blocks at the boundary that begin like a SKP, in the lines of
  // tests/cases/lane_skp_lookalike at 8 bits a lane cycle, of
  // lane_skp_lookalike_fast at 10 and of lane_skp_lookalike_fastest at 11.9,
  // are compared exactly with the model. The lane is switched off and on
  // again in mode 3 to start each line. The line at 11.9 bits is short, but
  // it is the one whose blocks end 10 and 11 bits before the newest bit of
  // a lane cycle.
  localparam int LOOKALIKES_MIN         = 50;
  localparam int LOOKALIKES_FASTEST_MIN = 16;

  lane_case lookalike;
  lane_case lookalike_fast;
  lane_case lookalike_fastest;

  function automatic bit long_head(logic [129:0] block);
    return block[1:0] == 2'b01 && block[129:2] == {16{8'hAA}};
  endfunction

  task automatic run_skp_lookalikes(lane_case line, int minimum);
    lane_config stream;
    int         heads;
    int         near_heads;
    int         short_sets;
    int         aa_symbols;

    stream      = settings;
    stream.mode = 2'(MODE_OFF);
    load_config(stream);
    miss_on = 0;
    lane_cycles(100);

    line.move(lane_edges + 40);
    vectors     = line;
    block_count = vectors.blocks.size();
    last_index  = -1;
    while (lane_edges < line.first_line - DRIFT_ENABLE_LEAD) begin
      @(posedge lane_clk);
    end
    stream = case_config();
    take_rate(stream.rate);
    off_rate_lock = (stream.rate != 20'h80000);
    need_sync     = SYNC_LOCK;
    load_config(stream);
    wait_synced(relock_ns());
    wait_index(block_count - 20);
    off_rate_lock = 0;

    // Kinds of lookalike among the blocks read
    heads      = 0;
    near_heads = 0;
    short_sets = 0;
    for (int index = lock_index + 1; index <= last_index; index++) begin
      if (vectors.blocks[index].kind != KIND_ORDERED_SET) begin
        continue;
      end
      aa_symbols = 0;
      for (int s = 0; s < 16; s++) begin
        aa_symbols += int'(vectors.blocks[index].bits[2 + 8 * s +: 8] == 8'hAA);
      end
      if (long_head(vectors.blocks[index].bits)) begin
        heads++;
      end else if (aa_symbols == 15) begin
        near_heads++;
      end else if (vectors.blocks[index].bits[34 +: 8] == 8'h1E) begin
        short_sets++;
      end
    end
    note($sformatf("%s: %0d long SKP heads, %0d heads with one other symbol, %0d of AAh x4 1Eh", line.name,
                   heads, near_heads, short_sets));
    if (heads < minimum || near_heads < minimum || short_sets < minimum) begin
      fail($sformatf("fewer than %0d lookalikes of a kind were read", minimum));
    end
  endtask

  task automatic run_pcie_eieos();
    int model_realigns;
    start_link();
    wait_synced(relock_ns());
    wait_index(block_count - 30);
    if (lock_kind != KIND_EIEOS) begin
      fail("lock was not gained at an EIEOS");
    end
    model_realigns = 0;
    for (int index = lock_index + 1; index <= last_index; index++) begin
      model_realigns += int'(vectors.blocks[index].gap);
    end
    if (realigns + relocks != model_realigns || realigns < 10) begin
      fail($sformatf("the lane re-aligned %0d times after bit slips, the model %0d times", realigns + relocks,
                     model_realigns));
    end
    if (eieos_data_seen < 100) begin
      fail($sformatf("only %0d data blocks after an EIEOS were checked", eieos_data_seen));
    end
  endtask

  task automatic run_ppm();
    start_link();
    wait_synced(relock_ns());
    wait_index(block_count - 30);

    run_drift();
  endtask

  // Slow rates at +250 and -250 ppm drift through several UI after lock.
  // Each segment of tests/cases/lane_drift is sent after the last, with the
  // lane switched off between them and on again at the segment's rate.
  localparam int  DRIFT_ENABLE_LEAD = 32;
  localparam int  DRIFT_STOP_LINES  = 200;
  localparam real DRIFT_UI_MIN      = 3.0;

  lane_case drift;

  task automatic run_drift();
    lane_config slow;
    longint     first;
    longint     stop;
    int         lock_block;
    int         last_block;
    real        drift_ui;

    // Lane off, and the old case read out
    slow      = settings;
    slow.mode = 2'(MODE_OFF);
    load_config(slow);
    lane_cycles(200);
    if (eb_valid === 1'b1) begin
      fail("a block is still presented 200 cycles after the lane was switched off");
    end

    drift.move(lane_edges + 16);
    vectors     = drift;
    block_count = vectors.blocks.size();
    last_index  = -1;
    slow        = case_config();
    slow.mode   = 2'(MODE_OFF);

    for (int segment = 0; segment < drift.segment_lines.size(); segment++) begin
      first = drift.first_line + longint'(drift.segment_lines[segment]);
      stop  = first + longint'(drift.segment_words[segment]) - DRIFT_STOP_LINES;

      // Lane off at the end of the last segment
      if (segment > 0) begin
        slow.mode = 2'(MODE_OFF);
        load_config(slow);
      end

      // On at the segment's rate, just before its first word
      while (lane_edges < first - DRIFT_ENABLE_LEAD) begin
        @(posedge lane_clk);
      end
      slow.mode = 2'(MODE_10GBASE);
      slow.rate = drift.segment_rates[segment];
      take_rate(slow.rate);
      need_sync = SYNC_LOCK;
      load_config(slow);
      visible_line     = first;
      check_lock_delay = 1;
      wait_synced(relock_ns());
      lock_block = last_index;

      // Every block written before the stop line, in order
      last_block = lock_block;
      while (last_block + 1 < block_count && vectors.blocks[last_block + 1].write_cycle < stop) begin
        last_block++;
      end
      while (last_index < last_block && $realtime < lane_edge_time(stop + 100)) begin
        @(posedge core_clk);
      end
      if (last_index < last_block) begin
        fail($sformatf("segment %0d: the last block read was %0d, expected %0d", segment, last_index, last_block));
      end
      drift_ui = real'(start_line(last_block) - start_line(lock_block)) * bits_per_cycle *
                 real'(drift.segment_ppm[segment]) * 1.0e-6;
      drift_ui = (drift_ui < 0.0) ? -drift_ui : drift_ui;
      note($sformatf("segment %0d: %0.1f bits a cycle at %0d ppm, blocks %0d to %0d, %0.2f UI of drift",
                     segment, bits_per_cycle, drift.segment_ppm[segment], lock_block, last_block, drift_ui));
      if (drift_ui < DRIFT_UI_MIN) begin
        fail($sformatf("segment %0d drifted only %0.2f UI after lock", segment, drift_ui));
      end
    end
  endtask

  // Every lock after the first that the model takes up to the last block
  // read must have been regained at exactly that block
  task automatic run_lock_loss();
    int model_relocks;
    start_link();
    wait_synced(relock_ns());
    wait_index(block_count - 30);
    model_relocks = 0;
    for (int index = lock_index + 1; index <= last_index; index++) begin
      model_relocks += int'(vectors.blocks[index].gap);
    end
    if (relocks != model_relocks || relocks < 20) begin
      fail($sformatf("lock was regained %0d times, the model %0d times", relocks, model_relocks));
    end
  endtask

  task automatic run_overflow();
    start_link();
    wait_synced(relock_ns());
    wait_blocks(100);
    for (int round = 0; round < 3; round++) begin
      longint popped_start;
      int     held;

      // Stop reading until blocks are dropped
      overflow_allowed = 1;
      policy = POP_NEVER;
      #(real'(EB_DEPTH + 8 + random.below(30)) * block_ns);

      // The full buffer drains without a gap, then the block after the drop
      popped_start = popped;
      policy = POP_ALWAYS;
      while (overflow_allowed && popped - popped_start < 2 * EB_DEPTH) begin
        @(posedge core_clk);
      end
      held = int'(popped - popped_start) - 1;
      if (held != EB_DEPTH) begin
        fail($sformatf("%0d blocks were held at overflow, expected %0d", held, EB_DEPTH));
      end
      #(20.0 * core_period);
      if (int'(8'(st_overflow_count - 8'(overflow_base))) != dropped_blocks % 256) begin
        fail($sformatf("st_overflow_count rose by %0d while %0d blocks were dropped",
                       int'(8'(st_overflow_count - 8'(overflow_base))), dropped_blocks));
      end else begin
        note($sformatf("overflow count %0d matches the dropped blocks", dropped_blocks));
      end
      policy = POP_RANDOM;
      wait_blocks(60);
    end
  endtask

  // Resets land at a different lane cycle of the block in each round
  task automatic run_lane_reset();
    start_link();
    wait_synced(relock_ns());
    wait_blocks(100);
    for (int round = 0; round < 10; round++) begin
      policy = POP_ALWAYS;
      settle_phase();
      lane_cycles(round % 7);
      if (round == 1) begin
        toggle_load(settings);
        lane_cycles(random.below(ACK_EDGES_MAX));
      end
      lane_reset_pulse();
      policy = POP_RANDOM;
      wait_synced(relock_ns());
      wait_blocks(30);
    end
  endtask

  task automatic run_core_reset();
    start_link();
    wait_synced(relock_ns());
    wait_blocks(100);
    for (int round = 0; round < 4; round++) begin
      policy = (round == 1) ? POP_RANDOM : POP_ALWAYS;
      if (round == 2) begin
        policy = POP_NEVER;
        #(real'(EB_DEPTH - 3) * block_ns);
      end
      settle_phase();
      core_reset_pulse();
      policy = POP_ALWAYS;
      wait_synced(500.0);
      policy = POP_RANDOM;
      wait_blocks(80);
    end
  endtask

  // Resets that start in every cycle of a transfer between the clocks
  task automatic run_reset_sweep();
    start_link();
    wait_synced(relock_ns());
    wait_blocks(30);

    // Lane reset over the cfg_load toggle and its acknowledge
    for (int offset = 0; offset < ACK_EDGES_MAX; offset++) begin
      @(posedge lane_clk);
      #(0.2 * period);
      toggle_load(settings);
      lane_cycles(offset);
      #(random.uniform() * period);
      lane_reset_pulse();
      wait_synced(relock_ns());
      wait_blocks(10);
    end

    // Lane reset over a pop and the read pointer crossing to the lane
    for (int offset = 0; offset < 6; offset++) begin
      policy = POP_ALWAYS;
      wait (eb_valid === 1'b1);
      @(posedge core_clk);
      lane_cycles(offset);
      #(random.uniform() * period);
      lane_reset_pulse();
      policy = POP_RANDOM;
      wait_synced(relock_ns());
      wait_blocks(10);
    end

    // Lane reset over a write and the write pointer crossing to the core
    for (int offset = 0; offset < 6; offset++) begin
      policy = POP_ALWAYS;
      wait (last_index + 1 < block_count && lane_edges >= vectors.blocks[last_index + 1].write_cycle);
      lane_cycles(offset);
      #(random.uniform() * period);
      lane_reset_pulse();
      policy = POP_RANDOM;
      wait_synced(relock_ns());
      wait_blocks(10);
    end

    // Core reset over a pop
    for (int offset = 0; offset < 6; offset++) begin
      policy = POP_ALWAYS;
      wait (eb_valid === 1'b1);
      @(posedge core_clk);
      core_cycles(offset);
      #(0.1 * core_period);
      core_reset_pulse();
      wait_synced(500.0);
      policy = POP_RANDOM;
      wait_blocks(8);
    end

    // Core reset over a write and the write pointer crossing to the core
    for (int offset = 0; offset < 6; offset++) begin
      policy = POP_ALWAYS;
      wait (last_index + 1 < block_count && lane_edges >= vectors.blocks[last_index + 1].write_cycle);
      core_cycles(offset);
      #(0.1 * core_period);
      core_reset_pulse();
      wait_synced(500.0);
      wait_blocks(8);
    end
  endtask

  // Both resets together, from acquisition, a full buffer, traffic and a
  // load in flight
  task automatic run_both_resets();
    start_link();
    for (int round = 0; round < 4; round++) begin
      case (round)
        0: #(100.0 + random.uniform() * 400.0);
        1: begin
          wait_synced(relock_ns());
          overflow_allowed = 1;
          policy = POP_NEVER;
          #(real'(EB_DEPTH + 5) * block_ns);
        end
        2: begin
          wait_synced(relock_ns());
          wait_blocks(40 + random.below(40));
        end
        default: begin
          wait_synced(relock_ns());
          wait_blocks(20);
          toggle_load(settings);
          lane_cycles(random.below(ACK_EDGES_MAX));
        end
      endcase
      settle_phase();
      assert_lane_reset();
      assert_core_reset();
      clear_toggle();
      #(real'(LANE_RESET_CYCLES) * period - TOGGLE_CLEAR_NS);
      release_core_reset();
      #(random.uniform() * 3.0 * period);
      release_lane_reset();
      reload_after_lane_reset();
      overflow_allowed = 0;
      policy = POP_RANDOM;
    end
    wait_synced(relock_ns());
    wait_blocks(100);
  endtask

  task automatic run_config_load();
    lane_config changed;
    start_link();
    wait_synced(relock_ns());
    wait_blocks(100);

    // Same values in traffic, nothing lost
    load_config(settings);
    wait_blocks(100);

    // Other loop gains
    changed    = settings;
    changed.kp = 4'd4;
    changed.ki = 4'd9;
    load_config(changed);
    wait_blocks(100);

    // Off, then on again, at several phases of the block in flight
    for (int round = 0; round < 3; round++) begin
      changed.mode = 2'(MODE_OFF);
      load_config(changed);
      #(600.0);
      changed.mode = 2'(coding);
      need_sync    = SYNC_LOCK;
      load_config(changed);
      visible_line     = toggle_line;
      check_lock_delay = 1;
      wait_synced(relock_ns());
      wait_blocks(40 + random.below(20));
    end

    // Loads between modes 1 and 2 on the same line, at several phases of
    // the block in flight. Old blocks stop at the load, and the next block
    // is the lock block of the new mode, 64 headers or more after it.
    for (int round = 0; round < 4; round++) begin
      lane_cycles(random.below(11));
      if (round % 2 == 0) begin
        changed.mode   = 2'(MODE_40GBASE);
        switch_vectors = near_40g;
      end else begin
        changed.mode   = 2'(MODE_10GBASE);
        switch_vectors = near_10g;
      end
      mode_switch       = 1;
      switch_old_blocks = 0;
      load_config(changed);
      visible_line     = toggle_line - LOAD_HEADER_LEAD;
      check_lock_delay = 1;
      while ((mode_switch || need_sync != SYNC_NONE) && $realtime < lane_edge_time(toggle_line) + relock_ns()) begin
        @(posedge core_clk);
      end
      if (mode_switch || need_sync != SYNC_NONE) begin
        fail($sformatf("no lock in mode %0d within %0.0f ns of the load", changed.mode, relock_ns()));
      end else begin
        note($sformatf("load to mode %0d: %0d old blocks after it, lock %0.1f blocks after it", changed.mode,
                       switch_old_blocks, real'(start_line(lock_index) - toggle_line) / block_cycles));
      end
      wait_blocks(20);
    end

    run_crossing_sweep();
    run_narrow_swing();
  endtask

  lane_case near_10g;
  lane_case near_40g;

  // Crossings in one interval at a time, from a steady line. The CDR
  // must declare lock 1,024 cycles after the crossings start, and lose it
  // 64 cycles after they stop. A crossing search that misses the edge of
  // one word lengthens the count beyond the window.
  localparam int SWEEP_QUIET_CYCLES = 120;
  localparam int LOCK_GOOD_CYCLES   = 1024;
  localparam int LOCK_SETTLE_CYCLES = 200;
  localparam int LOCK_QUIET_CYCLES  = 64;
  localparam int QUIET_LATE_CYCLES  = 40;

  bit sweep_done = 0;

  task automatic run_crossing_sweep();
    lane_config sweep;
    longint     rise_line;
    longint     popped_before;

    // Lane off, then a steady low line and the sweep configuration
    sweep      = settings;
    sweep.mode = 2'(MODE_OFF);
    load_config(sweep);
    sweep_start = lane_edges + 4;
    sweep_stop  = sweep_start;
    sweep_on    = 1;
    lane_cycles(SWEEP_QUIET_CYCLES);
    popped_before = popped;
    sweep.mode       = 2'(MODE_10GBASE);
    sweep.threshold  = SWEEP_THRESHOLD;
    sweep.hysteresis = SWEEP_HYSTERESIS;
    sweep.rate       = SWEEP_RATE;
    load_config(sweep);

    for (int interval = 0; interval < 16; interval++) begin
      lane_cycles(SWEEP_QUIET_CYCLES);
      if (st_cdr_lock !== 1'b0) begin
        fail($sformatf("st_cdr_lock is 1 after %0d cycles of a steady line", SWEEP_QUIET_CYCLES));
      end

      // Even number of pattern words, so the line ends low
      sweep_interval = interval;
      sweep_start    = lane_edges + 2;
      sweep_stop     = sweep_start + 2 * ((LOCK_GOOD_CYCLES + LOCK_SETTLE_CYCLES + 64) / 2);
      wait (lane_edges == sweep_start + LOCK_GOOD_CYCLES);
      if (st_cdr_lock !== 1'b0) begin
        fail($sformatf("st_cdr_lock rose within %0d cycles of crossings in interval %0d", LOCK_GOOD_CYCLES,
                       interval));
      end
      while (st_cdr_lock !== 1'b1 && lane_edges < sweep_start + LOCK_GOOD_CYCLES + LOCK_SETTLE_CYCLES) begin
        @(posedge lane_clk);
      end
      rise_line = lane_edges;
      if (st_cdr_lock !== 1'b1) begin
        fail($sformatf("st_cdr_lock did not rise within %0d cycles of crossings in interval %0d",
                       LOCK_GOOD_CYCLES + LOCK_SETTLE_CYCLES, interval));
      end else if (interval == 0 || interval == 15) begin
        note($sformatf("crossings in interval %0d: st_cdr_lock rose %0d lane cycles after they started",
                       interval, rise_line - sweep_start));
      end

      // Lock stays through 64 quiet cycles less the pipeline, and then falls
      wait (lane_edges == sweep_stop + LOCK_QUIET_CYCLES - 8);
      if (st_cdr_lock !== 1'b1) begin
        fail($sformatf("st_cdr_lock fell within %0d cycles of the last crossing", LOCK_QUIET_CYCLES));
      end
      wait (lane_edges == sweep_stop + LOCK_QUIET_CYCLES + QUIET_LATE_CYCLES);
      if (st_cdr_lock !== 1'b0) begin
        fail($sformatf("st_cdr_lock is still 1 %0d cycles after the last crossing",
                       LOCK_QUIET_CYCLES + QUIET_LATE_CYCLES));
      end
    end
    if (eb_valid === 1'b1 || popped != popped_before) begin
      fail("a block was presented from the sweep pattern, which has no valid header run");
    end
    sweep_done = 1;
  endtask

  // The line of tests/cases/lane_narrow swings from 7Dh to 83h with one edge
  // a block, and every edge falls in slot 0. Each crossing is then timed by
  // one interpolation of span 6, and an error in it moves eb_time of every
  // block by the same amount.
  lane_case narrow;

  task automatic run_narrow_swing();
    lane_config swing;
    int         last_block;
    real        earlier_max;

    swing      = settings;
    swing.mode = 2'(MODE_OFF);
    load_config(swing);
    sweep_on = 0;
    lane_cycles(100);

    earlier_max    = time_error_max;
    time_error_max = 0.0;
    narrow.move(lane_edges + 40);
    vectors     = narrow;
    block_count = vectors.blocks.size();
    last_index  = -1;
    while (lane_edges < narrow.first_line - DRIFT_ENABLE_LEAD) begin
      @(posedge lane_clk);
    end
    swing = case_config();
    take_rate(swing.rate);
    need_sync = SYNC_LOCK;
    load_config(swing);
    visible_line     = narrow.first_line;
    check_lock_delay = 1;
    wait_synced(relock_ns());

    last_block = block_count - 20;
    while (last_index < last_block && $realtime < lane_edge_time(narrow.first_line + narrow.words.size())) begin
      @(posedge core_clk);
    end
    if (last_index < last_block) begin
      fail($sformatf("narrow swing: the last block read was %0d, expected %0d", last_index, last_block));
    end
    note($sformatf("narrow swing: blocks %0d to %0d read, eb_time error at most %0.0f units", lock_index,
                   last_index, time_error_max));
    time_error_max = (earlier_max > time_error_max) ? earlier_max : time_error_max;
  endtask

  // ==========================================================================
  // Run end and watchdog
  // ==========================================================================

  bit  started  = 0;
  real limit_ns = 0.0;

  task automatic finish_run();
    if (test_name != "workload" && !sweep_done && !miss_done && $realtime - lock_time > STATUS_SETTLE_NS &&
        (!st_block_lock || !st_cdr_lock)) begin
      fail($sformatf("st_block_lock or st_cdr_lock is 0 at the end of traffic, %0.0f ns after lock",
                     $realtime - lock_time));
    end
    if (popped == 0) begin
      fail("no block was received");
    end
    if (test_name != "overflow" && test_name != "both_resets" && !overflow_rebase &&
        st_overflow_count != 8'(overflow_base)) begin
      fail($sformatf("st_overflow_count is %0d with no overflow", st_overflow_count));
    end
    $display("NOTE %0d blocks checked to block %0d of %0d, %0d unmatched, %0d lane resets, %0d core resets",
             popped, last_index, block_count, unmatched, lane_resets, core_resets);
    $display("NOTE eb_time error at most %0.0f units, latency from empty at most %0.2f lane cycles",
             time_error_max, latency_max);
    if (lag_max >= lag_min) begin
      $display("NOTE eb_lane_cycle lag %0d to %0d core cycles", lag_min, lag_max);
    end
    $display("NOTE %0d markers, %0d as control, %0d SKP lengths, %0d data blocks after an EIEOS, %0d relocks, %0d re-alignments",
             markers_seen, markers_renamed, skp_seen.num(), eieos_data_seen, relocks, realigns);
    if (time_failures > 0) begin
      $display("BENCH FAIL %0d blocks with eb_time beyond %0d units of the model", time_failures, time_tolerance);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    wait (started);
    run_lane_clock();
  end

  initial begin
    wait (started);
    run_core_clock();
  end

  initial begin
    wait (started);
    #(limit_ns);
    fail("watchdog expired at the end of the vector file");
    finish_run();
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string case_name;

    lane_rst_n  = 0;
    core_rst_n  = 0;
    lane_sample = {16{IDLE_CODE}};
    cfg_load    = 0;
    eb_pop      = 0;
    test_mode   = 0;
    scan_en     = 0;
    scan_in     = '0;
    lane_edges  = -1;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 1.0;
    end
    random = new(longint'(seed) * 7919 + longint'(test_name.len()) * 104729 + longint'(test_name[0]));

    // Vector file and clocking of each run
    core_ppm        = 0.0;
    pop_percent     = 70;
    policy          = POP_RANDOM;
    scramble_static = 1;
    case (test_name)
      "am40g":      case_name = "lane_am40g";
      "pcie_skp":   case_name = "lane_pcie_skp";
      "pcie_eieos": case_name = "lane_eieos";
      "ppm": begin
        case_name = "lane_ppm";
        core_ppm  = 300.0;
      end
      "lock_loss":   case_name = "lane_lock_loss";
      "reset_sweep": case_name = "lane_eieos";
      "config_load": case_name = "lane_near";
      "workload":    case_name = "lane_workload";
      default:       case_name = "lane_traffic";
    endcase
    vectors = new(case_name);
    if (!vectors.load("tests/cases")) begin
      fail($sformatf("vector files of %s could not be read", case_name));
      $display("BENCH FAIL");
      $finish;
    end
    block_count    = vectors.blocks.size();
    coding         = vectors.mode;
    take_rate(vectors.rate);
    core_period    = period * (1.0 + core_ppm * 1.0e-6);
    core_phase     = (0.05 + 0.9 * random.uniform()) * period;
    settings       = case_config();
    loaded_mode    = MODE_OFF;
    loaded_marker  = settings.marker;
    mode_off_line  = -1;
    drive_garbage();

    // Checker state
    need_sync      = SYNC_LOCK;
    last_index     = -1;
    latency_max    = 0.0;
    time_error_max = 0.0;
    lag_min        = 1000;
    lag_max        = -1000;
    lock_kind      = KIND_INVALID;
    overflow_rebase = 1;

    $display("NOTE test %s seed %0d vectors %s, %0d words, %0d blocks, core %0.0f ppm, phase %0.3f ns",
             test_name, seed, case_name, vectors.words.size(), block_count, core_ppm, core_phase);

    limit_ns = lane_edge_time(vectors.words.size() + 100);
    if (test_name == "ppm") begin
      drift = new("lane_drift");
      if (!drift.load("tests/cases") || drift.segment_lines.size() == 0) begin
        fail("vector files of lane_drift could not be read");
      end
      limit_ns += lane_edge_time(drift.words.size() + 400);
    end
    if (test_name == "pcie_skp") begin
      limit_ns += 120000.0 * period;
      lookalike         = new("lane_skp_lookalike");
      lookalike_fast    = new("lane_skp_lookalike_fast");
      lookalike_fastest = new("lane_skp_lookalike_fastest");
      if (!lookalike.load("tests/cases") || !lookalike_fast.load("tests/cases")
          || !lookalike_fastest.load("tests/cases")) begin
        fail("vector files of lane_skp_lookalike could not be read");
      end
      limit_ns += lane_edge_time(lookalike.words.size() + lookalike_fast.words.size()
                                 + lookalike_fastest.words.size() + 1200);
    end
    if (test_name == "config_load") begin
      near_10g = vectors;
      near_40g = new("lane_near_40g");
      if (!near_40g.load_blocks("tests/cases/lane_near_40g_blocks.txt") || !near_40g.config_found) begin
        fail("blocks of lane_near_40g could not be read");
      end
      near_40g.words = vectors.words;
      limit_ns += 16.0 * real'(LOCK_GOOD_CYCLES + LOCK_SETTLE_CYCLES + 64 + 2 * SWEEP_QUIET_CYCLES) * period;
      narrow = new("lane_narrow");
      if (!narrow.load("tests/cases")) begin
        fail("vector files of lane_narrow could not be read");
      end
      limit_ns += lane_edge_time(narrow.words.size() + 400);
    end
    started  = 1;

    case (test_name)
      "workload":    run_workload();
      "am40g":       run_am40g();
      "pcie_skp":    run_pcie_skp();
      "pcie_eieos":  run_pcie_eieos();
      "ppm":         run_ppm();
      "lock_loss":   run_lock_loss();
      "overflow":    run_overflow();
      "lane_reset":  run_lane_reset();
      "core_reset":  run_core_reset();
      "reset_sweep": run_reset_sweep();
      "both_resets": run_both_resets();
      "config_load": run_config_load();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
