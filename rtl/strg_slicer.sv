// ============================================================================
// strg_slicer.sv  Bit decisions and edge times at the recovered phase
// ============================================================================

module strg_slicer #(
  localparam int PHASE_IN_BITS = 11
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      cfg_enable,
  input  logic [19:0]               cfg_rate,
  input  logic [15:0]               lane_cycle,
  input  logic [15:0]               cdr_decision,
  input  logic [3:0]                cdr_count,
  input  logic [PHASE_IN_BITS-1:0]  cdr_phase,
  input  logic                      cdr_lock,
  output logic [3:0]                sl_count,
  output logic [11:0]               sl_bits,
  output logic [119:0]              sl_time,
  output logic [15:0]               sl_cycle,
  output logic                      sl_lock
);

  localparam int PERIOD_FRAC   = 13;
  localparam int PERIOD_BITS   = PERIOD_FRAC + 2;
  localparam int EDGE_BITS     = PERIOD_FRAC + 5;
  localparam int MAX_BITS      = 12;
  localparam int TIME_FRAC     = 6;
  localparam int PIPE_CYCLES   = 6;

  // --------------------------------------------------------------------------
  // Bit period setup
  // --------------------------------------------------------------------------

  // The bit period T = 2^20 / cfg_rate samples is found by restoring
  // division, one quotient bit a cycle, and then the multiples 1T to 11T are
  // accumulated into a shift register. Bits are held back until both finish.
  typedef enum logic [1:0] {
    SETUP_IDLE,
    SETUP_DIVIDE,
    SETUP_MULTIPLY,
    SETUP_READY
  } setup_state_t;

  setup_state_t           setup_state;
  logic [4:0]             setup_step;
  logic [19:0]            remainder;
  logic [20:0]            remainder_shifted;
  logic [PERIOD_BITS-1:0] period;
  logic [EDGE_BITS-1:0]   period_sum;
  logic [EDGE_BITS-1:0]   multiple [MAX_BITS];
  logic [1:0]             centre_whole;
  logic [PERIOD_FRAC:0]   centre_limit;
  logic [PERIOD_BITS-1:0] centre_offset;

  assign remainder_shifted = {remainder, 1'b0};

  // Centre sample of a bit is floor(edge + T/2 + 1/2), and the edge below
  // already carries the 1/128 rounding offset, which is taken back here.
  assign centre_offset = PERIOD_BITS'((({1'b0, period} + (PERIOD_BITS + 1)'(1 << PERIOD_FRAC)) >> 1)
                       - (PERIOD_BITS + 1)'(1 << (PERIOD_FRAC - TIME_FRAC - 1)));

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_enable) begin
      setup_state <= SETUP_IDLE;
      setup_step  <= '0;
    end else begin
      case (setup_state)
        SETUP_IDLE: begin
          setup_state <= SETUP_DIVIDE;
          setup_step  <= 5'(PERIOD_BITS - 1);
        end
        SETUP_DIVIDE: begin
          setup_step <= setup_step - 1'b1;
          if (setup_step == '0) begin
            setup_state <= SETUP_MULTIPLY;
            setup_step  <= 5'(MAX_BITS - 2);
          end
        end
        SETUP_MULTIPLY: begin
          setup_step <= setup_step - 1'b1;
          if (setup_step == '0) begin
            setup_state <= SETUP_READY;
          end
        end
        default: begin
          setup_state <= SETUP_READY;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (setup_state)
      SETUP_IDLE: begin
        remainder <= 20'(1 << 18);
        period    <= '0;
      end
      SETUP_DIVIDE: begin
        if (remainder_shifted >= {1'b0, cfg_rate}) begin
          remainder <= 20'(remainder_shifted - {1'b0, cfg_rate});
          period    <= {period[PERIOD_BITS-2:0], 1'b1};
        end else begin
          remainder <= remainder_shifted[19:0];
          period    <= {period[PERIOD_BITS-2:0], 1'b0};
        end
        period_sum <= '0;
      end
      SETUP_MULTIPLY: begin
        period_sum <= period_sum + EDGE_BITS'(period);
        multiple[0] <= '0;
        for (int k = 1; k < MAX_BITS - 1; k++) begin
          multiple[k] <= multiple[k+1];
        end
        multiple[MAX_BITS-1] <= period_sum + EDGE_BITS'(period);
        centre_whole <= centre_offset[PERIOD_FRAC +: 2];
        centre_limit <= (PERIOD_FRAC + 1)'(1 << PERIOD_FRAC) - (PERIOD_FRAC + 1)'(centre_offset[PERIOD_FRAC-1:0]);
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Stage A: first edge in samples
  // --------------------------------------------------------------------------

  localparam int PRODUCT_FRAC = PHASE_IN_BITS + PERIOD_FRAC;

  logic [PERIOD_BITS-1:0]               phase_product;
  logic [EDGE_BITS-1:0]                 first_edge;
  logic [EDGE_BITS-1:0]                 edge_position [MAX_BITS];
  logic [3:0]                           a_count;
  logic [15:0]                          a_decision;
  logic                                 a_lock;

  always_comb begin
    phase_product = PERIOD_BITS'(((PHASE_IN_BITS + PERIOD_BITS)'(cdr_phase) * (PHASE_IN_BITS + PERIOD_BITS)'(period))
                                 >> (PRODUCT_FRAC - PERIOD_FRAC));
  end

  always_ff @(posedge clk) begin
    if (!rst_n || setup_state != SETUP_READY) begin
      a_count <= '0;
      a_lock  <= 1'b0;
    end else begin
      a_count <= (cdr_count > 4'(MAX_BITS)) ? 4'(MAX_BITS) : cdr_count;
      a_lock  <= cdr_lock;
    end
  end

  // cdr_phase runs one cycle ahead of cdr_count and cdr_decision, so the
  // edges take one more register to meet their own word.
  always_ff @(posedge clk) begin
    first_edge <= EDGE_BITS'(phase_product)
                + EDGE_BITS'(1 << (PERIOD_FRAC - TIME_FRAC - 1));
    for (int k = 0; k < MAX_BITS; k++) begin
      edge_position[k] <= first_edge + multiple[k];
    end
    a_decision <= cdr_decision;
  end

  // --------------------------------------------------------------------------
  // Stage B: edges, centre samples, decisions
  // --------------------------------------------------------------------------

  // Centres can fall up to sample 18, which lies in the next word, when a
  // slow rate drifts late. Those decisions are still at the stage A input in
  // this cycle.
  logic [18:0]          decision_span;
  logic [5:0]           centre_index  [MAX_BITS];
  logic [11:0]          bit_value;
  logic [119:0]         edge_time;

  always_comb begin
    decision_span = {cdr_decision[2:0], a_decision};
    bit_value     = '0;
    edge_time     = '0;
    for (int k = 0; k < MAX_BITS; k++) begin
      centre_index[k]  = 6'(edge_position[k][EDGE_BITS-1:PERIOD_FRAC])
                       + 6'(centre_whole)
                       + 6'({1'b0, edge_position[k][PERIOD_FRAC-1:0]} >= centre_limit);
      if (centre_index[k] < 6'd19) begin
        bit_value[k] = decision_span[centre_index[k][4:0]];
      end
      if (edge_position[k][EDGE_BITS-1:PERIOD_FRAC] > 5'd15) begin
        edge_time[10*k +: 10] = '1;
      end else begin
        edge_time[10*k +: 10] = {edge_position[k][PERIOD_FRAC +: 4],
                                 edge_position[k][PERIOD_FRAC-1 -: TIME_FRAC]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sl_count <= '0;
      sl_lock  <= 1'b0;
    end else begin
      sl_count <= a_count;
      sl_lock  <= a_lock;
    end
  end

  always_ff @(posedge clk) begin
    sl_cycle <= lane_cycle - 16'(PIPE_CYCLES);
    for (int k = 0; k < MAX_BITS; k++) begin
      sl_bits[k]          <= (k < a_count) ? bit_value[k] : 1'b0;
      sl_time[10*k +: 10] <= (k < a_count) ? edge_time[10*k +: 10] : 10'd0;
    end
  end

endmodule
