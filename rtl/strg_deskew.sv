// ============================================================================
// strg_deskew.sv  Link deskew at common alignment markers
// ============================================================================

module strg_deskew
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
  output logic [31:0]                        deskew_reg_rdata,
  input  logic                               core_load_pulse,

  input  logic [LANES-1:0]                   port_valid,
  input  logic [LANES-1:0]                   port_ready,
  input  logic [LANES-1:0]                   port_lock,
  input  logic [LANES-1:0][BLOCK_BITS-1:0]   port_block,
  input  logic [LANES-1:0][2:0]              port_type,
  input  logic [LANES-1:0]                   port_marker,
  input  logic [LANES-1:0]                   port_gap,
  input  logic [LANES-1:0][TIME_BITS-1:0]    port_time,
  output logic [LANES-1:0]                   port_take,

  output logic [LANES-1:0]                   slot_valid,
  output logic [LANES-1:0]                   slot_discard,
  output logic [LANES-1:0]                   slot_member,
  output logic [LANES-1:0][BLOCK_BITS-1:0]   slot_block,
  output logic [LANES-1:0][2:0]              slot_type,
  output logic [LANES-1:0]                   slot_marker,
  output logic [LANES-1:0]                   slot_gap,
  output logic [LANES-1:0][TIME_BITS-1:0]    slot_time,
  output logic [15:0]                        slot_count,

  output logic [LANES-1:0]                   link_members,
  output logic [1:0]                         link_coding,
  output logic                               link_aligned,
  output logic                               link_skew_seen,
  output logic                               link_realigned,
  output logic [LANES-1:0]                   link_present
);

  localparam int SKEW_LIMIT   = EB_DEPTH - 4;
  localparam int TIMEOUT_BITS = 14;

  // SKEW_LIMIT + 1 blocks in core cycles, rounded up: 6.4 ns blocks at
  // 10.3125 Gb/s for 40GBASE-R, 16.25 ns blocks at 8 GT/s for 128b/130b
  localparam int LOCK_WAIT_40G  = ((SKEW_LIMIT + 1) * 32 + 4) / 5;
  localparam int LOCK_WAIT_PCIE = ((SKEW_LIMIT + 1) * 65 + 3) / 4;

  // --------------------------------------------------------------------------
  // LINK register, staging and core shadow
  // --------------------------------------------------------------------------

  logic [9:0] link_stage_q;
  logic [9:0] link_shadow_q;
  logic       link_select;

  assign link_select = (reg_addr == 8'h04);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      link_stage_q <= '0;
    end else if (reg_write && link_select) begin
      link_stage_q <= reg_wdata[9:0];
    end
  end

  assign deskew_reg_rdata = link_select ? {22'd0, link_stage_q} : 32'd0;

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      link_shadow_q <= '0;
    end else if (core_load_pulse) begin
      link_shadow_q <= link_stage_q;
    end
  end

  logic             link_change;
  logic             link_active;
  logic [LANES-1:0] member;

  assign link_members = link_shadow_q[7:0];
  assign link_coding  = link_shadow_q[9:8];
  assign link_change  = core_load_pulse && (link_stage_q != link_shadow_q);
  assign link_active  = (link_coding == 2'd1 || link_coding == 2'd2) && (link_members != '0);
  assign member       = link_active ? link_members : '0;

  // --------------------------------------------------------------------------
  // Transport registers
  // --------------------------------------------------------------------------

  logic [LANES-1:0]                 hold_valid_q;
  logic [LANES-1:0][BLOCK_BITS-1:0] hold_block_q;
  logic [LANES-1:0][2:0]            hold_type_q;
  logic [LANES-1:0]                 hold_marker_q;
  logic [LANES-1:0]                 hold_gap_q;
  logic [LANES-1:0][TIME_BITS-1:0]  hold_time_q;
  logic [LANES-1:0]                 take;

  assign port_take = port_valid & ~hold_valid_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hold
    logic hold_clk;

    always_ff @(posedge clk) begin
      if (!rst_n || !port_ready[lane]) begin
        hold_valid_q[lane] <= 1'b0;
      end else if (port_take[lane]) begin
        hold_valid_q[lane] <= 1'b1;
      end else if (take[lane]) begin
        hold_valid_q[lane] <= 1'b0;
      end
    end

    strg_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (port_take[lane]),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    logic [BLOCK_BITS-1:0] block_q;
    logic [2:0]            type_q;
    logic                  marker_q;
    logic                  gap_q;
    logic [TIME_BITS-1:0]  time_q;

    always_ff @(posedge hold_clk) begin
      block_q  <= port_block[lane];
      type_q   <= port_type[lane];
      marker_q <= port_marker[lane];
      gap_q    <= port_gap[lane];
      time_q   <= port_time[lane];
    end

    assign hold_block_q[lane]  = block_q;
    assign hold_type_q[lane]   = type_q;
    assign hold_marker_q[lane] = marker_q;
    assign hold_gap_q[lane]    = gap_q;
    assign hold_time_q[lane]   = time_q;
  end

  // --------------------------------------------------------------------------
  // Slot decision
  // --------------------------------------------------------------------------

  logic             aligned_q;
  logic [LANES-1:0] present;
  logic [LANES-1:0] held;
  logic [LANES-1:0] discard;
  logic             any_held;
  logic             all_held;
  logic             all_present;
  logic             slot_markers_mixed;
  logic             slot_gap_seen;
  logic             member_absent;
  logic             member_lost;
  logic             discard_gap;
  logic             skew_over;
  logic             timed_out;
  logic             timed_out_q;
  logic             lock_wait_q;
  logic             lock_wait_over;
  logic             wait_past_40g_q;
  logic             wait_past_pcie_q;
  logic             wait_clear;
  logic             kind_q;

  logic [LANES-1:0]         new_lock_q;
  logic [LANES-1:0]         count_over;
  logic [LANES-1:0]         skew_full_q;
  logic                     skew_clear;

  logic [LANES-1:0][3:0]    skew_count_q;
  logic [TIMEOUT_BITS-1:0]  wait_count_q;

  assign present       = hold_valid_q & member;
  assign held          = present & hold_marker_q;
  assign discard       = present & ~hold_marker_q;
  assign any_held      = |held;
  assign all_held      = (held == member);
  assign all_present   = (present == member);
  assign member_absent = |(member & ~port_ready);
  assign member_lost   = |(member & ~(port_ready & port_lock));

  assign slot_markers_mixed = |(present & hold_marker_q) && !(&(~member | hold_marker_q));
  assign slot_gap_seen      = |(present & hold_gap_q);
  assign timed_out          = timed_out_q;

  // Gap outside a member's first blocks after lock
  assign discard_gap = |(discard & hold_gap_q & ~new_lock_q);

  // Markers held while a member has no lock wait for its lock block for
  // SKEW_LIMIT + 1 blocks at most, so that no held member's buffer fills.
  assign lock_wait_over = lock_wait_q && (link_coding == 2'd2 ? wait_past_pcie_q : wait_past_40g_q);

  // Marker kinds
  logic [LANES-1:0] held_kind;
  logic [LANES-1:0] other_kind;
  logic [LANES-1:0] kind_drop;
  logic             kinds_mixed;
  logic             keep_other;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_kind
    assign held_kind[lane] = hold_type_q[lane][0];
  end

  // EIEOS and SKP differ in type bit 0. Markers of two kinds are of
  // different rows, so the kind that arrived last is dropped, unless one of
  // its markers carries eb_gap: that lane cannot present the earlier rows.
  assign kinds_mixed = |(held & held_kind) && |(held & ~held_kind);
  assign other_kind  = held & (held_kind ^ {LANES{kind_q}});
  assign keep_other  = |(other_kind & hold_gap_q);
  assign kind_drop   = !kinds_mixed ? '0 : (keep_other ? (held & ~other_kind) : other_kind);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_over
    assign count_over[lane] = any_held && discard[lane] && skew_full_q[lane];
  end

  // A member that has held no marker since it gained lock may have locked
  // after its own copy of the held marker, so its count beyond the range
  // restarts the hunt without the skew flag.
  assign skew_over = |(count_over & ~new_lock_q);

  // Outcome of this cycle for the link
  logic hunt_align;
  logic hunt_restart;
  logic slot_good;
  logic slot_bad;
  logic leave;
  logic link_take_all;
  logic link_pass;

  assign hunt_align   = !aligned_q && link_active && all_held && !kinds_mixed && !member_lost;
  assign hunt_restart = !aligned_q && any_held && (!all_held || kinds_mixed || lock_wait_q) &&
                        (|count_over || discard_gap || timed_out || lock_wait_over);
  assign slot_good    = aligned_q && all_present && !slot_markers_mixed && !slot_gap_seen;
  assign slot_bad     = aligned_q && all_present && (slot_markers_mixed || slot_gap_seen);
  assign leave        = link_change || member_absent || (aligned_q && member_lost) || slot_bad ||
                        (aligned_q && timed_out);

  assign link_pass     = !link_change && !member_lost && (hunt_align || slot_good);
  assign link_take_all = hunt_align || hunt_restart || slot_good || leave;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!member[lane]) begin
        take[lane] = hold_valid_q[lane];
      end else if (link_take_all) begin
        take[lane] = hold_valid_q[lane];
      end else if (!aligned_q) begin
        take[lane] = discard[lane] || kind_drop[lane];
      end else begin
        take[lane] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Link state
  // --------------------------------------------------------------------------

  logic        skew_seen_q;
  logic        realigned_q;
  logic        aligned_once_q;
  logic [15:0] slot_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_q    <= 1'b0;
      slot_count_q <= '0;
    end else if (leave) begin
      aligned_q    <= 1'b0;
    end else if (hunt_align) begin
      aligned_q    <= 1'b1;
      slot_count_q <= '0;
    end else if (slot_good) begin
      slot_count_q <= slot_count_q + 16'd1;
    end
  end

  // The slot decision reads each count's compares from registers that are
  // decided with the count, one cycle ahead of their use: skew_full_q is
  // skew_count_q == SKEW_LIMIT, timed_out_q is &wait_count_q, and
  // wait_past_*_q is wait_count_q >= the lock wait of each coding.
  assign skew_clear = !any_held || link_take_all || (kinds_mixed && keep_other);

  always_ff @(posedge clk) begin
    if (!rst_n || skew_clear) begin
      skew_count_q <= '0;
      skew_full_q  <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (discard[lane]) begin
          skew_count_q[lane] <= skew_count_q[lane] + 4'd1;
          skew_full_q[lane]  <= skew_count_q[lane] == 4'(SKEW_LIMIT - 1);
        end
      end
    end
  end

  // A block held longer than 2^14 cycles is dropped. This bounds the age of
  // every block that reaches the matcher, which the 26-bit times rely on.
  assign wait_clear = present == '0 || link_take_all || (kinds_mixed && keep_other) ||
                      (!aligned_q && !any_held);

  always_ff @(posedge clk) begin
    if (!rst_n || wait_clear) begin
      wait_count_q     <= '0;
      timed_out_q      <= 1'b0;
      wait_past_40g_q  <= 1'b0;
      wait_past_pcie_q <= 1'b0;
    end else begin
      wait_count_q     <= wait_count_q + 1'b1;
      timed_out_q      <= wait_count_q == {{(TIMEOUT_BITS-1){1'b1}}, 1'b0};
      wait_past_40g_q  <= !(&wait_count_q) && wait_count_q >= TIMEOUT_BITS'(LOCK_WAIT_40G - 1);
      wait_past_pcie_q <= !(&wait_count_q) && wait_count_q >= TIMEOUT_BITS'(LOCK_WAIT_PCIE - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_wait_q <= 1'b0;
    end else if ((member & ~port_lock) != '0) begin
      lock_wait_q <= 1'b1;
    end else if (link_take_all || !any_held) begin
      lock_wait_q <= 1'b0;
    end
  end

  // Members without a held marker since lock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_lock_q <= '0;
    end else begin
      new_lock_q <= (member & ~port_lock) | (new_lock_q & member & ~held & ~count_over);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_q <= 1'b0;
    end else begin
      kind_q <= |(held & ~kind_drop & held_kind);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skew_seen_q    <= 1'b0;
      realigned_q    <= 1'b0;
      aligned_once_q <= 1'b0;
    end else if (core_load_pulse) begin
      skew_seen_q    <= 1'b0;
      realigned_q    <= 1'b0;
      aligned_once_q <= (aligned_q || hunt_align) && !link_change;
    end else begin
      if (hunt_restart && skew_over) begin
        skew_seen_q <= 1'b1;
      end
      if (hunt_align) begin
        aligned_once_q <= 1'b1;
        if (aligned_once_q) begin
          realigned_q <= 1'b1;
        end
      end
    end
  end

  assign link_aligned   = aligned_q;
  assign link_skew_seen = skew_seen_q;
  assign link_realigned = realigned_q;
  assign link_present   = member & port_ready;

  // --------------------------------------------------------------------------
  // Slot register
  // --------------------------------------------------------------------------

  logic [LANES-1:0] pass;
  logic [LANES-1:0] slot_valid_q;
  logic [LANES-1:0] slot_discard_q;
  logic [LANES-1:0] slot_member_q;
  logic [15:0]      slot_count_out_q;

  assign pass = (take & ~member) | (take & member & {LANES{link_pass}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q   <= '0;
      slot_discard_q <= '0;
    end else begin
      slot_valid_q   <= pass;
      slot_discard_q <= take & ~pass;
    end
  end

  always_ff @(posedge clk) begin
    slot_member_q    <= member;
    slot_count_out_q <= hunt_align ? 16'd0 : slot_count_q + 16'(aligned_q);
  end

  // Discarded blocks are loaded too, without slot_valid, because the link
  // descrambler needs the last member's block before its marker. The slot
  // clock gate opens on a held block, which every take has, and take
  // selects the load at the registers' data inputs: the gate's clock is
  // early, and its enable gets only what is left of the cycle after that.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_slot
    logic slot_clk;

    strg_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (hold_valid_q[lane]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [BLOCK_BITS-1:0] block_q;
    logic [2:0]            type_q;
    logic                  marker_q;
    logic                  gap_q;
    logic [TIME_BITS-1:0]  time_q;

    always_ff @(posedge slot_clk) begin
      if (take[lane]) begin
        block_q  <= hold_block_q[lane];
        type_q   <= hold_type_q[lane];
        marker_q <= hold_marker_q[lane];
        gap_q    <= hold_gap_q[lane];
        time_q   <= hold_time_q[lane];
      end
    end

    assign slot_block[lane]  = block_q;
    assign slot_type[lane]   = type_q;
    assign slot_marker[lane] = marker_q;
    assign slot_gap[lane]    = gap_q;
    assign slot_time[lane]   = time_q;
  end

  assign slot_valid   = slot_valid_q;
  assign slot_discard = slot_discard_q;
  assign slot_member  = slot_member_q;
  assign slot_count   = slot_count_out_q;

endmodule
