// ============================================================================
// strg_sequencer.sv  A-then-B trigger and history write
// ============================================================================

module strg_sequencer
  import strg_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               cfg_rst_n,
  input  logic                               scan_en,

  input  logic                               hclk,
  input  logic                               hresetn,
  input  logic                               reg_write,
  input  logic [9:2]                         reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                        reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                        sequencer_reg_rdata,
  input  logic                               core_load_pulse,

  input  logic [63:0]                        core_time,

  input  logic [LANES-1:0]                   slot_valid,
  input  logic [LANES-1:0]                   slot_member,
  input  logic [LANES-1:0][TIME_BITS-1:0]    slot_time,

  input  logic [LANES-1:0]                   match_valid,
  input  logic [LANES-1:0]                   match_member,
  input  logic [LANES-1:0][BLOCK_BITS-1:0]   match_block,
  input  logic [LANES-1:0][2:0]              match_type,
  input  logic [LANES-1:0]                   match_marker,
  input  logic [LANES-1:0]                   match_gap,
  input  logic [LANES-1:0][TIME_BITS-1:0]    match_time,
  input  logic [15:0]                        match_slot_count,
  input  logic [LANES-1:0][3:0]              match_hits,

  output logic [LANES-1:0]                   hist_wr_valid,
  output logic [LANES-1:0][255:0]            hist_wr_data,
  output logic [LANES-1:0]                   hist_wr_trigger,
  output logic                               hist_arm,
  output logic                               hist_disarm,
  output logic                               hist_rearm,
  output logic [7:0]                         post_count,

  output logic                               trig_valid,
  output logic [15:0]                        trig_fine,

  output logic                               seq_armed,
  output logic                               seq_a_seen,
  output logic                               seq_triggered,
  output logic [2:0]                         seq_trigger_lane,
  output logic [63:0]                        seq_trigger_time,
  output logic [15:0]                        seq_trigger_fine
);

  // --------------------------------------------------------------------------
  // SEQ, WINDOW and POST, staging and core shadow
  // --------------------------------------------------------------------------

  logic [9:0]  seq_stage_q;
  logic [15:0] window_stage_q;
  logic [7:0]  post_stage_q;
  logic        seq_select;
  logic        window_select;
  logic        post_select;

  assign seq_select    = (reg_addr == 8'h05);
  assign window_select = (reg_addr == 8'h06);
  assign post_select   = (reg_addr == 8'h07);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      seq_stage_q    <= '0;
      window_stage_q <= '0;
      post_stage_q   <= '0;
    end else if (reg_write) begin
      if (seq_select) begin
        seq_stage_q <= reg_wdata[9:0];
      end
      if (window_select) begin
        window_stage_q <= reg_wdata[15:0];
      end
      if (post_select) begin
        post_stage_q <= reg_wdata[7:0];
      end
    end
  end

  always_comb begin
    sequencer_reg_rdata = '0;
    if (seq_select) begin
      sequencer_reg_rdata = {22'd0, seq_stage_q};
    end else if (window_select) begin
      sequencer_reg_rdata = {16'd0, window_stage_q};
    end else if (post_select) begin
      sequencer_reg_rdata = {24'd0, post_stage_q};
    end
  end

  logic [3:0]  a_patterns_q;
  logic [3:0]  b_patterns_q;
  logic        b_alone_q;
  logic [15:0] window_q;
  logic [7:0]  post_q;
  logic        arm_shadow_q;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      a_patterns_q <= '0;
      b_patterns_q <= '0;
      b_alone_q    <= 1'b0;
      window_q     <= '0;
      post_q       <= '0;
      arm_shadow_q <= 1'b0;
    end else if (core_load_pulse) begin
      a_patterns_q <= seq_stage_q[3:0];
      b_patterns_q <= seq_stage_q[7:4];
      b_alone_q    <= seq_stage_q[8];
      window_q     <= window_stage_q;
      post_q       <= post_stage_q;
      arm_shadow_q <= seq_stage_q[9];
    end
  end

  assign post_count = post_q;

  // --------------------------------------------------------------------------
  // Latest member time of each slot
  // --------------------------------------------------------------------------

  // Times of one slot lie well within 2^25 units of each other, so the
  // sign of the 26-bit difference orders them.
  function automatic logic later_of(input logic a_valid, input logic [TIME_BITS-1:0] a_time,
                                    input logic b_valid, input logic [TIME_BITS-1:0] b_time);
    logic [TIME_BITS-1:0] difference;
    difference = b_time - a_time;
    if (!a_valid) begin
      return 1'b1;
    end else if (!b_valid) begin
      return 1'b0;
    end
    return !difference[TIME_BITS-1];
  endfunction

  logic [LANES-1:0]                  slot_in_link;
  logic [3:0]                        pair_valid_q;
  logic [3:0][TIME_BITS-1:0]         pair_time_q;
  logic [1:0]                        quad_valid_q;
  logic [1:0][TIME_BITS-1:0]         quad_time_q;
  logic [TIME_BITS-1:0]              link_latest_time;

  assign slot_in_link = slot_valid & slot_member;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_valid_q[pair] <= slot_in_link[2*pair] || slot_in_link[2*pair+1];
      if (later_of(slot_in_link[2*pair], slot_time[2*pair], slot_in_link[2*pair+1], slot_time[2*pair+1])) begin
        pair_time_q[pair] <= slot_time[2*pair+1];
      end else begin
        pair_time_q[pair] <= slot_time[2*pair];
      end
    end
    for (int quad = 0; quad < 2; quad++) begin
      quad_valid_q[quad] <= pair_valid_q[2*quad] || pair_valid_q[2*quad+1];
      if (later_of(pair_valid_q[2*quad], pair_time_q[2*quad], pair_valid_q[2*quad+1], pair_time_q[2*quad+1])) begin
        quad_time_q[quad] <= pair_time_q[2*quad+1];
      end else begin
        quad_time_q[quad] <= pair_time_q[2*quad];
      end
    end
  end

  assign link_latest_time = later_of(quad_valid_q[0], quad_time_q[0], quad_valid_q[1], quad_time_q[1])
                          ? quad_time_q[1] : quad_time_q[0];

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  logic [LANES-1:0] a_hit;
  logic [LANES-1:0] b_hit;
  logic [2:0]       a_first;
  logic [2:0]       b_first;

  always_comb begin
    a_first = '0;
    b_first = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      a_hit[lane] = match_valid[lane] && |(match_hits[lane] & a_patterns_q);
      b_hit[lane] = match_valid[lane] && |(match_hits[lane] & b_patterns_q);
      if (a_hit[lane]) begin
        a_first = 3'(lane);
      end
      if (b_hit[lane]) begin
        b_first = 3'(lane);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer state
  // --------------------------------------------------------------------------

  logic        armed_q;
  logic        a_seen_q;
  logic [2:0]  a_lane_q;
  logic [15:0] window_count_q;
  logic        triggered_q;
  logic [16:0] window_count_next;
  logic        within_window;
  logic        trigger;
  logic        arm_now;
  logic        disarm_now;

  assign arm_now           = core_load_pulse && seq_stage_q[9];
  assign disarm_now        = core_load_pulse && !seq_stage_q[9];
  // One bit wider than WINDOW, so a count past FFFFh ends the window.
  assign window_count_next = {1'b0, window_count_q} + 17'(match_valid[a_lane_q]);
  assign within_window     = (window_q == '0) || (window_count_next <= {1'b0, window_q});
  assign trigger           = !core_load_pulse && armed_q && (b_hit != '0)
                             && (b_alone_q || (a_seen_q && within_window));

  // A core reset leaves the sequencer as the last apply set it, so armed_q
  // takes the arm shadow, which only the configuration reset clears.
  // cfg_rst_n is gated in as well because the shadow clears one edge late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q        <= arm_shadow_q && cfg_rst_n;
      a_seen_q       <= 1'b0;
      a_lane_q       <= '0;
      window_count_q <= '0;
      triggered_q    <= 1'b0;
    end else if (core_load_pulse) begin
      armed_q  <= arm_now;
      a_seen_q <= 1'b0;
      if (arm_now) begin
        triggered_q <= 1'b0;
      end
    end else if (trigger) begin
      armed_q     <= 1'b0;
      a_seen_q    <= 1'b0;
      triggered_q <= 1'b1;
    end else if (armed_q) begin
      if (a_hit != '0) begin
        a_seen_q       <= 1'b1;
        a_lane_q       <= a_first;
        window_count_q <= '0;
      end else if (a_seen_q && !within_window) begin
        a_seen_q <= 1'b0;
      end else if (a_seen_q) begin
        window_count_q <= window_count_next[15:0];
      end
    end
  end

  assign seq_armed     = armed_q;
  assign seq_a_seen    = a_seen_q;
  assign seq_triggered = triggered_q;

  // --------------------------------------------------------------------------
  // Trigger output
  // --------------------------------------------------------------------------

  logic                 trigger_q;
  logic [2:0]           trigger_lane_q;
  logic [TIME_BITS-1:0] trigger_time_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger_q <= 1'b0;
    end else begin
      trigger_q <= trigger;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger_lane_q <= '0;
      trigger_time_q <= '0;
    end else if (trigger) begin
      trigger_lane_q <= b_first;
      trigger_time_q <= match_member[b_first] ? link_latest_time : match_time[b_first];
    end
  end

  assign seq_trigger_lane = trigger_lane_q;

  // trig_fine counts to the edge that loads the output register, one cycle
  // after the core_time value seen here.
  logic [TIME_BITS-1:0] fine_full;
  logic [15:0]          fine;
  logic                 trigger_borrow;
  logic [63:0]          trigger_time_full;

  assign fine_full         = core_time[TIME_BITS-1:0] + TIME_BITS'(1024) - trigger_time_q;
  assign fine              = (fine_full[TIME_BITS-1:16] != '0) ? 16'hFFFF : fine_full[15:0];
  assign trigger_borrow    = trigger_time_q > core_time[TIME_BITS-1:0];
  assign trigger_time_full = {core_time[63:TIME_BITS] - (64-TIME_BITS)'(trigger_borrow), trigger_time_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_valid <= 1'b0;
      trig_fine  <= '0;
    end else begin
      trig_valid <= trigger_q;
      trig_fine  <= trigger_q ? fine : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_trigger_time <= '0;
      seq_trigger_fine <= '0;
    end else if (trigger_q) begin
      seq_trigger_time <= trigger_time_full;
      seq_trigger_fine <= fine;
    end
  end

  // --------------------------------------------------------------------------
  // History write
  // --------------------------------------------------------------------------

  logic [LANES-1:0] write_q;
  logic             trigger_write_q;
  logic             arm_q;
  logic             disarm_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q         <= '0;
      trigger_write_q <= 1'b0;
      arm_q           <= 1'b0;
      disarm_q        <= 1'b0;
    end else begin
      write_q         <= core_load_pulse ? '0 : match_valid;
      trigger_write_q <= trigger;
      arm_q           <= arm_now;
      disarm_q        <= disarm_now;
    end
  end

  assign hist_wr_valid   = write_q;
  assign hist_wr_trigger = {LANES{trigger_write_q}};
  assign hist_arm        = arm_q;
  assign hist_disarm     = disarm_q;
  assign hist_rearm      = arm_shadow_q && cfg_rst_n;

  // The history takes an entry only in the cycle after the match, when every
  // lane written reads the same upper time and slot count, so these are
  // registered once for all lanes.
  logic [63-TIME_BITS:0] time_high_q;
  logic [63-TIME_BITS:0] time_high_less_q;
  logic [15:0]           entry_slot_count_q;

  always_ff @(posedge clk) begin
    time_high_q        <= core_time[63:TIME_BITS];
    time_high_less_q   <= core_time[63:TIME_BITS] - 1'b1;
    entry_slot_count_q <= match_slot_count;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_entry
    logic                  entry_clk;
    logic [BLOCK_BITS-1:0] block_q;
    logic [2:0]            type_q;
    logic                  marker_q;
    logic                  gap_q;
    logic                  trigger_block_q;
    logic                  a_hit_q;
    logic [3:0]            hits_q;
    logic                  member_q;
    logic                  borrow_q;
    logic [TIME_BITS-1:0]  time_q;
    logic [15:0]           slot_count;
    logic [63:0]           entry_time;

    strg_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (match_valid[lane]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      block_q         <= match_block[lane];
      type_q          <= match_type[lane];
      marker_q        <= match_marker[lane];
      gap_q           <= match_gap[lane];
      trigger_block_q <= trigger && (b_first == 3'(lane) || (match_member[b_first] && match_member[lane]));
      a_hit_q         <= a_hit[lane];
      hits_q          <= match_hits[lane];
      member_q        <= match_member[lane];
      borrow_q        <= match_time[lane] > core_time[TIME_BITS-1:0];
      time_q          <= match_time[lane];
    end

    assign slot_count = member_q ? entry_slot_count_q : 16'd0;
    assign entry_time = {borrow_q ? time_high_less_q : time_high_q, time_q};

    assign hist_wr_data[lane] = {32'd0,
                                 entry_time,
                                 slot_count, hits_q, a_hit_q, 3'(lane), trigger_block_q,
                                 gap_q, marker_q, type_q, block_q[129:128],
                                 block_q[127:0]};
  end

endmodule
