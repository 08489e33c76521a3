// ============================================================================
// strg_matcher.sv  Four masked block patterns on every lane
// ============================================================================

module strg_matcher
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
  input  logic [31:0]                        reg_wdata,
  output logic [31:0]                        matcher_reg_rdata,
  input  logic                               core_load_pulse,

  input  logic [LANES-1:0]                   in_valid,
  input  logic [LANES-1:0]                   in_member,
  input  logic [LANES-1:0][BLOCK_BITS-1:0]   in_block,
  input  logic [LANES-1:0][2:0]              in_type,
  input  logic [LANES-1:0]                   in_marker,
  input  logic [LANES-1:0]                   in_gap,
  input  logic [LANES-1:0][TIME_BITS-1:0]    in_time,
  input  logic [15:0]                        in_slot_count,

  output logic [LANES-1:0]                   match_valid,
  output logic [LANES-1:0]                   match_member,
  output logic [LANES-1:0][BLOCK_BITS-1:0]   match_block,
  output logic [LANES-1:0][2:0]              match_type,
  output logic [LANES-1:0]                   match_marker,
  output logic [LANES-1:0]                   match_gap,
  output logic [LANES-1:0][TIME_BITS-1:0]    match_time,
  output logic [15:0]                        match_slot_count,
  output logic [LANES-1:0][3:0]              match_hits
);

  localparam int PATTERNS = 4;
  localparam int WORDS    = 5;
  localparam int GROUPS   = 5;
  localparam int GROUP    = 26;

  // --------------------------------------------------------------------------
  // Staging registers (HCLK)
  // --------------------------------------------------------------------------

  // Word index within a pattern: 0 to 4 value, 8 to 12 mask, 15 PAT_CFG.
  logic [PATTERNS-1:0][WORDS-1:0][31:0] value_stage_q;
  logic [PATTERNS-1:0][WORDS-1:0][31:0] mask_stage_q;
  logic [PATTERNS-1:0][11:0]            cfg_stage_q;

  logic                   pattern_space;
  logic [1:0]             pattern_index;
  logic [3:0]             word_index;

  assign pattern_space = (reg_addr[9:8] == 2'b01);
  assign pattern_index = reg_addr[7:6];
  assign word_index    = reg_addr[5:2];

  for (genvar pattern = 0; pattern < PATTERNS; pattern++) begin : g_stage
    for (genvar word = 0; word < WORDS; word++) begin : g_word
      localparam int USED = (word == WORDS - 1) ? 2 : 32;

      logic value_write;
      logic mask_write;
      logic value_clk;
      logic mask_clk;

      assign value_write = reg_write && pattern_space && pattern_index == 2'(pattern)
                           && word_index == 4'(word);
      assign mask_write  = reg_write && pattern_space && pattern_index == 2'(pattern)
                           && word_index == 4'(word + 8);

      strg_clock_gate u_value_gate (
        .clk       (hclk),
        .enable    (value_write || !hresetn),
        .scan_en   (scan_en),
        .gated_clk (value_clk)
      );

      strg_clock_gate u_mask_gate (
        .clk       (hclk),
        .enable    (mask_write || !hresetn),
        .scan_en   (scan_en),
        .gated_clk (mask_clk)
      );

      logic [USED-1:0] value_q;
      logic [USED-1:0] mask_q;

      always_ff @(posedge value_clk) begin
        if (!hresetn) begin
          value_q <= '0;
        end else begin
          value_q <= reg_wdata[USED-1:0];
        end
      end

      always_ff @(posedge mask_clk) begin
        if (!hresetn) begin
          mask_q <= '0;
        end else begin
          mask_q <= reg_wdata[USED-1:0];
        end
      end

      assign value_stage_q[pattern][word] = 32'(value_q);
      assign mask_stage_q[pattern][word]  = 32'(mask_q);
    end

    logic [11:0] cfg_q;

    always_ff @(posedge hclk) begin
      if (!hresetn) begin
        cfg_q <= '0;
      end else if (reg_write && pattern_space && pattern_index == 2'(pattern)
                   && word_index == 4'd15) begin
        cfg_q <= reg_wdata[11:0];
      end
    end

    assign cfg_stage_q[pattern] = cfg_q;
  end

  always_comb begin
    matcher_reg_rdata = '0;
    if (pattern_space) begin
      if (word_index < 4'(WORDS)) begin
        matcher_reg_rdata = value_stage_q[pattern_index][word_index[2:0]];
      end else if (word_index >= 4'd8 && word_index < 4'(8 + WORDS)) begin
        matcher_reg_rdata = mask_stage_q[pattern_index][3'(word_index - 4'd8)];
      end else if (word_index == 4'd15) begin
        matcher_reg_rdata = {20'd0, cfg_stage_q[pattern_index]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core shadows
  // --------------------------------------------------------------------------

  // The shadow keeps the bits that must be one and the bits that must be
  // zero, so each compared bit costs one AOI22 on the block bit and its
  // inverse.
  logic [PATTERNS-1:0][BLOCK_BITS-1:0] need_one_q;
  logic [PATTERNS-1:0][BLOCK_BITS-1:0] need_zero_q;
  logic [PATTERNS-1:0][LANES-1:0]      lanes_q;
  logic [PATTERNS-1:0][2:0]            pattern_type_q;
  logic [PATTERNS-1:0]                 compare_type_q;

  for (genvar pattern = 0; pattern < PATTERNS; pattern++) begin : g_shadow
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WORDS*32-1:0]   value_words;
    logic [WORDS*32-1:0]   mask_words;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [BLOCK_BITS-1:0] stage_value;
    logic [BLOCK_BITS-1:0] stage_mask;
    logic                  shadow_clk;

    assign value_words = value_stage_q[pattern];
    assign mask_words  = mask_stage_q[pattern];
    assign stage_value = value_words[BLOCK_BITS-1:0];
    assign stage_mask  = mask_words[BLOCK_BITS-1:0];

    strg_clock_gate u_shadow_gate (
      .clk       (clk),
      .enable    (core_load_pulse || !cfg_rst_n),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk)
    );

    logic [BLOCK_BITS-1:0] one_q;
    logic [BLOCK_BITS-1:0] zero_q;
    logic [11:0]           cfg_q;

    always_ff @(posedge shadow_clk) begin
      if (!cfg_rst_n) begin
        one_q  <= '0;
        zero_q <= '0;
        cfg_q  <= '0;
      end else begin
        one_q  <= stage_mask & stage_value;
        zero_q <= stage_mask & ~stage_value;
        cfg_q  <= cfg_stage_q[pattern];
      end
    end

    assign need_one_q[pattern]     = one_q;
    assign need_zero_q[pattern]    = zero_q;
    assign lanes_q[pattern]        = cfg_q[7:0];
    assign pattern_type_q[pattern] = cfg_q[10:8];
    assign compare_type_q[pattern] = cfg_q[11];
  end

  // --------------------------------------------------------------------------
  // Stage 1, bit compare and partial reduction
  // --------------------------------------------------------------------------

  logic [LANES-1:0]                               valid_1_q;
  logic [LANES-1:0]                               member_1_q;
  logic [LANES-1:0][BLOCK_BITS-1:0]               block_1_q;
  logic [LANES-1:0][2:0]                          type_1_q;
  logic [LANES-1:0]                               marker_1_q;
  logic [LANES-1:0]                               gap_1_q;
  logic [LANES-1:0][TIME_BITS-1:0]                time_1_q;
  logic [15:0]                                    slot_count_1_q;
  logic [LANES-1:0][PATTERNS-1:0][GROUPS-1:0]     differ_1_q;
  logic [LANES-1:0][PATTERNS-1:0]                 enabled_1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1_q <= '0;
    end else begin
      valid_1_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_count_1_q <= in_slot_count;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage_1
    logic                                  lane_clk;
    logic [PATTERNS-1:0][GROUPS-1:0]       differ;
    logic [PATTERNS-1:0]                   enabled;

    for (genvar pattern = 0; pattern < PATTERNS; pattern++) begin : g_pattern
      logic [GROUPS*GROUP-1:0] miss;

      assign miss = {{(GROUPS*GROUP-BLOCK_BITS){1'b0}},
                     (need_one_q[pattern] & ~in_block[lane]) | (need_zero_q[pattern] & in_block[lane])};

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        assign differ[pattern][group] = |miss[group*GROUP +: GROUP];
      end

      assign enabled[pattern] = lanes_q[pattern][lane]
                                && (!compare_type_q[pattern] || in_type[lane] == pattern_type_q[pattern]);
    end

    strg_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (in_valid[lane]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    logic                            member_q;
    logic [BLOCK_BITS-1:0]           block_q;
    logic [2:0]                      type_q;
    logic                            marker_q;
    logic                            gap_q;
    logic [TIME_BITS-1:0]            time_q;
    logic [PATTERNS-1:0][GROUPS-1:0] differ_q;
    logic [PATTERNS-1:0]             enabled_q;

    always_ff @(posedge lane_clk) begin
      member_q  <= in_member[lane];
      block_q   <= in_block[lane];
      type_q    <= in_type[lane];
      marker_q  <= in_marker[lane];
      gap_q     <= in_gap[lane];
      time_q    <= in_time[lane];
      differ_q  <= differ;
      enabled_q <= enabled;
    end

    assign member_1_q[lane]  = member_q;
    assign block_1_q[lane]   = block_q;
    assign type_1_q[lane]    = type_q;
    assign marker_1_q[lane]  = marker_q;
    assign gap_1_q[lane]     = gap_q;
    assign time_1_q[lane]    = time_q;
    assign differ_1_q[lane]  = differ_q;
    assign enabled_1_q[lane] = enabled_q;
  end

  // --------------------------------------------------------------------------
  // Stage 2, match result
  // --------------------------------------------------------------------------

  logic [LANES-1:0] valid_2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2_q <= '0;
    end else begin
      valid_2_q <= valid_1_q;
    end
  end

  always_ff @(posedge clk) begin
    match_slot_count <= slot_count_1_q;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage_2
    logic                lane_clk;
    logic [PATTERNS-1:0] hits;

    for (genvar pattern = 0; pattern < PATTERNS; pattern++) begin : g_pattern
      assign hits[pattern] = enabled_1_q[lane][pattern] && differ_1_q[lane][pattern] == '0;
    end

    strg_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (valid_1_q[lane]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    logic                  member_q;
    logic [BLOCK_BITS-1:0] block_q;
    logic [2:0]            type_q;
    logic                  marker_q;
    logic                  gap_q;
    logic [TIME_BITS-1:0]  time_q;
    logic [PATTERNS-1:0]   hits_q;

    always_ff @(posedge lane_clk) begin
      member_q <= member_1_q[lane];
      block_q  <= block_1_q[lane];
      type_q   <= type_1_q[lane];
      marker_q <= marker_1_q[lane];
      gap_q    <= gap_1_q[lane];
      time_q   <= time_1_q[lane];
      hits_q   <= hits;
    end

    assign match_member[lane] = member_q;
    assign match_block[lane]  = block_q;
    assign match_type[lane]   = type_q;
    assign match_marker[lane] = marker_q;
    assign match_gap[lane]    = gap_q;
    assign match_time[lane]   = time_q;
    assign match_hits[lane]   = hits_q;
  end

  assign match_valid = valid_2_q;

endmodule
