// ============================================================================
// strg_interp.sv  Sub-sample crossing time by reciprocal and multiply
// ============================================================================

module strg_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  cfg_threshold,
  input  logic [15:0] cr_decision,
  input  logic [3:0]  cr_valid,
  input  logic [3:0]  cr_rising,
  input  logic [7:0]  cr_offset,
  input  logic        cr_early,
  input  logic [31:0] cr_before,
  input  logic [31:0] cr_after,
  output logic [15:0] it_decision,
  output logic [3:0]  it_valid,
  output logic [39:0] it_time
);

  localparam int SLOTS            = 4;
  localparam int FRACTION_BITS    = 6;
  localparam int RECIP_INDEX_BITS = 6;
  localparam int RECIP_BITS       = 8;
  localparam int NUMERATOR_BITS   = 9;
  localparam int PRODUCT_BITS     = NUMERATOR_BITS + RECIP_BITS;
  localparam int TABLE_SIZE       = 1 << RECIP_INDEX_BITS;
  localparam int BUCKET           = 1 << (7 - RECIP_INDEX_BITS);

  // --------------------------------------------------------------------------
  // Reciprocal table
  // --------------------------------------------------------------------------

  // Entry i serves normalised differences 128 + i*BUCKET to the end of its
  // bucket. The value 2^(RECIP_BITS+8) / (low + high) balances the relative
  // error at both ends of the bucket.
  typedef logic [TABLE_SIZE-1:0][RECIP_BITS-1:0] recip_table_t;

  function automatic recip_table_t build_recip_table();
    recip_table_t table_value;
    for (int i = 0; i < TABLE_SIZE; i++) begin
      int low;
      int high;
      int entry;
      low   = 128 + i * BUCKET;
      high  = low + BUCKET - 1;
      entry = ((1 << (RECIP_BITS + 8)) + (low + high) / 2) / (low + high);
      if (entry > (1 << RECIP_BITS) - 1) begin
        entry = (1 << RECIP_BITS) - 1;
      end
      table_value[i] = RECIP_BITS'(entry);
    end
    return table_value;
  endfunction

  localparam recip_table_t RECIP_TABLE = build_recip_table();

  function automatic logic [2:0] leading_zeros(input logic [7:0] x);
    logic [2:0] count;
    count = 3'd7;
    for (int i = 0; i < 8; i++) begin
      if (x[i]) begin
        count = 3'(7 - i);
      end
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: difference, normalise, look up
  // --------------------------------------------------------------------------

  // The crossing level is threshold + 1/2, halfway between the last code
  // decided as 0 and the first decided as 1. With the numerator kept as
  // 2m+1 the half code is exact.
  logic [7:0]                distance [SLOTS];
  logic [7:0]                span     [SLOTS];
  logic [2:0]                shift    [SLOTS];
  logic [NUMERATOR_BITS-1:0] numerator_norm [SLOTS];
  logic [7:0]                span_norm      [SLOTS];
  logic [RECIP_BITS-1:0]     recip          [SLOTS];

  always_comb begin
    for (int g = 0; g < SLOTS; g++) begin
      if (cr_rising[g]) begin
        distance[g] = cfg_threshold - cr_before[8*g +: 8];
        span[g]     = cr_after[8*g +: 8] - cr_before[8*g +: 8];
      end else begin
        distance[g] = cr_before[8*g +: 8] - cfg_threshold - 8'd1;
        span[g]     = cr_before[8*g +: 8] - cr_after[8*g +: 8];
      end
      shift[g]          = leading_zeros(span[g]);
      numerator_norm[g] = {distance[g], 1'b1} << shift[g];
      span_norm[g]      = span[g] << shift[g];
      recip[g]          = RECIP_TABLE[span_norm[g][6 -: RECIP_INDEX_BITS]];
    end
  end

  logic [3:0]                s1_valid;
  logic [3:0]                s1_interval  [SLOTS];
  logic [NUMERATOR_BITS-1:0] s1_numerator [SLOTS];
  logic [RECIP_BITS-1:0]     s1_recip     [SLOTS];
  logic [15:0]               s1_decision;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= '0;
    end else begin
      s1_valid <= cr_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_decision <= cr_decision;
    // A crossing carried from the previous word lies in interval -1
    s1_interval[0] <= cr_early ? 4'hF : {2'd0, cr_offset[1:0]};
    for (int g = 1; g < SLOTS; g++) begin
      s1_interval[g] <= {2'(g), cr_offset[2*g +: 2]};
    end
    for (int g = 0; g < SLOTS; g++) begin
      s1_numerator[g] <= numerator_norm[g];
      s1_recip[g]     <= recip[g];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: multiply and round
  // --------------------------------------------------------------------------

  // f = numerator / (2 * span) and the table holds 2^(RECIP_BITS+7) / span,
  // so the product carries RECIP_BITS+8 fraction bits of f.
  localparam int DROP_BITS = RECIP_BITS + 8 - FRACTION_BITS;

  logic [PRODUCT_BITS-1:0]  product  [SLOTS];
  logic [PRODUCT_BITS-1:0]  rounded  [SLOTS];
  logic [FRACTION_BITS-1:0] fraction [SLOTS];

  always_comb begin
    for (int g = 0; g < SLOTS; g++) begin
      product[g] = PRODUCT_BITS'(s1_numerator[g]) * PRODUCT_BITS'(s1_recip[g]);
      rounded[g] = product[g] + PRODUCT_BITS'(1 << (DROP_BITS - 1));
      if (rounded[g][PRODUCT_BITS-1:DROP_BITS] > (1 << FRACTION_BITS) - 1) begin
        fraction[g] = '1;
      end else begin
        fraction[g] = rounded[g][DROP_BITS +: FRACTION_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      it_valid <= '0;
    end else begin
      it_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    it_decision <= s1_decision;
    for (int g = 0; g < SLOTS; g++) begin
      it_time[10*g +: 10] <= {s1_interval[g], fraction[g]};
    end
  end

endmodule
