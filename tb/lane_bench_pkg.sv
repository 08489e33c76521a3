// ============================================================================
// lane_bench_pkg.sv  Lane bench vectors, codes and random source
// ============================================================================

package lane_bench_pkg;

  // ==========================================================================
  // Codes
  // ==========================================================================

  // Lane modes
  localparam int MODE_OFF     = 0;
  localparam int MODE_10GBASE = 1;
  localparam int MODE_40GBASE = 2;
  localparam int MODE_PCIE    = 3;

  // Block types
  localparam logic [2:0] KIND_DATA        = 3'd0;
  localparam logic [2:0] KIND_CONTROL     = 3'd1;
  localparam logic [2:0] KIND_MARKER      = 3'd2;
  localparam logic [2:0] KIND_ORDERED_SET = 3'd3;
  localparam logic [2:0] KIND_EIEOS       = 3'd4;
  localparam logic [2:0] KIND_SKP         = 3'd5;
  localparam logic [2:0] KIND_INVALID     = 3'd7;

  // Sample code of a line held low, driven outside the vector file
  localparam logic [7:0] IDLE_CODE = 8'h30;

  // ==========================================================================
  // Expected block
  // ==========================================================================

  typedef struct {
    logic [129:0] bits;
    logic [2:0]   kind;
    bit           marker;
    bit           gap;
    logic [25:0]  time_units;
    int           write_cycle;
  } expected_block;

  // ==========================================================================
  // Pseudo-random source
  // ==========================================================================

  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0) begin
        state = 64'h1;
      end
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      longint unsigned value;
      value = next();
      return int'(value % longint'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function real uniform();
      longint unsigned value;
      value = next() >> 11;
      return real'(value) / 9007199254740992.0;
    endfunction
  endclass

  // ==========================================================================
  // Vector case from tests/cases
  // ==========================================================================

  class lane_case;
    string          name;
    logic [127:0]   words[$];
    expected_block  blocks[$];

    // Configuration of the model run
    int             mode;
    logic [7:0]     threshold;
    logic [3:0]     hysteresis;
    logic [19:0]    rate;
    logic [22:0]    seed;
    logic [23:0]    marker;
    bit             config_found;

    // Line of the sample file's first word, counted in lane edges
    longint         first_line;

    // Segments of their own rate and offset, with lines counted from the
    // first word of the file
    int             segment_lines[$];
    logic [19:0]    segment_rates[$];
    int             segment_ppm[$];
    int             segment_words[$];

    function new(string case_name);
      name         = case_name;
      config_found = 0;
      first_line   = 0;
    endfunction

    // Header lines start with //, and one of them holds the configuration
    function bit read_header(string line);
      int mode_value;
      int threshold_value;
      int hysteresis_value;
      int rate_value;
      int seed_value;
      int marker_value;
      int line_value;
      int ppm_value;
      int words_value;
      if (line.len() < 2 || line.substr(0, 1) != "//") begin
        return 0;
      end
      if (!config_found &&
          $sscanf(line, "// config mode=%d threshold=%h hysteresis=%d rate=%h seed=%h marker=%h",
                  mode_value, threshold_value, hysteresis_value, rate_value, seed_value, marker_value) == 6) begin
        mode         = mode_value;
        threshold    = 8'(threshold_value);
        hysteresis   = 4'(hysteresis_value);
        rate         = 20'(rate_value);
        seed         = 23'(seed_value);
        marker       = 24'(marker_value);
        config_found = 1;
      end
      if ($sscanf(line, "// segment line=%d rate=%h ppm=%d words=%d", line_value, rate_value, ppm_value,
                  words_value) == 4) begin
        segment_lines.push_back(line_value);
        segment_rates.push_back(20'(rate_value));
        segment_ppm.push_back(ppm_value);
        segment_words.push_back(words_value);
      end
      return 1;
    endfunction

    function bit load_samples(string path);
      int           handle;
      string        line;
      logic [127:0] word;
      handle = $fopen(path, "r");
      if (handle == 0) begin
        return 0;
      end
      while ($fgets(line, handle) > 0) begin
        if (read_header(line)) begin
          continue;
        end
        if ($sscanf(line, "%h", word) == 1) begin
          words.push_back(word);
        end
      end
      $fclose(handle);
      return words.size() > 0;
    endfunction

    function bit load_blocks(string path);
      int            handle;
      string         line;
      expected_block entry;
      int            kind;
      int            marker_flag;
      int            gap_flag;
      int            cycle;
      handle = $fopen(path, "r");
      if (handle == 0) begin
        return 0;
      end
      while ($fgets(line, handle) > 0) begin
        if (read_header(line)) begin
          continue;
        end
        if ($sscanf(line, "%h %d %d %d %h %d", entry.bits, kind, marker_flag, gap_flag, entry.time_units,
                    cycle) == 6) begin
          entry.kind        = 3'(kind);
          entry.marker      = marker_flag[0];
          entry.gap         = gap_flag[0];
          entry.write_cycle = cycle;
          blocks.push_back(entry);
        end
      end
      $fclose(handle);
      return blocks.size() > 0;
    endfunction

    function bit load(string directory);
      if (!load_samples({directory, "/", name, "_samples.hex"})) begin
        return 0;
      end
      return load_blocks({directory, "/", name, "_blocks.txt"}) && config_found;
    endfunction

    // Places the first word at a lane edge, and the blocks with it
    function void move(longint line);
      first_line = line;
      foreach (blocks[i]) begin
        blocks[i].time_units  += 26'(line * 1024);
        blocks[i].write_cycle += int'(line);
      end
    endfunction

    // Bits from the start of a block to the start of the next, at a rate in
    // bits per lane cycle
    function int length_bits(int index, real bits_per_cycle);
      real units;
      if (index + 1 >= blocks.size()) begin
        return 0;
      end
      units = real'(blocks[index + 1].time_units - blocks[index].time_units);
      return int'(units * bits_per_cycle / 1024.0);
    endfunction
  endclass

endpackage
