// ============================================================================
// strg_lane_lock_tb.sv  Lane block lock across loads and lookalikes
// ============================================================================

`timescale 1ns / 1ps

module strg_lane_lock_tb;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam real LANE_PERIOD     = 1.0;
  localparam real CORE_PERIOD     = 1.0;
  localparam real CORE_PHASE      = 0.37;
  localparam int  RESET_CYCLES    = 30;
  localparam int  LOAD_EDGE       = 40;
  localparam int  TAIL_CYCLES     = 200;

  // The last lines of a case carry no block that is checked
  localparam int  TAIL_LINES      = 60;

  // eb_time is within 1/8 UI plus 2 units of the boundary, and a block is
  // found in the list well inside half a bit (128 units at 8 GT/s)
  localparam int  TIME_TOLERANCE  = 40;

  // Lane cycle 0 lies within a few edges of the release seen at the port
  localparam int  ORIGIN_SEARCH   = 4;

  // Sample line of a block's last bit to its buffer write
  localparam int  PIPELINE_EDGES  = 13;

  // Each sample line reaches the pins this long after its lane edge
  localparam real LINE_DELAY      = 0.45;

  localparam int  MASKED_PAYLOAD  = 58;
  localparam int  SHOWN_FAILURES  = 4;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         lane_clk = 1'b0;
  logic         lane_rst_n = 1'b0;
  logic [127:0] lane_sample = '0;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [1:0]   cfg_mode = '0;
  logic [7:0]   cfg_threshold = '0;
  logic [3:0]   cfg_hysteresis = '0;
  logic [19:0]  cfg_rate = '0;
  logic [3:0]   cfg_kp = '0;
  logic [3:0]   cfg_ki = '0;
  logic [22:0]  cfg_seed = '0;
  logic [23:0]  cfg_marker = '0;
  logic         cfg_load = 1'b0;
  logic         cfg_load_ack;
  logic         lane_in_reset;
  logic         eb_valid;
  logic         eb_pop = 1'b1;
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
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (12'd0),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Failures
  // ==========================================================================

  int failures = 0;
  int failure_count [string];

  function automatic void fail(string group, string check, string message);
    string name;
    name = {group, " ", check};
    failures++;
    if (failure_count.exists(name)) begin
      failure_count[name]++;
    end else begin
      failure_count[name] = 1;
    end
    if (failure_count[name] <= SHOWN_FAILURES) begin
      $display("FAIL %s %s: %s (at %0.1f ns)", group, check, message, $realtime);
    end
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  string        case_name;
  logic [127:0] words [$];

  int           mode;
  int           threshold;
  int           hysteresis;
  int           rate;
  int           seed;
  int           marker;

  logic [129:0] expected_block  [$];
  logic [2:0]   expected_type   [$];
  logic         expected_marker [$];
  int           expected_time   [$];
  byte          expected_role   [$];
  string        expected_group  [$];
  string        expected_tag    [$];
  int           expected_line   [$];

  int           load_line [$];
  int           load_mode [$];

  task automatic read_samples(string path);
    int           file;
    string        line;
    logic [127:0] word;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail(case_name, "setup", $sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.substr(0, 1) != "//" && $sscanf(line, "%h", word) == 1) begin
        words.push_back(word);
      end
    end
    $fclose(file);
  endtask

  task automatic read_blocks(string path);
    int           file;
    string        line;
    logic [129:0] block;
    int           block_type;
    int           block_marker;
    int           gap;
    int           start;
    string        role;
    string        group;
    string        tag;
    int           last_line;
    int           fields;
    int           at_line;
    int           new_mode;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail(case_name, "setup", $sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.substr(0, 9) == "// config ") begin
        void'($sscanf(line, "// config mode=%d threshold=%h hysteresis=%d rate=%h seed=%h marker=%h",
                      mode, threshold, hysteresis, rate, seed, marker));
      end else if (line.substr(0, 4) == "load ") begin
        if ($sscanf(line, "load %d %d", at_line, new_mode) == 2) begin
          load_line.push_back(at_line);
          load_mode.push_back(new_mode);
        end
      end else if (line.substr(0, 1) != "//") begin
        fields = $sscanf(line, "%h %d %d %d %h %s %s %s %d", block, block_type, block_marker, gap, start, role,
                         group, tag, last_line);
        if (fields == 9) begin
          expected_block.push_back(block);
          expected_type.push_back(3'(block_type));
          expected_marker.push_back(block_marker[0]);
          expected_time.push_back(start);
          expected_role.push_back(role[0]);
          expected_group.push_back(group);
          expected_tag.push_back(tag);
          expected_line.push_back(last_line);
        end
      end
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Clocks and samples
  // ==========================================================================

  // Line n of the sample file is launched by lane edge n and reaches the
  // pins inside the window of the falling-edge capture
  int lane_edge = -1;

  initial begin
    forever begin
      #(0.5 * LANE_PERIOD);
      lane_clk = 1'b1;
      lane_edge++;
      #(LINE_DELAY * LANE_PERIOD);
      lane_sample = (lane_edge < words.size()) ? words[lane_edge] : {16{8'h30}};
      #((0.5 - LINE_DELAY) * LANE_PERIOD);
      lane_clk = 1'b0;
    end
  end

  initial begin
    #(CORE_PHASE);
    forever begin
      core_clk = 1'b1;
      #(0.5 * CORE_PERIOD);
      core_clk = 1'b0;
      #(0.5 * CORE_PERIOD);
    end
  end

  // ==========================================================================
  // Loads
  // ==========================================================================

  int loaded_mode = 0;
  int load_index = -1;

  // Lock status after the latest load
  bit watch_changed = 0;
  bit watch_low = 0;
  bit watch_done = 1;
  bit lock_kept_watch = 0;

  function automatic string load_group(int index);
    return $sformatf("reload_%0d_to_%0d", index == 0 ? mode : load_mode[index - 1], load_mode[index]);
  endfunction

  function automatic void close_load_watch();
    if (load_index >= 0 && watch_changed && !watch_done && !watch_low) begin
      fail(load_group(load_index), "lock_falls", "st_block_lock stayed 1 from the load to the next load");
    end
  endfunction

  task automatic toggle_load(int new_mode);
    cfg_mode       = 2'(new_mode);
    cfg_threshold  = 8'(threshold);
    cfg_hysteresis = 4'(hysteresis);
    cfg_rate       = 20'(rate);
    cfg_kp         = 4'd4;
    cfg_ki         = 4'd8;
    cfg_seed       = 23'(seed);
    cfg_marker     = 24'(marker);
    cfg_load       = ~cfg_load;
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    read_samples({"tests/cases/", case_name, "_samples.hex"});
    read_blocks({"tests/cases/", case_name, "_blocks.txt"});
    loaded_mode = mode;
    line_end    = words.size() - TAIL_LINES;

    repeat (RESET_CYCLES) @(posedge lane_clk);
    #(0.2 * LANE_PERIOD);
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;

    while (lane_edge < LOAD_EDGE) @(posedge lane_clk);
    #(0.2 * LANE_PERIOD);
    toggle_load(mode);

    for (int index = 0; index < load_line.size(); index++) begin
      while (lane_edge < load_line[index]) @(posedge lane_clk);
      #(0.2 * LANE_PERIOD);
      if (cfg_load_ack !== cfg_load) begin
        fail(load_group(index), "setup", "previous load not acknowledged");
      end
      close_load_watch();
      load_index    = index;
      watch_changed = (load_mode[index] != loaded_mode);
      watch_low     = 1'b0;
      watch_done    = !watch_changed;
      loaded_mode   = load_mode[index];
      toggle_load(load_mode[index]);
    end

    while (lane_edge < words.size() + TAIL_CYCLES) @(posedge lane_clk);
    close_load_watch();
    finish_checks();
    $finish;
  end

  // ==========================================================================
  // Lane cycle origin
  // ==========================================================================

  int  release_edge = -1;
  int  line_end = 0;
  int  origin = 0;
  bit  origin_known = 0;

  always @(posedge lane_clk) begin
    if (release_edge < 0 && lane_rst_n && lane_in_reset === 1'b0) begin
      release_edge = lane_edge;
    end
  end

  function automatic int time_error(int index, int origin_edge);
    logic [25:0] want;
    want = 26'(expected_time[index] - origin_edge * 1024);
    return int'(signed'(26'(eb_time - want)));
  endfunction

  function automatic int abs_value(int value);
    return value < 0 ? -value : value;
  endfunction

  // The first block fixes the lane cycle of line 0
  function automatic bit find_origin();
    for (int shift = 0; shift <= ORIGIN_SEARCH; shift++) begin
      for (int sign = 1; sign >= -1; sign -= 2) begin
        int candidate;
        candidate = release_edge + sign * shift;
        foreach (expected_time[i]) begin
          if (abs_value(time_error(i, candidate)) <= TIME_TOLERANCE) begin
            origin       = candidate;
            origin_known = 1;
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  function automatic int find_block();
    foreach (expected_time[i]) begin
      if (abs_value(time_error(i, origin)) <= TIME_TOLERANCE) begin
        return i;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Buffer writes
  // ==========================================================================

  // Each write by the lane edge that takes it
  int          write_edge [$];
  logic [25:0] write_time [$];

  always @(negedge lane_clk) begin
    if (dut.u_elastic_buffer.wr_write === 1'b1) begin
      write_edge.push_back(lane_edge + 1);
      write_time.push_back(dut.u_elastic_buffer.wr_time);
    end
  end

  // Blocks written PIPELINE_EDGES after their last bit, by mode, and
  // ordered sets written one edge after the block before them
  int pipeline_blocks [4] = '{default: 0};
  int later_blocks = 0;
  int previous_edge = -1;

  // A block takes the mode of the last load before the line of its last bit
  function automatic int block_mode(int index);
    int block_mode_value;
    block_mode_value = mode;
    foreach (load_line[k]) begin
      if (load_line[k] < expected_line[index]) begin
        block_mode_value = load_mode[k];
      end
    end
    return block_mode_value;
  endfunction

  // The presented block is the oldest write with its start time, and
  // writes before it were dropped at a full buffer
  function automatic void check_pipeline(int index, string group);
    int taken;
    int edges;
    int wanted;
    taken = -1;
    while (write_time.size() > 0 && taken < 0) begin
      if (write_time[0] == eb_time) begin
        taken = write_edge[0];
      end
      void'(write_time.pop_front());
      void'(write_edge.pop_front());
    end
    if (expected_line[index] < 0) begin
      return;
    end
    if (taken < 0) begin
      fail(group, "pipeline_edges", $sformatf("%s presented with no buffer write at its eb_time", describe(index)));
      return;
    end

    // An ordered set at a new offset that ends in the lane cycle of the
    // block before it is written one edge after that block
    edges  = taken - expected_line[index];
    wanted = PIPELINE_EDGES;
    if (previous_edge >= 0 && expected_line[index] + PIPELINE_EDGES <= previous_edge) begin
      wanted = previous_edge + 1 - expected_line[index];
    end
    previous_edge = expected_line[index] + wanted;

    if (edges != wanted) begin
      fail(group, "pipeline_edges", $sformatf("%s written at lane edge %0d, %0d edges after sample line %0d of its last bit, expected %0d",
                                              describe(index), taken, edges, expected_line[index], wanted));
    end else if (wanted == PIPELINE_EDGES) begin
      pipeline_blocks[block_mode(index)]++;
    end else begin
      later_blocks++;
    end
  endfunction

  // ==========================================================================
  // Checker
  // ==========================================================================

  int last_index = -1;
  bit low_since_block = 0;
  int presented = 0;
  int matched = 0;

  function automatic string describe(int index);
    return $sformatf("%s (block %0d, eb_time %07h)", expected_tag[index], index,
                     26'(expected_time[index] - origin * 1024));
  endfunction

  function automatic string check_of(int index);
    if (expected_tag[index] == "old_block") begin
      return "old_block_in_old_mode";
    end
    if (expected_type[index] == 3'd0 && loaded_mode == 3) begin
      return "descramble";
    end
    return "content";
  endfunction

  function automatic void check_block();
    int           index;
    bit           gap_wanted;
    logic [129:0] mask;
    string        group;

    // Blocks framed from the idle line after the last sample line are not
    // checked
    if (origin_known && int'(signed'(26'(eb_time - 26'(line_end * 1024 - origin * 1024)))) > 0) begin
      return;
    end

    presented++;
    if (!origin_known && !find_origin()) begin
      fail(case_name, "block_boundary", $sformatf("first block, eb_time %07h type %0d, lies at no block of the line",
                                                  eb_time, eb_type));
      return;
    end

    index = find_block();
    group = (last_index + 1 < expected_group.size()) ? expected_group[last_index + 1] : case_name;
    if (index < 0) begin
      if (last_index + 1 < expected_role.size() && expected_role[last_index + 1] == "N") begin
        fail(group, "no_block_until_new_lock",
             $sformatf("block of type %0d gap %0d at eb_time %07h, at no block of the line, written before lock",
                       eb_type, eb_gap, eb_time));
      end else begin
        fail(group, "block_boundary", $sformatf("block of type %0d gap %0d at eb_time %07h starts at no block of the line",
                                                eb_type, eb_gap, eb_time));
      end
      return;
    end
    group = expected_group[index];

    if (index <= last_index) begin
      fail(group, "order", $sformatf("%s written again or out of order", describe(index)));
      return;
    end

    if (expected_role[index] == "X") begin
      fail(group, "loss_window", $sformatf("%s written, where 8 invalid headers in one window lose lock",
                                           describe(index)));
      last_index = index;
      return;
    end
    if (expected_role[index] == "N") begin
      if (expected_tag[index] == "unlocked") begin
        fail(group, "no_block_while_unlocked", $sformatf("%s written after the loss of lock, type %0d gap %0d",
                                                         describe(index), eb_type, eb_gap));
      end else begin
        fail(group, "no_block_until_new_lock", $sformatf("%s written before lock in the new mode, type %0d gap %0d",
                                                         describe(index), eb_type, eb_gap));
      end
      last_index = index;
      return;
    end

    for (int skipped = last_index + 1; skipped < index; skipped++) begin
      if (expected_role[skipped] == "M" || expected_role[skipped] == "L") begin
        fail(expected_group[skipped], "block_lost", $sformatf("%s not written", describe(skipped)));
      end
      if (expected_role[skipped] == "X" && !low_since_block) begin
        fail(expected_group[skipped], "loss_window", $sformatf("st_block_lock did not fall at %s", describe(skipped)));
      end
    end

    check_pipeline(index, group);

    gap_wanted = (expected_role[index] == "L") || (index != last_index + 1) || (last_index < 0);
    if (eb_gap !== gap_wanted) begin
      fail(group, gap_wanted ? "lock_block_gap" : "gap", $sformatf("%s carries eb_gap %0d, expected %0d",
                                                                    describe(index), eb_gap, gap_wanted));
    end

    // The first block after lock in mode 1 has its first 58 payload bits
    // undefined, because the descrambler restarts
    mask = {130{1'b1}};
    if (gap_wanted && loaded_mode == 1) begin
      mask[2 +: MASKED_PAYLOAD] = '0;
    end
    if (((eb_block ^ expected_block[index]) & mask) != '0 || eb_type !== expected_type[index]
        || eb_marker !== expected_marker[index]) begin
      fail(group, check_of(index), $sformatf("%s is %h type %0d marker %0d, expected %h type %0d marker %0d",
                                             describe(index), eb_block, eb_type, eb_marker,
                                             expected_block[index], expected_type[index], expected_marker[index]));
    end else begin
      matched++;
    end

    // A block with eb_gap = 1 after a load is that load's lock block
    if (eb_gap && !watch_done) begin
      watch_done = 1'b1;
      if (watch_changed && !watch_low) begin
        fail(load_group(load_index), "lock_falls", $sformatf("st_block_lock stayed 1 from the load to %s",
                                                              describe(index)));
      end
    end
    lock_kept_watch = 1'b1;
    low_since_block = 1'b0;
    last_index = index;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (!watch_done && st_block_lock === 1'b0) begin
        watch_low = 1'b1;
      end

      if (st_block_lock === 1'b0) begin
        low_since_block = 1'b1;
      end

      // Lock may fall only after a load that changes cfg_mode, or at a
      // block whose header fills the loss window
      if (lock_kept_watch && watch_done && st_block_lock === 1'b0 && lane_edge < line_end
          && !(last_index + 1 < expected_role.size() && expected_role[last_index + 1] == "X")) begin
        lock_kept_watch = 1'b0;
        if (load_index >= 0 && !watch_changed) begin
          fail(load_group(load_index), "keeps_lock", "st_block_lock fell after a load that kept cfg_mode");
        end else begin
          fail(expected_group[last_index], "lock_kept",
               $sformatf("st_block_lock fell after %s, where neither a load nor the loss window drops lock",
                         describe(last_index)));
        end
      end

      if (eb_valid) begin
        check_block();
      end
    end
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  function automatic void finish_checks();
    for (int index = last_index + 1; index < expected_role.size(); index++) begin
      if ((expected_role[index] == "M" || expected_role[index] == "L") && expected_time[index] <= line_end * 1024) begin
        fail(expected_group[index], "block_lost", $sformatf("%s not written by the end of the run",
                                                             describe(index)));
      end
    end
    if (st_overflow_count != 0) begin
      fail(case_name, "setup", $sformatf("%0d blocks dropped at a full buffer", st_overflow_count));
    end
    if (expected_block.size() == 0 || words.size() == 0) begin
      fail(case_name, "setup", "empty case");
    end
    if (pipeline_blocks.sum() == 0) begin
      fail(case_name, "pipeline_edges", "no block written at a known lane edge");
    end

    $display("strg_lane_lock_tb %s: %0d blocks presented, %0d matched, %0d in the line", case_name, presented,
             matched, expected_block.size());
    foreach (pipeline_blocks[m]) begin
      if (pipeline_blocks[m] > 0) begin
        $display("mode %0d: %0d blocks written %0d lane edges after the sample line of their last bit, %0.2f lane cycles from the pins",
                 m, pipeline_blocks[m], PIPELINE_EDGES, real'(PIPELINE_EDGES) - LINE_DELAY);
      end
    end
    if (later_blocks > 0) begin
      $display("ordered sets written one edge after the block before them: %0d", later_blocks);
    end
    foreach (failure_count[name]) begin
      $display("FAIL %s: %0d times", name, failure_count[name]);
    end
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d failures)", failures);
    end
  endfunction

endmodule
