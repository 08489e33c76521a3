// ============================================================================
// strg_block_lock.sv  Block lock, marker search and block extract
// ============================================================================

module strg_block_lock
  import strg_pkg::GEARBOX_BITS;
  import strg_pkg::MODE_10GBASE;
  import strg_pkg::MODE_40GBASE;
  import strg_pkg::MODE_PCIE;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cfg_enable,
  input  logic [1:0]              cfg_mode,

  input  logic [GEARBOX_BITS-1:0] gb_window,
  input  logic [3:0]              gb_count,
  input  logic [7:0]              gb_last,
  input  logic [119:0]            gb_time,
  input  logic [15:0]             gb_cycle,

  output logic                    bl_valid,
  output logic [129:0]            bl_block,
  output logic [25:0]             bl_time,
  output logic                    bl_gap,
  output logic                    bl_eieos,
  output logic                    bl_skp,
  output logic [22:0]             bl_skp_field,
  output logic                    bl_realign,
  output logic                    bl_lock,
  output logic [1:0]              bl_mode
);

  localparam int W = GEARBOX_BITS;

  localparam logic [7:0] SYMBOL_SKP     = 8'hAA;
  localparam logic [7:0] SYMBOL_SKP_END = 8'hE1;

  // SKP lengths are 66 + 32j bits. A SKP that starts on the block boundary
  // ends this many bits past the previous boundary, modulo 130.
  localparam int SKP_KINDS = 5;
  localparam int SKP_ALIGN [SKP_KINDS] = '{66, 98, 0, 32, 64};

  // Symbols 16 to 20, which decide a long SKP head
  localparam int HEAD_SYMBOLS = 5;

  function automatic logic [129:0] eieos_pattern();
    logic [129:0] pattern;
    pattern      = '0;
    pattern[1:0] = 2'b01;
    for (int s = 0; s < 16; s++) begin
      pattern[2 + 8 * s +: 8] = (s % 2 == 1) ? 8'hFF : 8'h00;
    end
    return pattern;
  endfunction

  localparam logic [129:0] EIEOS = eieos_pattern();

  // --------------------------------------------------------------------------
  // Mode
  // --------------------------------------------------------------------------

  logic       pcie_on;
  logic       base_r_on;
  logic [7:0] block_length;

  assign pcie_on      = cfg_enable & (cfg_mode == MODE_PCIE);
  assign base_r_on    = cfg_enable & ((cfg_mode == MODE_10GBASE) | (cfg_mode == MODE_40GBASE));
  assign block_length = pcie_on ? 8'd130 : 8'd66;

  // A mode change restarts lock. The clear is held for three cycles, until
  // the gearbox's frame position and the search register are both in the
  // new block length, so that no lock is taken at a stale position.
  logic [1:0] mode_seen_q;
  logic       mode_change;
  logic [1:0] restart_q;
  logic       restart;

  assign mode_change = (cfg_mode != mode_seen_q);
  assign restart     = mode_change | (|restart_q);

  always_ff @(posedge clk) begin
    mode_seen_q <= cfg_mode;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_q <= '0;
    end else begin
      restart_q <= {restart_q[0], mode_change};
    end
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic        locked_q;
  logic [7:0]  boundary_q;
  logic        hold_q;
  logic        have_start_q;
  logic        start_pending_q;
  logic [25:0] start_q;
  logic        gap_q;
  logic        skp_wait_q;
  logic [25:0] wait_start_q;
  logic [5:0]  blocks_q;
  logic [4:0]  errors_q;

  // --------------------------------------------------------------------------
  // Distance from the boundary to the newest bit
  // --------------------------------------------------------------------------

  logic signed [8:0] distance_diff;
  logic [7:0]        distance;
  logic [129:0]      distance_hot;

  assign distance_diff = $signed({1'b0, gb_last}) - $signed({1'b0, boundary_q});
  assign distance      = (distance_diff < 0) ? 8'(distance_diff + $signed({1'b0, block_length}))
                                             : 8'(distance_diff);

  always_comb begin
    distance_hot = '0;
    for (int p = 0; p < 130; p++) begin
      distance_hot[p] = (distance == 8'(p));
    end
  end

  // --------------------------------------------------------------------------
  // Pattern search at the newest twelve end offsets
  // --------------------------------------------------------------------------

  // Offset f is the distance of a candidate end bit from the newest bit.
  logic [11:0]             present;
  logic [11:0]             eieos_found;
  logic [11:0]             skp_head;
  logic [11:0]             long_head;
  logic [SKP_KINDS-1:0]    skp_found [12];
  logic [11:0]             skp_any;
  logic [HEAD_SYMBOLS-1:0] skp_ruled_out [12];

  always_comb begin
    for (int f = 0; f < 12; f++) begin
      logic [HEAD_SYMBOLS-1:0] symbol_skp;
      logic                    symbol_end;

      present[f]     = (4'(f) < gb_count);
      eieos_found[f] = (gb_window[W - 130 - f +: 130] == EIEOS);
      skp_head[f]    = (gb_window[W - 130 - f +: 2] == 2'b01)
                     & (gb_window[W - 128 - f +: 8] == SYMBOL_SKP);
      long_head[f]   = skp_head[f];
      for (int s = 1; s < 16; s++) begin
        long_head[f] = long_head[f] & (gb_window[W - 128 - f + 8 * s +: 8] == SYMBOL_SKP);
      end
      for (int j = 0; j < SKP_KINDS; j++) begin
        skp_found[f][j] = (gb_window[W - 66 - 32 * j - f +: 2] == 2'b01)
                        & (gb_window[W - 32 - f +: 8] == SYMBOL_SKP_END);
        for (int s = 0; s < 4 + 4 * j; s++) begin
          skp_found[f][j] = skp_found[f][j]
                          & (gb_window[W - 64 - 32 * j - f + 8 * s +: 8] == SYMBOL_SKP);
        end
      end
      skp_any[f] = |skp_found[f];

      // For a long head that ended 8k + 8 bits before offset f, symbol
      // 16 + k - i ends at offset f + 8i. Bit k is set when symbols 16 to
      // 15 + k are AAh and symbol 16 + k is one that no SKP length allows.
      for (int i = 0; i < HEAD_SYMBOLS; i++) begin
        symbol_skp[i] = (gb_window[W - 8 - 8 * i - f +: 8] == SYMBOL_SKP);
      end
      symbol_end = (gb_window[W - 8 - f +: 8] == SYMBOL_SKP_END);
      for (int k = 0; k < HEAD_SYMBOLS; k++) begin
        if (k == 0) begin
          skp_ruled_out[f][k] = ~symbol_skp[0] & ~symbol_end;
        end else if (k == HEAD_SYMBOLS - 1) begin
          skp_ruled_out[f][k] = ~symbol_end;
        end else begin
          skp_ruled_out[f][k] = ~symbol_skp[0];
        end
        for (int i = 1; i <= k; i++) begin
          skp_ruled_out[f][k] = skp_ruled_out[f][k] & symbol_skp[i];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Search register
  // --------------------------------------------------------------------------

  // The pattern search and the distance to the boundary are registered with
  // the window, which splits the search from the event select. A boundary
  // set at lock or realignment reaches the registered distance one cycle
  // late, in the cycle that hold_q already masks.
  logic [W-1:0]            window_q;
  logic [3:0]              count_q;
  logic [7:0]              last_q;
  logic [9:0]              first_time_q;
  logic [15:0]             cycle_q;
  logic [11:0]             present_q;
  logic [129:0]            distance_hot_q;
  logic [11:0]             eieos_found_q;
  logic [11:0]             skp_head_q;
  logic [11:0]             long_head_q;
  logic [SKP_KINDS-1:0]    skp_found_q [12];
  logic [11:0]             skp_any_q;
  logic [HEAD_SYMBOLS-1:0] skp_ruled_out_q [12];
  logic [15:0]             cycle_back_q [SKP_KINDS][2];
  logic [9:0]              back_time_q [12];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q   <= 4'd0;
      present_q <= '0;
    end else begin
      count_q   <= gb_count;
      present_q <= present;
    end
  end

  always_ff @(posedge clk) begin
    window_q        <= gb_window;
    last_q          <= gb_last;
    first_time_q    <= gb_time[9:0];
    cycle_q         <= gb_cycle;
    distance_hot_q  <= distance_hot;
    eieos_found_q   <= eieos_found;
    skp_head_q      <= skp_head;
    long_head_q     <= long_head;
    skp_found_q     <= skp_found;
    skp_any_q       <= skp_any;
    skp_ruled_out_q <= skp_ruled_out;
    for (int j = 0; j < SKP_KINDS; j++) begin
      for (int b = 0; b < 2; b++) begin
        cycle_back_q[j][b] <= gb_cycle - 16'(8 + 4 * j + b);
      end
    end
  end

  // Bit times by offset from the newest bit
  always_ff @(posedge clk) begin
    for (int f = 0; f < 12; f++) begin
      back_time_q[f] <= gb_time[10 * (4'(f) < gb_count ? gb_count - 4'(f) - 4'd1 : 4'd0) +: 10];
    end
  end

  // --------------------------------------------------------------------------
  // Block end events
  // --------------------------------------------------------------------------

  // A block at the boundary that holds the header and sixteen symbols of a
  // SKP of 162 or 194 bits is held until a later symbol rules out every SKP
  // length, 8 to 40 bits on. It is then presented, rebuilt from that fixed
  // pattern, as the ordered set it is, and the boundary does not move for
  // it. A real SKP ends through end_skp. When symbol 16 already rules the
  // block out in the cycle in which it ends, it is written at once, because
  // skp_wait_q would be set too late for that symbol.
  logic [11:0] end_normal;
  logic [11:0] end_skp;
  logic [11:0] end_realign;
  logic [11:0] end_suppress;
  logic [11:0] end_unmatched;
  logic [11:0] end_any;

  always_comb begin
    for (int f = 0; f < 12; f++) begin
      logic skp_aligned;
      logic eieos_aligned;
      logic head_ruled_out;
      logic head_at_once;

      skp_aligned = 1'b0;
      for (int j = 0; j < SKP_KINDS; j++) begin
        skp_aligned = skp_aligned | (skp_found_q[f][j] & distance_hot_q[SKP_ALIGN[j] + f]);
      end
      skp_aligned   = skp_aligned & locked_q;
      eieos_aligned = eieos_found_q[f] & locked_q & distance_hot_q[f];

      head_ruled_out = 1'b0;
      for (int k = 0; k < HEAD_SYMBOLS; k++) begin
        head_ruled_out = head_ruled_out | (skp_ruled_out_q[f][k] & distance_hot_q[8 + 8 * k + f]);
      end
      head_at_once = 1'b0;
      if (f >= 8) begin
        head_at_once = long_head_q[f] & skp_ruled_out_q[f - 8][0];
      end

      if (pcie_on) begin
        end_normal[f]    = locked_q & distance_hot_q[f] & ~(long_head_q[f] & ~head_at_once)
                         & ~(skp_head_q[f] & skp_any_q[f]);
        end_skp[f]       = skp_aligned;
        end_realign[f]   = (skp_any_q[f] & ~skp_aligned) | (eieos_found_q[f] & ~eieos_aligned);
        end_suppress[f]  = locked_q & distance_hot_q[f] & long_head_q[f] & ~head_at_once & ~skp_any_q[f];
        end_unmatched[f] = locked_q & skp_wait_q & head_ruled_out;
      end else begin
        end_normal[f]    = base_r_on & locked_q & distance_hot_q[f];
        end_skp[f]       = 1'b0;
        end_realign[f]   = 1'b0;
        end_suppress[f]  = 1'b0;
        end_unmatched[f] = 1'b0;
      end

      end_any[f] = present_q[f] & ~hold_q
                 & (end_normal[f] | end_skp[f] | end_realign[f] | end_suppress[f] | end_unmatched[f]);
    end
  end

  // The earliest end bit of the cycle is taken. Two block ends never fall in
  // one cycle, except where an ordered set at a new offset ends a few bits
  // after a block at the old boundary. That ordered set is kept as the
  // second event and presented in the next cycle.
  logic [11:0] earlier_end;
  logic [11:0] select;
  logic [11:0] second_hit;
  logic [11:0] earlier_second;
  logic [11:0] second;

  always_comb begin
    for (int f = 0; f < 12; f++) begin
      earlier_end[f]    = 1'b0;
      earlier_second[f] = 1'b0;
      for (int g = f + 1; g < 12; g++) begin
        earlier_end[f] = earlier_end[f] | end_any[g];
      end
      second_hit[f] = present_q[f] & ~hold_q & end_realign[f] & earlier_end[f];
    end
    for (int f = 0; f < 12; f++) begin
      for (int g = f + 1; g < 12; g++) begin
        earlier_second[f] = earlier_second[f] | second_hit[g];
      end
      select[f] = end_any[f] & ~earlier_end[f];
      second[f] = second_hit[f] & ~earlier_second[f];
    end
  end

  // --------------------------------------------------------------------------
  // Event fields by end offset
  // --------------------------------------------------------------------------

  // Start of an ordered set found off the boundary. Its start is taken back
  // from its last bit at the 8 GT/s bit period of 128 units, the only rate
  // of 128b/130b. A length of 66 + 32j bits puts the start (8 + 4j) cycles
  // and 128 units before the last bit, so the cycle counts are prepared in
  // the search stage.
  logic [7:0] offset_position [12];

  always_comb begin
    for (int f = 0; f < 12; f++) begin
      logic signed [8:0] position;

      position = $signed({1'b0, last_q}) - $signed(9'(f));
      if (position < 0) begin
        position = position + $signed({1'b0, block_length});
      end
      offset_position[f] = 8'(position);
    end
  end

  function automatic logic [15:0] found_cycle(logic                 eieos,
                                              logic [SKP_KINDS-1:0] kind,
                                              logic [2:0]           end_upper);
    logic [SKP_KINDS-1:0] length;
    logic                 borrow;
    logic [15:0]          cycle;
    length = eieos ? SKP_KINDS'(1 << 2) : kind;
    borrow = (end_upper == 3'd0);
    cycle  = '0;
    for (int j = 0; j < SKP_KINDS; j++) begin
      cycle = cycle | (length[j] ? cycle_back_q[j][borrow] : 16'd0);
    end
    return cycle;
  endfunction

  // The selects are one-hot, so each narrow field is an AND-OR over the
  // offsets. The block itself keeps a plain mux to save area.
  logic                 event_normal;
  logic                 event_skp;
  logic                 event_realign;
  logic                 event_suppress;
  logic                 event_unmatched;
  logic                 event_eieos;
  logic [SKP_KINDS-1:0] event_skp_kind;
  logic [23:0]          event_tail;
  logic [7:0]           event_position;
  logic [9:0]           event_end_time;
  logic [9:0]           next_time;
  logic [129:0]         event_block;
  logic                 event_any;
  logic                 event_at_newest;

  logic                 second_any;
  logic                 second_eieos;
  logic [SKP_KINDS-1:0] second_kind;
  logic [23:0]          second_tail;
  logic [7:0]           second_position;
  logic [9:0]           second_end_time;
  logic [9:0]           second_next_time;
  logic                 second_at_newest;

  always_comb begin
    event_normal     = 1'b0;
    event_skp        = 1'b0;
    event_realign    = 1'b0;
    event_suppress   = 1'b0;
    event_unmatched  = 1'b0;
    event_eieos      = 1'b0;
    event_skp_kind   = '0;
    event_tail       = '0;
    event_position   = '0;
    event_end_time   = '0;
    next_time        = '0;
    event_block      = '0;
    second_eieos     = 1'b0;
    second_kind      = '0;
    second_tail      = '0;
    second_position  = '0;
    second_end_time  = '0;
    second_next_time = '0;
    for (int f = 0; f < 12; f++) begin
      if (select[f]) begin
        if (pcie_on) begin
          event_block = window_q[W - 130 - f +: 130];
        end else begin
          event_block = {64'd0, window_q[W - 66 - f +: 66]};
        end
      end

      event_normal    = event_normal | (select[f] & end_normal[f]);
      event_skp       = event_skp | (select[f] & end_skp[f]);
      event_realign   = event_realign | (select[f] & end_realign[f]);
      event_suppress  = event_suppress | (select[f] & end_suppress[f]);
      event_unmatched = event_unmatched | (select[f] & end_unmatched[f]);
      event_eieos     = event_eieos | (select[f] & eieos_found_q[f]);
      event_skp_kind  = event_skp_kind | (select[f] ? skp_found_q[f] : '0);
      event_tail      = event_tail | (select[f] ? window_q[W - 24 - f +: 24] : '0);
      event_position  = event_position | (select[f] ? offset_position[f] : '0);
      event_end_time  = event_end_time | (select[f] ? back_time_q[f] : '0);

      second_eieos    = second_eieos | (second[f] & eieos_found_q[f]);
      second_kind     = second_kind | (second[f] ? skp_found_q[f] : '0);
      second_tail     = second_tail | (second[f] ? window_q[W - 24 - f +: 24] : '0);
      second_position = second_position | (second[f] ? offset_position[f] : '0);
      second_end_time = second_end_time | (second[f] ? back_time_q[f] : '0);

      // Time of the bit after the end bit, which starts the next block
      if (f > 0) begin
        next_time        = next_time | (select[f] ? back_time_q[f - 1] : '0);
        second_next_time = second_next_time | (second[f] ? back_time_q[f - 1] : '0);
      end
    end
  end

  assign event_any        = |select;
  assign event_at_newest  = select[0];
  assign second_any       = |second & (event_normal | event_skp | event_unmatched);
  assign second_at_newest = second[0];

  logic [25:0] found_start;
  logic [25:0] second_start;

  assign found_start  = {found_cycle(event_eieos, event_skp_kind, event_end_time[9:7]), event_end_time - 10'd128};
  assign second_start = {found_cycle(second_eieos, second_kind, second_end_time[9:7]), second_end_time - 10'd128};

  // --------------------------------------------------------------------------
  // Second event, presented in the next cycle
  // --------------------------------------------------------------------------

  // Lock and start state follow the second event at once. Only its output
  // waits a cycle, and hold_q masks every end event in that cycle.
  logic                 pend_q;
  logic                 pend_count_q;
  logic                 pend_eieos_q;
  logic [SKP_KINDS-1:0] pend_kind_q;
  logic [23:0]          pend_tail_q;
  logic [25:0]          pend_start_q;

  always_ff @(posedge clk) begin
    pend_eieos_q <= second_eieos;
    pend_kind_q  <= second_eieos ? '0 : second_kind;
    pend_tail_q  <= second_tail;
    pend_start_q <= second_start;
  end

  // --------------------------------------------------------------------------
  // SKP ordered set as presented
  // --------------------------------------------------------------------------

  // The SKP is rebuilt from its length and its last three symbols, which
  // avoids a second extract mux over every SKP length.
  logic [SKP_KINDS-1:0] build_kind;
  logic [23:0]          build_tail;
  logic                 build_head;
  logic [129:0]         skp_block;
  logic [22:0]          skp_field;

  assign build_kind = pend_q ? pend_kind_q : event_skp_kind;
  assign build_tail = pend_q ? pend_tail_q : event_tail;
  assign build_head = ~pend_q & event_unmatched;

  always_comb begin
    skp_block      = '0;
    skp_block[1:0] = 2'b01;
    for (int s = 0; s < 16; s++) begin
      if (build_head) begin
        skp_block[2 + 8 * s +: 8] = SYMBOL_SKP;
      end
      for (int j = 0; j < SKP_KINDS; j++) begin
        if (build_kind[j]) begin
          if (s < 4 + 4 * j) begin
            skp_block[2 + 8 * s +: 8] = SYMBOL_SKP;
          end else if (s == 4 + 4 * j) begin
            skp_block[2 + 8 * s +: 8] = SYMBOL_SKP_END;
          end else if (s < 8 + 4 * j) begin
            skp_block[2 + 8 * s +: 8] = build_tail[8 * (s - 5 - 4 * j) +: 8];
          end
        end
      end
    end
  end

  assign skp_field = {build_tail[6:0], build_tail[15:8], build_tail[23:16]};

  // --------------------------------------------------------------------------
  // Sync header statistics, 64b/66b
  // --------------------------------------------------------------------------

  // One run counter per frame position of the second header bit. A counter
  // saturates at 64.
  logic [65:0] last_hot;
  logic [11:0] header_valid;
  logic [6:0]  run_q [66];
  logic [65:0] run_ready;

  always_comb begin
    for (int k = 0; k < 66; k++) begin
      last_hot[k]  = (gb_last == 8'(k));
      run_ready[k] = run_q[k][6] | (&run_q[k][5:0]);
    end
    for (int f = 0; f < 12; f++) begin
      header_valid[f] = gb_window[W - 2 - f] ^ gb_window[W - 1 - f];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 66; k++) begin
      logic hit;
      logic valid;

      hit   = 1'b0;
      valid = 1'b0;
      for (int f = 0; f < 12; f++) begin
        if (last_hot[(k + f) % 66] && present[f]) begin
          hit   = 1'b1;
          valid = header_valid[f];
        end
      end

      if (!rst_n || !base_r_on || restart) begin
        run_q[k] <= 7'd0;
      end else if (hit) begin
        if (!valid) begin
          run_q[k] <= 7'd0;
        end else if (!run_q[k][6]) begin
          run_q[k] <= run_q[k] + 7'd1;
        end
      end
    end
  end

  // Lock is taken on the 63rd valid header, so that the end of that block
  // gives the start of the 64th, which is the first block written. The 64th
  // header is checked when its block ends. The first ready counter is found
  // in six groups of eleven and registered, so that the search is not one
  // chain across all 66 positions.
  localparam int GROUPS     = 6;
  localparam int GROUP_SIZE = 11;

  logic [GROUPS-1:0] group_hit;
  logic [7:0]        group_boundary [GROUPS];
  logic              run_hit;
  logic [7:0]        run_boundary;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_hit[g]      = 1'b0;
      group_boundary[g] = '0;
      for (int i = GROUP_SIZE - 1; i >= 0; i--) begin
        if (run_ready[GROUP_SIZE * g + i]) begin
          group_hit[g]      = 1'b1;
          group_boundary[g] = 8'((GROUP_SIZE * g + i + 64) % 66);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !base_r_on || restart) begin
      run_hit      <= 1'b0;
      run_boundary <= '0;
    end else begin
      run_hit      <= |group_hit;
      run_boundary <= '0;
      for (int g = GROUPS - 1; g >= 0; g--) begin
        if (group_hit[g]) begin
          run_boundary <= group_boundary[g];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lock state
  // --------------------------------------------------------------------------

  // The loss window restarts at every 64th block after the lock block, and
  // that block's header counts in the new window. The lock block itself is
  // not counted.
  logic       confirm_q;
  logic       header_error;
  logic [4:0] error_limit;
  logic       emit;
  logic       counted;
  logic       window_end;
  logic [4:0] errors_base;
  logic [4:0] errors_next;
  logic       loss;
  logic       confirm_fail;

  assign header_error = (event_block[0] == event_block[1]);
  assign error_limit  = pcie_on ? 5'd8 : 5'd16;
  assign emit         = event_normal | event_skp | event_unmatched;
  assign counted      = have_start_q & ~confirm_q & (emit | (event_realign & locked_q));
  assign window_end   = (blocks_q == 6'd63);
  assign errors_base  = window_end ? 5'd0 : errors_q;
  assign errors_next  = errors_base + 5'(event_normal & header_error);
  assign loss         = counted & event_normal & header_error & (errors_next == error_limit);
  assign confirm_fail = confirm_q & have_start_q & event_normal & header_error;

  always_ff @(posedge clk) begin
    if (!rst_n || !(pcie_on || base_r_on) || restart) begin
      locked_q        <= 1'b0;
      boundary_q      <= 8'd0;
      hold_q          <= 1'b0;
      have_start_q    <= 1'b0;
      start_pending_q <= 1'b0;
      gap_q           <= 1'b1;
      skp_wait_q      <= 1'b0;
      blocks_q        <= 6'd0;
      errors_q        <= 5'd0;
      confirm_q       <= 1'b0;
      pend_q          <= 1'b0;
      pend_count_q    <= 1'b0;
    end else begin
      hold_q <= 1'b0;
      pend_q <= 1'b0;

      // Next block start
      if (event_any && !event_unmatched) begin
        have_start_q    <= 1'b1;
        start_pending_q <= event_at_newest;
      end else if (start_pending_q && count_q != 4'd0) begin
        start_pending_q <= 1'b0;
      end

      // Emitted blocks
      if (event_any && emit && have_start_q) begin
        gap_q <= 1'b0;
      end

      // Held SKP head
      if (event_suppress) begin
        skp_wait_q <= 1'b1;
      end
      if (event_skp || event_unmatched || event_realign) begin
        skp_wait_q <= 1'b0;
      end

      // Loss window
      if (counted) begin
        blocks_q <= blocks_q + 6'd1;
        errors_q <= errors_next;
      end
      if (pend_q && pend_count_q) begin
        blocks_q <= blocks_q + 6'd1;
        errors_q <= errors_base;
      end

      // The 64th header of a new 64b/66b lock
      if (confirm_q && have_start_q && event_normal) begin
        confirm_q <= 1'b0;
      end

      // Lock loss
      if (loss || confirm_fail) begin
        locked_q     <= 1'b0;
        have_start_q <= 1'b0;
        gap_q        <= 1'b1;
        errors_q     <= 5'd0;
        blocks_q     <= 6'd0;
      end

      // Lock gain and realignment
      if (event_realign || event_skp) begin
        locked_q   <= 1'b1;
        boundary_q <= event_position;
        hold_q     <= 1'b1;
      end
      if (event_realign) begin
        gap_q <= 1'b0;
      end
      if (event_realign && !locked_q) begin
        blocks_q <= 6'd0;
        errors_q <= 5'd0;
      end
      if (second_any) begin
        locked_q        <= 1'b1;
        boundary_q      <= second_position;
        hold_q          <= 1'b1;
        have_start_q    <= 1'b1;
        start_pending_q <= second_at_newest;
        gap_q           <= 1'b0;
        skp_wait_q      <= 1'b0;
        pend_q          <= 1'b1;
        pend_count_q    <= ~loss;
      end
      if (base_r_on && !locked_q && run_hit) begin
        locked_q     <= 1'b1;
        boundary_q   <= run_boundary;
        hold_q       <= 1'b1;
        have_start_q <= 1'b0;
        gap_q        <= 1'b1;
        blocks_q     <= 6'd0;
        errors_q     <= 5'd0;
        confirm_q    <= 1'b1;
      end
    end
  end

  // Block starts. The start of a held SKP head is kept aside, and start_q
  // goes on to the block after it.
  always_ff @(posedge clk) begin
    if (second_any && !second_at_newest) begin
      start_q <= {cycle_q, second_next_time};
    end else if (event_any && !event_unmatched && !event_at_newest) begin
      start_q <= {cycle_q, next_time};
    end else if (start_pending_q && count_q != 4'd0) begin
      start_q <= {cycle_q, first_time_q};
    end
  end

  always_ff @(posedge clk) begin
    if (event_suppress) begin
      wait_start_q <= start_q;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bl_valid   <= 1'b0;
      bl_realign <= 1'b0;
      bl_eieos   <= 1'b0;
      bl_skp     <= 1'b0;
      bl_lock    <= 1'b0;
    end else begin
      bl_valid   <= ((event_any & emit & have_start_q & ~loss & ~confirm_fail) | event_realign | pend_q) & ~restart;
      bl_realign <= event_realign | pend_q;
      bl_eieos   <= pend_q ? pend_eieos_q : pcie_on & event_eieos & (event_normal | event_realign);
      bl_skp     <= pend_q ? ~pend_eieos_q : event_skp | (event_realign & ~event_eieos);
      bl_lock    <= locked_q;
    end
  end

  always_ff @(posedge clk) begin
    bl_mode <= cfg_mode;
    if (pend_q) begin
      bl_block <= pend_eieos_q ? EIEOS : skp_block;
      bl_time  <= pend_start_q;
      bl_gap   <= 1'b1;
    end else begin
      bl_block <= (event_skp | (event_realign & ~event_eieos) | event_unmatched) ? skp_block : event_block;
      bl_time  <= event_realign ? found_start : skp_wait_q ? wait_start_q : start_q;
      bl_gap   <= gap_q | event_realign;
    end
    bl_skp_field <= skp_field;
  end

endmodule
