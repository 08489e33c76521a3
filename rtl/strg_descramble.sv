// ============================================================================
// strg_descramble.sv  Payload descramblers and alignment-marker match
// ============================================================================

module strg_descramble
  import strg_pkg::MODE_10GBASE;
  import strg_pkg::MODE_40GBASE;
  import strg_pkg::MODE_PCIE;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [22:0]  cfg_seed,
  input  logic [23:0]  cfg_marker,

  input  logic         bl_valid,
  input  logic [129:0] bl_block,
  input  logic [25:0]  bl_time,
  input  logic         bl_gap,
  input  logic         bl_eieos,
  input  logic         bl_skp,
  input  logic [22:0]  bl_skp_field,
  input  logic         bl_realign,
  input  logic         bl_lock,
  input  logic [1:0]   bl_mode,

  output logic         ds_valid,
  output logic [129:0] ds_block,
  output logic [25:0]  ds_time,
  output logic         ds_gap,
  output logic         ds_eieos,
  output logic         ds_skp,
  output logic         ds_marker,
  output logic [1:0]   ds_mode
);

  // --------------------------------------------------------------------------
  // 128b/130b LFSR tables
  // --------------------------------------------------------------------------

  // Galois form of X^23 + X^21 + X^16 + X^8 + X^5 + X^2 + 1. Bit 22 is the
  // output, and each step shifts left and folds bit 22 into the taps.
  localparam logic [22:0] LFSR_TAPS = 23'h210125;

  function automatic logic [22:0] lfsr_step(logic [22:0] state);
    return {state[21:0], 1'b0} ^ (state[22] ? LFSR_TAPS : 23'd0);
  endfunction

  // Key bit j and the state after 128 steps, each as a mask of state bits
  function automatic logic [128*23-1:0] key_masks();
    logic [128*23-1:0] masks;
    logic [22:0]       state;
    masks = '0;
    for (int b = 0; b < 23; b++) begin
      state    = '0;
      state[b] = 1'b1;
      for (int j = 0; j < 128; j++) begin
        masks[23 * j + b] = state[22];
        state = lfsr_step(state);
      end
    end
    return masks;
  endfunction

  function automatic logic [23*23-1:0] advance_masks();
    logic [23*23-1:0] masks;
    logic [22:0]      state;
    masks = '0;
    for (int b = 0; b < 23; b++) begin
      state    = '0;
      state[b] = 1'b1;
      for (int j = 0; j < 128; j++) begin
        state = lfsr_step(state);
      end
      for (int k = 0; k < 23; k++) begin
        masks[23 * k + b] = state[k];
      end
    end
    return masks;
  endfunction

  localparam logic [128*23-1:0] KEY_MASKS     = key_masks();
  localparam logic [23*23-1:0]  ADVANCE_MASKS = advance_masks();

  // --------------------------------------------------------------------------
  // Block class
  // --------------------------------------------------------------------------

  logic data_header;
  logic control_header;

  assign data_header    = (bl_block[1:0] == 2'b10);
  assign control_header = (bl_block[1:0] == 2'b01);

  // --------------------------------------------------------------------------
  // 64b/66b self-synchronous descrambler
  // --------------------------------------------------------------------------

  // history_q[0] is the newest received payload bit
  logic [57:0] history_q;
  logic [63:0] base_r_payload;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      logic tap39;
      logic tap58;
      tap39 = (k >= 39) ? bl_block[2 + k - 39] : history_q[38 - k];
      tap58 = (k >= 58) ? bl_block[2 + k - 58] : history_q[57 - k];
      base_r_payload[k] = bl_block[2 + k] ^ tap39 ^ tap58;
    end
  end

  // --------------------------------------------------------------------------
  // 128b/130b additive descrambler
  // --------------------------------------------------------------------------

  logic [22:0]  lfsr_q;
  logic         after_data_q;
  logic [127:0] pcie_payload;
  logic [22:0]  lfsr_advanced;

  always_comb begin
    for (int j = 0; j < 128; j++) begin
      pcie_payload[j] = bl_block[2 + j] ^ (^(lfsr_q & KEY_MASKS[23 * j +: 23]));
    end
    for (int k = 0; k < 23; k++) begin
      lfsr_advanced[k] = ^(lfsr_q & ADVANCE_MASKS[23 * k +: 23]);
    end
  end

  // --------------------------------------------------------------------------
  // Alignment marker, raw block
  // --------------------------------------------------------------------------

  logic marker_match;

  assign marker_match = control_header
                      & (bl_block[25:2] == cfg_marker)
                      & (bl_block[57:34] == ~cfg_marker);

  // --------------------------------------------------------------------------
  // Scrambler state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_q    <= '0;
      lfsr_q       <= cfg_seed;
      after_data_q <= 1'b0;
    end else if (bl_mode == MODE_10GBASE) begin
      if (!bl_lock) begin
        history_q <= '0;
      end else if (bl_valid) begin
        for (int m = 0; m < 58; m++) begin
          history_q[m] <= bl_block[65 - m];
        end
      end
    end else if (bl_mode == MODE_PCIE) begin
      if (bl_valid) begin
        after_data_q <= data_header;
        if (bl_eieos) begin
          lfsr_q <= cfg_seed;
        end else if (bl_skp) begin
          if (after_data_q || bl_realign) begin
            lfsr_q <= bl_skp_field;
          end
        end else begin
          lfsr_q <= lfsr_advanced;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ds_valid <= 1'b0;
    end else begin
      ds_valid <= bl_valid;
    end
  end

  always_ff @(posedge clk) begin
    ds_block  <= bl_block;
    ds_time   <= bl_time;
    ds_gap    <= bl_gap;
    ds_eieos  <= bl_eieos;
    ds_skp    <= bl_skp;
    ds_mode   <= bl_mode;
    ds_marker <= (bl_mode == MODE_40GBASE) & marker_match;
    if (bl_mode == MODE_10GBASE) begin
      ds_block[65:2] <= base_r_payload;
    end else if (bl_mode == MODE_PCIE && data_header) begin
      ds_block[129:2] <= pcie_payload;
    end
  end

endmodule
