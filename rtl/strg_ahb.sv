// ============================================================================
// strg_ahb.sv  AHB-Lite slave, lane registers and apply
// ============================================================================

module strg_ahb
  import strg_pkg::*;
(
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  hsel,
  input  logic [16:0]           haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]            htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic [31:0]           hrdata,
  output logic                  hreadyout,
  output logic                  hresp,

  output logic                  reg_write,
  output logic [9:2]            reg_addr,
  output logic [31:0]           reg_wdata,
  input  logic [31:0]           matcher_reg_rdata,
  input  logic [31:0]           sequencer_reg_rdata,
  input  logic [31:0]           deskew_reg_rdata,

  output logic                  core_load,
  input  logic                  core_load_ack,
  input  logic                  core_in_reset,

  output logic [LANES-1:0][1:0]  lane_cfg_mode,
  output logic [LANES-1:0][7:0]  lane_cfg_threshold,
  output logic [LANES-1:0][3:0]  lane_cfg_hysteresis,
  output logic [LANES-1:0][19:0] lane_cfg_rate,
  output logic [LANES-1:0][3:0]  lane_cfg_kp,
  output logic [LANES-1:0][3:0]  lane_cfg_ki,
  output logic [LANES-1:0][22:0] lane_cfg_seed,
  output logic [LANES-1:0][23:0] lane_cfg_marker,
  output logic [LANES-1:0]       lane_cfg_load,
  input  logic [LANES-1:0]       lane_cfg_load_ack,
  input  logic [LANES-1:0]       lane_in_reset,

  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  core_cfg_rst_n,
  output logic                  core_rd_req,
  output logic [16:2]           core_rd_addr,
  input  logic [31:0]           core_rd_data,
  input  logic                  core_rd_done
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [31:0] ID_VALUE      = 32'h5354_5247;
  localparam logic [31:0] VERSION_VALUE = {16'h0001, 8'h00, 8'(EB_DEPTH)};
  localparam logic [19:0] RX_RESET      = 20'h8_4480;
  localparam logic [19:0] RATE_RESET    = 20'hA_5000;

  typedef enum logic [2:0] {
    IDLE,
    DONE,
    ERROR_FIRST,
    ERROR_LAST,
    APPLY_QUIET,
    APPLY_WAIT,
    READ_QUIET,
    READ_WAIT
  } state_t;

  // ==========================================================================
  // Crossings into HCLK
  // ==========================================================================

  // These synchronisers are left out of hresetn so that they always show
  // the far side as it is. After an HCLK reset alone the far side may still
  // hold an old toggle, and a reset copy would report it as settled.
  logic                 core_reset_seen;
  logic                 core_ack_meta;
  logic                 core_ack_seen;
  logic                 read_ack_meta;
  logic                 read_ack_seen;
  logic [LANES-1:0]     lane_reset_seen;
  logic [LANES-1:0]     lane_ack_seen;

  strg_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (core_in_reset),
    .sync_out (core_reset_seen)
  );

  strg_sync #(.WIDTH(1)) u_core_ack_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (core_load_ack),
    .sync_out (core_ack_meta)
  );

  strg_sync #(.WIDTH(LANES)) u_lane_reset_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (lane_in_reset),
    .sync_out (lane_reset_seen)
  );

  strg_sync #(.WIDTH(LANES)) u_lane_ack_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (lane_cfg_load_ack),
    .sync_out (lane_ack_seen)
  );

  // A core reset clears both core acknowledges. The extra flop makes the
  // cleared acknowledge arrive no earlier than core_reset_seen, so a
  // transfer cut by the reset never completes with OKAY.
  always_ff @(posedge hclk) begin
    core_ack_seen <= core_ack_meta;
    read_ack_seen <= read_ack_meta;
  end

  // ==========================================================================
  // Address phase
  // ==========================================================================

  state_t       state_q;
  state_t       state_next;
  logic         accept;
  logic         size_ok;
  logic         addr_local;
  logic         addr_core;
  logic         addr_apply;
  logic         dp_write_q;
  logic         dp_read_q;
  logic [16:2]  dp_addr_q;

  assign hreadyout  = (state_q == IDLE) || (state_q == DONE) || (state_q == ERROR_LAST);
  assign hresp      = (state_q == ERROR_FIRST) || (state_q == ERROR_LAST);
  assign accept     = hsel && htrans[1] && hready && hreadyout;
  assign size_ok    = (hsize == 3'd2) && (haddr[1:0] == 2'b00);
  assign addr_local = (haddr[16:10] == 7'd0);
  assign addr_core  = haddr[16] || (haddr[16:8] == 9'h004);
  assign addr_apply = (haddr[16:2] == 15'h0002);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      dp_write_q <= 1'b0;
      dp_read_q  <= 1'b0;
    end else begin
      dp_write_q <= accept && size_ok && hwrite && addr_local;
      dp_read_q  <= accept && size_ok && !hwrite && addr_local;
    end
  end

  always_ff @(posedge hclk) begin
    if (accept) begin
      dp_addr_q <= haddr[16:2];
    end
  end

  // ==========================================================================
  // Transfer state
  // ==========================================================================

  logic settled;
  logic read_settled;
  logic copy;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE, DONE, ERROR_LAST: begin
        if (!accept) begin
          state_next = IDLE;
        end else if (!size_ok) begin
          state_next = ERROR_FIRST;
        end else if (hwrite && addr_apply) begin
          state_next = APPLY_QUIET;
        end else if (!hwrite && addr_core) begin
          state_next = READ_QUIET;
        end else begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      APPLY_QUIET: begin
        if (core_reset_seen) begin
          state_next = ERROR_FIRST;
        end else if (settled) begin
          state_next = APPLY_WAIT;
        end
      end
      APPLY_WAIT: begin
        if (core_reset_seen) begin
          state_next = ERROR_FIRST;
        end else if (settled) begin
          state_next = DONE;
        end
      end
      READ_QUIET: begin
        if (core_reset_seen) begin
          state_next = ERROR_FIRST;
        end else if (read_settled) begin
          state_next = READ_WAIT;
        end
      end
      READ_WAIT: begin
        if (core_reset_seen) begin
          state_next = ERROR_FIRST;
        end else if (read_settled) begin
          state_next = DONE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  assign copy = (state_q == APPLY_QUIET) && (state_next == APPLY_WAIT);

  // ==========================================================================
  // Register bus
  // ==========================================================================

  assign reg_write = dp_write_q;
  assign reg_addr  = dp_addr_q[9:2];
  assign reg_wdata = hwdata;

  // ==========================================================================
  // Lane staging and applied registers
  // ==========================================================================

  logic             lane_space;
  logic             lane_write;
  logic [2:0]       lane_index;
  logic [2:0]       lane_word;

  logic [LANES-1:0][1:0]  stage_mode_q;
  logic [LANES-1:0][19:0] stage_rx_q;
  logic [LANES-1:0][19:0] stage_rate_q;
  logic [LANES-1:0][22:0] stage_seed_q;
  logic [LANES-1:0][23:0] stage_mark_q;

  logic [LANES-1:0][1:0]  applied_mode_q;
  logic [LANES-1:0][19:0] applied_rx_q;
  logic [LANES-1:0][19:0] applied_rate_q;
  logic [LANES-1:0][22:0] applied_seed_q;
  logic [LANES-1:0][23:0] applied_mark_q;

  assign lane_space = (reg_addr[9:8] == 2'b10);
  assign lane_write = reg_write && lane_space;
  assign lane_index = reg_addr[7:5];
  assign lane_word  = reg_addr[4:2];

  for (genvar i = 0; i < LANES; i++) begin : g_lane_regs

    always_ff @(posedge hclk) begin
      if (!hresetn) begin
        stage_mode_q[i] <= '0;
        stage_rx_q[i]   <= RX_RESET;
        stage_rate_q[i] <= RATE_RESET;
        stage_seed_q[i] <= '0;
        stage_mark_q[i] <= '0;
      end else if (lane_write && (lane_index == 3'(i))) begin
        case (lane_word)
          3'd0: stage_mode_q[i] <= reg_wdata[1:0];
          3'd1: stage_rx_q[i]   <= reg_wdata[19:0];
          3'd2: stage_rate_q[i] <= reg_wdata[19:0];
          3'd3: stage_seed_q[i] <= reg_wdata[22:0];
          3'd4: stage_mark_q[i] <= reg_wdata[23:0];
          default: ;
        endcase
      end
    end

    always_ff @(posedge hclk) begin
      if (!hresetn) begin
        applied_mode_q[i] <= '0;
        applied_rx_q[i]   <= RX_RESET;
        applied_rate_q[i] <= RATE_RESET;
        applied_seed_q[i] <= '0;
        applied_mark_q[i] <= '0;
      end else if (copy) begin
        applied_mode_q[i] <= stage_mode_q[i];
        applied_rx_q[i]   <= stage_rx_q[i];
        applied_rate_q[i] <= stage_rate_q[i];
        applied_seed_q[i] <= stage_seed_q[i];
        applied_mark_q[i] <= stage_mark_q[i];
      end
    end

    assign lane_cfg_mode[i]       = applied_mode_q[i];
    assign lane_cfg_threshold[i]  = applied_rx_q[i][7:0];
    assign lane_cfg_hysteresis[i] = applied_rx_q[i][11:8];
    assign lane_cfg_kp[i]         = applied_rx_q[i][15:12];
    assign lane_cfg_ki[i]         = applied_rx_q[i][19:16];
    assign lane_cfg_rate[i]       = applied_rate_q[i];
    assign lane_cfg_seed[i]       = applied_seed_q[i];
    assign lane_cfg_marker[i]     = applied_mark_q[i];

  end

  // ==========================================================================
  // Load toggles
  // ==========================================================================

  logic                 core_load_q;
  logic [LANES-1:0]     lane_load_q;
  logic [LANES-1:0]     reload_pending_q;
  logic [LANES-1:0]     lane_settled;
  logic                 core_settled;
  logic                 apply_error_q;
  logic                 config_busy;

  assign core_settled = (core_load_q == core_ack_seen);
  assign lane_settled = lane_reset_seen | ~(lane_load_q ^ lane_ack_seen);
  assign settled      = core_settled && (&lane_settled);

  // A toggle is returned to 0 while its far side is in reset, because the
  // far side restarts with its acknowledge at 0.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      core_load_q <= 1'b0;
    end else if (core_reset_seen) begin
      core_load_q <= 1'b0;
    end else if (copy) begin
      core_load_q <= !core_load_q;
    end
  end

  // Every lane reloads the applied values once after hresetn and after
  // each of its own resets.
  for (genvar i = 0; i < LANES; i++) begin : g_lane_load

    always_ff @(posedge hclk) begin
      if (!hresetn) begin
        lane_load_q[i]      <= 1'b0;
        reload_pending_q[i] <= 1'b1;
      end else if (lane_reset_seen[i]) begin
        lane_load_q[i]      <= 1'b0;
        reload_pending_q[i] <= 1'b1;
      end else if (copy) begin
        lane_load_q[i]      <= !lane_load_q[i];
        reload_pending_q[i] <= 1'b0;
      end else if (reload_pending_q[i] && lane_settled[i]) begin
        lane_load_q[i]      <= !lane_load_q[i];
        reload_pending_q[i] <= 1'b0;
      end
    end

  end

  assign core_load     = core_load_q;
  assign lane_cfg_load = lane_load_q;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      apply_error_q <= 1'b0;
    end else if ((state_q == APPLY_QUIET || state_q == APPLY_WAIT) && state_next == ERROR_FIRST) begin
      apply_error_q <= 1'b1;
    end else if (state_q == APPLY_WAIT && state_next == DONE) begin
      apply_error_q <= 1'b0;
    end
  end

  assign config_busy = (state_q == APPLY_QUIET) || (state_q == APPLY_WAIT) || !settled
                       || |(reload_pending_q & ~lane_reset_seen);

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] local_rdata;
  logic [31:0] hold_data_q;
  logic [31:0] read_data_core_q;

  always_comb begin
    local_rdata = '0;
    if (lane_space) begin
      case (lane_word)
        3'd0: local_rdata = {30'd0, stage_mode_q[lane_index]};
        3'd1: local_rdata = {12'd0, stage_rx_q[lane_index]};
        3'd2: local_rdata = {12'd0, stage_rate_q[lane_index]};
        3'd3: local_rdata = {9'd0, stage_seed_q[lane_index]};
        3'd4: local_rdata = {8'd0, stage_mark_q[lane_index]};
        default: ;
      endcase
    end else begin
      case (reg_addr)
        8'h00: local_rdata = ID_VALUE;
        8'h01: local_rdata = VERSION_VALUE;
        8'h03: local_rdata = {30'd0, apply_error_q, config_busy};
        default: ;
      endcase
    end
  end

  // Undefined reads outside the register space return the cleared hold
  // register. Core reads return it after the acknowledge.
  always_ff @(posedge hclk) begin
    if (accept) begin
      hold_data_q <= '0;
    end else if (state_q == READ_WAIT && state_next == DONE) begin
      hold_data_q <= read_data_core_q;
    end
  end

  assign hrdata = dp_read_q ? (local_rdata | matcher_reg_rdata | sequencer_reg_rdata | deskew_reg_rdata)
                            : hold_data_q;

  // ==========================================================================
  // Core read request, HCLK side
  // ==========================================================================

  logic read_req_q;

  assign read_settled = (read_req_q == read_ack_seen);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_req_q <= 1'b0;
    end else if (core_reset_seen) begin
      read_req_q <= 1'b0;
    end else if (state_q == READ_QUIET && state_next == READ_WAIT) begin
      read_req_q <= !read_req_q;
    end
  end

  // ==========================================================================
  // Core read request, core side
  // ==========================================================================

  logic        core_side_rst_n;
  logic        read_req_core;
  logic        read_ack_core_q;
  logic        read_busy_q;
  logic        read_outstanding_q;
  logic        read_start;
  logic        core_rd_req_q;
  logic [16:2] core_rd_addr_q;

  // An HCLK reset alone also clears this half, through the synchronised
  // hresetn, so that a read cut by it can never answer a later request.
  assign core_side_rst_n = core_rst_n && core_cfg_rst_n;

  strg_sync #(.WIDTH(1)) u_read_req_sync (
    .clk      (core_clk),
    .rst_n    (core_side_rst_n),
    .async_in (read_req_q),
    .sync_out (read_req_core)
  );

  strg_sync #(.WIDTH(1)) u_read_ack_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (read_ack_core_q),
    .sync_out (read_ack_meta)
  );

  assign read_start = (read_req_core != read_ack_core_q) && !read_busy_q && !read_outstanding_q;

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      read_ack_core_q <= 1'b0;
      read_busy_q     <= 1'b0;
      core_rd_req_q   <= 1'b0;
    end else begin
      core_rd_req_q <= read_start;
      if (read_start) begin
        read_busy_q <= 1'b1;
      end else if (read_busy_q && core_rd_done) begin
        read_busy_q     <= 1'b0;
        read_ack_core_q <= !read_ack_core_q;
      end
    end
  end

  // A read issued before hresetn is still answered after it. Only the
  // core reset clears the read in the history, so the next read waits for
  // that answer and drops it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_outstanding_q <= 1'b0;
    end else if (core_rd_req_q) begin
      read_outstanding_q <= 1'b1;
    end else if (core_rd_done) begin
      read_outstanding_q <= 1'b0;
    end
  end

  // The address and the returned data cross as qualified data: each is
  // stable from before its toggle is launched until the toggle is answered.
  always_ff @(posedge core_clk) begin
    if (read_start) begin
      core_rd_addr_q <= dp_addr_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_busy_q && core_rd_done) begin
      read_data_core_q <= core_rd_data;
    end
  end

  assign core_rd_req  = core_rd_req_q;
  assign core_rd_addr = core_rd_addr_q;

endmodule
