// ============================================================================
// strg_elastic_buffer.sv  Lane-to-core block buffer with Gray pointers
// ============================================================================

module strg_elastic_buffer
  import strg_pkg::EB_DEPTH;
#(
  parameter int DEPTH = EB_DEPTH
) (
  // Write side
  input  logic         lane_clk,
  input  logic         lane_rst_n,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [129:0] wr_block,
  input  logic [2:0]   wr_type,
  input  logic         wr_marker,
  input  logic         wr_gap,
  input  logic [25:0]  wr_time,
  input  logic [15:0]  lane_cycle,

  // Read side
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         eb_pop,
  output logic         eb_valid,
  output logic [129:0] eb_block,
  output logic [2:0]   eb_type,
  output logic         eb_marker,
  output logic         eb_gap,
  output logic [25:0]  eb_time,
  output logic [15:0]  eb_lane_cycle,
  output logic [7:0]   st_overflow_count
);

  localparam int         ENTRY_BITS = 161;
  localparam int         ADDR_BITS  = $clog2(DEPTH);
  localparam logic [4:0] OFFSET     = 5'(16 - DEPTH);
  localparam logic [4:0] LAST_INDEX = 5'(2 * DEPTH - 1);

  // Handshake phases, a Gray cycle so that the peer sees one bit change
  localparam logic [1:0] PHASE_RUN      = 2'b00;
  localparam logic [1:0] PHASE_STOP     = 2'b10;
  localparam logic [1:0] PHASE_CLEARED  = 2'b11;
  localparam logic [1:0] PHASE_RELEASED = 2'b01;

  localparam logic [1:0] SETTLE_CYCLES = 2'd2;

  function automatic logic [4:0] index_to_gray(logic [4:0] index);
    logic [4:0] code;
    code = index + OFFSET;
    return code ^ (code >> 1);
  endfunction

  function automatic logic [4:0] gray_to_index(logic [4:0] gray);
    logic [4:0] code;
    for (int i = 0; i < 5; i++) begin
      code[i] = ^(gray >> i);
    end
    return code - OFFSET;
  endfunction

  function automatic logic [4:0] index_next(logic [4:0] index);
    return (index == LAST_INDEX) ? 5'd0 : index + 5'd1;
  endfunction

  function automatic logic [ADDR_BITS-1:0] addr_next(logic [ADDR_BITS-1:0] addr);
    return (addr == ADDR_BITS'(DEPTH - 1)) ? '0 : addr + 1'b1;
  endfunction

  // Read-side state seen by the write side
  logic [1:0] rd_phase_q;
  logic [4:0] rd_gray_q;

  // ==========================================================================
  // Write side, LANE_CLK
  // ==========================================================================

  logic [1:0]           wr_phase_q;
  logic [1:0]           wr_settle_q;
  logic [1:0]           rd_phase_seen;
  logic [4:0]           wr_index_q;
  logic [ADDR_BITS-1:0] wr_addr_q;
  logic [4:0]           wr_gray_q;
  logic [4:0]           rd_gray_seen;
  logic                 wr_gap_pending_q;
  logic [7:0]           overflow_q;
  logic [7:0]           overflow_gray_q;
  logic [15:0]          cycle_gray_q;

  strg_sync #(.WIDTH(2)) u_sync_rd_phase (
    .clk      (lane_clk),
    .rst_n    (1'b1),
    .async_in (rd_phase_q),
    .sync_out (rd_phase_seen)
  );

  strg_sync #(.WIDTH(5)) u_sync_rd_gray (
    .clk      (lane_clk),
    .rst_n    (1'b1),
    .async_in (rd_gray_q),
    .sync_out (rd_gray_seen)
  );

  // Occupancy
  // The read pointer is converted straight from its synchroniser, so that
  // pops are seen as early as possible. This makes up for the extra cycle
  // that the read side waits on the write pointer.
  logic [4:0] rd_index_seen;

  assign rd_index_seen = gray_to_index(rd_gray_seen);

  logic [4:0] wr_used;
  logic       wr_full;
  logic       wr_running;
  logic       wr_clear;
  logic       wr_write;
  logic       wr_drop;

  assign wr_used       = (wr_index_q >= rd_index_seen) ? wr_index_q - rd_index_seen
                                                       : wr_index_q + 5'(2 * DEPTH) - rd_index_seen;
  assign wr_full       = (wr_used >= 5'(DEPTH));
  assign wr_running    = ~wr_phase_q[1] & ~rd_phase_seen[1] & lane_rst_n;
  assign wr_clear      = (wr_phase_q == PHASE_STOP) & rd_phase_seen[1];
  assign wr_write      = wr_valid & wr_running & ~wr_full;
  assign wr_drop       = wr_valid & wr_running & wr_full;

  // Clear handshake
  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      wr_phase_q  <= PHASE_STOP;
      wr_settle_q <= 2'd0;
    end else begin
      case (wr_phase_q)
        PHASE_RUN: begin
          if (rd_phase_seen[1]) begin
            wr_phase_q <= PHASE_STOP;
          end
        end
        PHASE_STOP: begin
          if (!rd_phase_seen[1]) begin
            wr_settle_q <= 2'd0;
          end else if (wr_settle_q == SETTLE_CYCLES) begin
            wr_settle_q <= 2'd0;
            wr_phase_q  <= PHASE_CLEARED;
          end else begin
            wr_settle_q <= wr_settle_q + 2'd1;
          end
        end
        PHASE_CLEARED: begin
          if (rd_phase_seen[0]) begin
            wr_phase_q <= PHASE_RELEASED;
          end
        end
        default: begin
          if (rd_phase_seen != PHASE_CLEARED) begin
            wr_phase_q <= PHASE_RUN;
          end
        end
      endcase
    end
  end

  // Write pointer
  // The pointer is cleared only while the read side is stopped, and it is
  // left alone by the lane reset, because a multi-bit change seen by a
  // running reader would present a stale entry.
  // The next code is prepared from the pointer alone, so that the write
  // enable only selects it.
  logic [4:0] wr_index_next;
  logic [4:0] wr_gray_next;
  logic [4:0] wr_index_d;
  logic [4:0] wr_gray_d;

  assign wr_index_next = index_next(wr_index_q);
  assign wr_gray_next  = index_to_gray(wr_index_next);
  assign wr_index_d    = wr_clear ? 5'd0 : (wr_write ? wr_index_next : wr_index_q);
  assign wr_gray_d     = wr_clear ? index_to_gray(5'd0) : (wr_write ? wr_gray_next : wr_gray_q);

  always_ff @(posedge lane_clk) begin
    wr_index_q <= wr_index_d;
    wr_gray_q  <= wr_gray_d;
    if (wr_clear) begin
      wr_addr_q <= '0;
    end else if (wr_write) begin
      wr_addr_q <= addr_next(wr_addr_q);
    end
  end

  // Overflow count and gap
  always_ff @(posedge lane_clk) begin
    if (wr_clear) begin
      overflow_q       <= 8'd0;
      wr_gap_pending_q <= 1'b1;
    end else begin
      if (wr_drop) begin
        overflow_q       <= overflow_q + 8'd1;
        wr_gap_pending_q <= 1'b1;
      end else if (wr_write) begin
        wr_gap_pending_q <= 1'b0;
      end
    end
    overflow_gray_q <= overflow_q ^ (overflow_q >> 1);
    cycle_gray_q    <= lane_cycle ^ (lane_cycle >> 1);
  end

  // Entries
  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [ENTRY_BITS-1:0] wr_entry;

  assign wr_entry = {wr_time, wr_gap | wr_gap_pending_q, wr_marker, wr_type, wr_block};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    strg_clock_gate u_gate (
      .clk       (lane_clk),
      .enable    (wr_write && wr_addr_q == ADDR_BITS'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= wr_entry;
    end

    assign entry[e] = entry_q;
  end

  // ==========================================================================
  // Read side, CORE_CLK
  // ==========================================================================

  logic [1:0]            rd_settle_q;
  logic [1:0]            wr_phase_seen;
  logic [4:0]            rd_index_q;
  logic [4:0]            fetch_index_q;
  logic [ADDR_BITS-1:0]  fetch_addr_q;
  logic [4:0]            wr_gray_seen;
  logic [7:0]            overflow_seen;
  logic [15:0]           cycle_seen;
  logic                  present_valid_q;
  logic [ENTRY_BITS-1:0] present_q;
  logic                  next_valid_q;
  logic [ENTRY_BITS-1:0] next_q;

  strg_sync #(.WIDTH(2)) u_sync_wr_phase (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (wr_phase_q),
    .sync_out (wr_phase_seen)
  );

  strg_sync #(.WIDTH(5)) u_sync_wr_gray (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (wr_gray_q),
    .sync_out (wr_gray_seen)
  );

  strg_sync #(.WIDTH(8)) u_sync_overflow (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (overflow_gray_q),
    .sync_out (overflow_seen)
  );

  strg_sync #(.WIDTH(16)) u_sync_lane_cycle (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (cycle_gray_q),
    .sync_out (cycle_seen)
  );

  // Use the write pointer two cycles after it is seen. The stop leaves the
  // write side up to one lane cycle after the last pointer change, and skew
  // between the buses or a late synchroniser can add a core cycle, so a
  // stop up to two cycles behind must still stop the reader before it
  // fetches the last block written before the reset.
  logic [4:0] wr_index_seen_q;
  logic [4:0] wr_index_late_q;

  always_ff @(posedge core_clk) begin
    wr_index_seen_q <= gray_to_index(wr_gray_seen);
    wr_index_late_q <= wr_index_seen_q;
  end

  logic rd_running;
  logic rd_clear;
  logic rd_pop;
  logic rd_available;
  logic rd_fetch;

  assign rd_running   = ~rd_phase_q[1] & ~wr_phase_seen[1] & core_rst_n;
  assign rd_clear     = (rd_phase_q == PHASE_STOP) & wr_phase_seen[1];
  assign rd_pop       = eb_pop & present_valid_q;
  assign rd_available = (fetch_index_q != wr_index_late_q);
  assign rd_fetch     = rd_running & rd_available & ~(present_valid_q & next_valid_q & ~rd_pop);

  // Clear handshake
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rd_phase_q  <= PHASE_STOP;
      rd_settle_q <= 2'd0;
    end else begin
      case (rd_phase_q)
        PHASE_RUN: begin
          if (wr_phase_seen[1]) begin
            rd_phase_q <= PHASE_STOP;
          end
        end
        PHASE_STOP: begin
          if (!wr_phase_seen[1]) begin
            rd_settle_q <= 2'd0;
          end else if (rd_settle_q == SETTLE_CYCLES) begin
            rd_settle_q <= 2'd0;
            rd_phase_q  <= PHASE_CLEARED;
          end else begin
            rd_settle_q <= rd_settle_q + 2'd1;
          end
        end
        PHASE_CLEARED: begin
          if (wr_phase_seen[0]) begin
            rd_phase_q <= PHASE_RELEASED;
          end
        end
        default: begin
          if (wr_phase_seen != PHASE_CLEARED) begin
            rd_phase_q <= PHASE_RUN;
          end
        end
      endcase
    end
  end

  // Read pointers
  // eb_pop arrives late in the cycle, so it only selects a prepared code
  logic [4:0] rd_index_next;
  logic [4:0] rd_gray_next;
  logic [4:0] rd_index_d;
  logic [4:0] rd_gray_d;

  assign rd_index_next = index_next(rd_index_q);
  assign rd_gray_next  = index_to_gray(rd_index_next);
  assign rd_index_d    = rd_clear ? 5'd0 : (rd_pop ? rd_index_next : rd_index_q);
  assign rd_gray_d     = rd_clear ? index_to_gray(5'd0) : (rd_pop ? rd_gray_next : rd_gray_q);

  always_ff @(posedge core_clk) begin
    rd_index_q <= rd_index_d;
    rd_gray_q  <= rd_gray_d;
    if (rd_clear) begin
      fetch_index_q <= 5'd0;
      fetch_addr_q  <= '0;
    end else if (rd_fetch) begin
      fetch_index_q <= index_next(fetch_index_q);
      fetch_addr_q  <= addr_next(fetch_addr_q);
    end
  end

  // Presented block and one prefetched block
  // The prefetch keeps the late eb_pop out of the entry mux. An entry stays
  // counted as used until its block is popped.
  logic [ENTRY_BITS-1:0] fetched;

  assign fetched = entry[fetch_addr_q];

  always_ff @(posedge core_clk) begin
    if (!rd_running) begin
      present_valid_q <= 1'b0;
      next_valid_q    <= 1'b0;
    end else if (rd_pop) begin
      present_valid_q <= next_valid_q | rd_fetch;
      next_valid_q    <= next_valid_q & rd_fetch;
    end else if (!present_valid_q) begin
      present_valid_q <= rd_fetch;
    end else if (!next_valid_q) begin
      next_valid_q <= rd_fetch;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rd_pop) begin
      present_q <= next_valid_q ? next_q : fetched;
      if (next_valid_q) begin
        next_q <= fetched;
      end
    end else if (!present_valid_q) begin
      if (rd_fetch) begin
        present_q <= fetched;
      end
    end else if (!next_valid_q) begin
      if (rd_fetch) begin
        next_q <= fetched;
      end
    end
  end

  assign eb_valid  = present_valid_q;
  assign eb_block  = present_q[129:0];
  assign eb_type   = present_q[132:130];
  // The flags are forced low without a block, so that they are never
  // unknown after a reset, when present_q is not yet loaded.
  assign eb_marker = present_q[133] & present_valid_q;
  assign eb_gap    = present_q[134] & present_valid_q;
  assign eb_time   = present_q[160:135];

  // Lane status, held while the buffer is being cleared
  logic [7:0]  overflow_binary;
  logic [15:0] cycle_binary;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      overflow_binary[i] = ^(overflow_seen >> i);
    end
    for (int i = 0; i < 16; i++) begin
      cycle_binary[i] = ^(cycle_seen >> i);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      st_overflow_count <= 8'd0;
      eb_lane_cycle     <= 16'd0;
    end else begin
      if (rd_running) begin
        st_overflow_count <= overflow_binary;
        eb_lane_cycle     <= cycle_binary;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

`ifndef SYNTHESIS
  // The clear under the handshake is the only step of more than one bit.
  // Pointers are not reset, so the check starts with the domain reset.
  // The synchronised reset can start high from a random state and only
  // falls at the first clock edge, so each check waits until its reset has
  // been sampled low. A plain disable would compare against a $past value
  // from before the first edge.
  logic wr_reset_seen_q = 1'b0;
  logic rd_reset_seen_q = 1'b0;

  always @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      wr_reset_seen_q <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      rd_reset_seen_q <= 1'b1;
    end
  end

  wr_gray_one_bit: assert property (
    @(posedge lane_clk) disable iff (!lane_rst_n || !wr_reset_seen_q)
    !$past(wr_clear) |-> $onehot0(wr_gray_q ^ $past(wr_gray_q))
  ) else $error("wr_gray_q changed by more than one bit");

  rd_gray_one_bit: assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !rd_reset_seen_q)
    !$past(rd_clear) |-> $onehot0(rd_gray_q ^ $past(rd_gray_q))
  ) else $error("rd_gray_q changed by more than one bit");
`endif

endmodule
