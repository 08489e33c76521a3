// ============================================================================
// strg_block_decode.sv  Block type and marker classification
// ============================================================================

module strg_block_decode
  import strg_pkg::MODE_40GBASE;
  import strg_pkg::MODE_PCIE;
  import strg_pkg::TYPE_DATA;
  import strg_pkg::TYPE_CONTROL;
  import strg_pkg::TYPE_MARKER;
  import strg_pkg::TYPE_ORDERED_SET;
  import strg_pkg::TYPE_EIEOS;
  import strg_pkg::TYPE_SKP;
  import strg_pkg::TYPE_INVALID;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ds_valid,
  input  logic [129:0] ds_block,
  input  logic [25:0]  ds_time,
  input  logic         ds_gap,
  input  logic         ds_eieos,
  input  logic         ds_skp,
  input  logic         ds_marker,
  input  logic [1:0]   ds_mode,

  output logic         dc_valid,
  output logic [129:0] dc_block,
  output logic [2:0]   dc_type,
  output logic         dc_marker,
  output logic         dc_gap,
  output logic [25:0]  dc_time
);

  // --------------------------------------------------------------------------
  // Type
  // --------------------------------------------------------------------------

  logic [2:0] block_type;
  logic       deskew_marker;

  always_comb begin
    if (ds_block[1:0] == 2'b10) begin
      block_type = TYPE_DATA;
    end else if (ds_block[1:0] == 2'b01) begin
      if (ds_mode == MODE_PCIE) begin
        if (ds_eieos) begin
          block_type = TYPE_EIEOS;
        end else if (ds_skp) begin
          block_type = TYPE_SKP;
        end else begin
          block_type = TYPE_ORDERED_SET;
        end
      end else if (ds_mode == MODE_40GBASE && ds_marker) begin
        block_type = TYPE_MARKER;
      end else begin
        block_type = TYPE_CONTROL;
      end
    end else begin
      block_type = TYPE_INVALID;
    end
  end

  assign deskew_marker = (block_type == TYPE_MARKER)
                       | (block_type == TYPE_EIEOS)
                       | (block_type == TYPE_SKP);

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic gated_clk;

  strg_clock_gate u_gate (
    .clk       (clk),
    .enable    (ds_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dc_valid <= 1'b0;
    end else begin
      dc_valid <= ds_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    dc_block  <= ds_block;
    dc_type   <= block_type;
    dc_marker <= deskew_marker;
    dc_gap    <= ds_gap;
    dc_time   <= ds_time;
  end

endmodule
