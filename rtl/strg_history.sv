// ============================================================================
// strg_history.sv  Circular block history of one lane
// ============================================================================

module strg_history (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         hist_wr_valid,
  input  logic [255:0] hist_wr_data,
  input  logic         hist_wr_trigger,
  input  logic         hist_arm,
  input  logic         hist_disarm,
  input  logic         hist_rearm,
  input  logic [7:0]   post_count,

  input  logic         hist_rd_req,
  input  logic [7:0]   hist_rd_entry,
  input  logic [2:0]   hist_rd_word,
  output logic [31:0]  hist_rd_data,
  output logic         hist_rd_done,

  output logic [7:0]   hist_next_entry,
  output logic [7:0]   hist_trigger_entry,
  output logic         hist_wrapped,
  output logic         hist_frozen
);

  // --------------------------------------------------------------------------
  // Recording state
  // --------------------------------------------------------------------------

  logic       recording_q;
  logic       triggered_q;
  logic       frozen_q;
  logic       wrapped_q;
  logic [7:0] next_entry_q;
  logic [7:0] trigger_entry_q;
  logic [7:0] post_left_q;

  logic write_accept;
  logic trigger_event;
  logic post_last;

  assign write_accept  = hist_wr_valid && recording_q && !hist_arm && !hist_disarm;
  assign trigger_event = hist_wr_trigger && recording_q && !triggered_q && !hist_arm && !hist_disarm;
  assign post_last     = write_accept && triggered_q && (post_left_q == 8'd1);

  // Recording restarts from entry 0 after a core reset if the last apply
  // armed the sequencer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recording_q     <= hist_rearm;
      triggered_q     <= 1'b0;
      frozen_q        <= 1'b0;
      wrapped_q       <= 1'b0;
      next_entry_q    <= '0;
      trigger_entry_q <= '0;
      post_left_q     <= '0;
    end else if (hist_arm) begin
      recording_q     <= 1'b1;
      triggered_q     <= 1'b0;
      frozen_q        <= 1'b0;
      wrapped_q       <= 1'b0;
      next_entry_q    <= '0;
      trigger_entry_q <= '0;
      post_left_q     <= '0;
    end else if (hist_disarm) begin
      recording_q <= 1'b0;
    end else begin
      if (write_accept) begin
        next_entry_q <= next_entry_q + 8'd1;
        if (next_entry_q == 8'hFF) begin
          wrapped_q <= 1'b1;
        end
      end

      // Without a block of this lane in the trigger cycle, the trigger entry
      // is the lane's last block before it.
      if (trigger_event) begin
        triggered_q     <= 1'b1;
        trigger_entry_q <= write_accept ? next_entry_q : next_entry_q - 8'd1;
        post_left_q     <= post_count;
        if (post_count == 8'd0) begin
          recording_q <= 1'b0;
          frozen_q    <= 1'b1;
        end
      end else if (write_accept && triggered_q) begin
        post_left_q <= post_left_q - 8'd1;
      end

      if (post_last) begin
        recording_q <= 1'b0;
        frozen_q    <= 1'b1;
      end
    end
  end

  assign hist_next_entry    = next_entry_q;
  assign hist_trigger_entry = trigger_entry_q;
  assign hist_wrapped       = wrapped_q;
  assign hist_frozen        = frozen_q;

  // --------------------------------------------------------------------------
  // Entry register beside the SRAM
  // --------------------------------------------------------------------------

  logic         entry_clk;
  logic [255:0] entry_q;

  strg_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (write_accept),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_q <= hist_wr_data;
  end

  // --------------------------------------------------------------------------
  // Port arbitration, writes first
  // --------------------------------------------------------------------------

  logic       read_pending_q;
  logic [7:0] read_entry_q;
  logic [2:0] read_word_q;
  logic       read_wanted;
  logic       read_grant;
  logic [7:0] read_entry;

  assign read_wanted = hist_rd_req || read_pending_q;
  assign read_grant  = read_wanted && !write_accept;
  assign read_entry  = hist_rd_req ? hist_rd_entry : read_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= read_wanted && !read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (hist_rd_req) begin
      read_entry_q <= hist_rd_entry;
      read_word_q  <= hist_rd_word;
    end
  end

  // SRAM inputs come straight from flops because the macro is timed at
  // the typical corner only and its paths carry the extra derate.
  logic       sram_ce_q;
  logic       sram_we_q;
  logic [7:0] sram_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce_q <= 1'b0;
      sram_we_q <= 1'b0;
    end else begin
      sram_ce_q <= write_accept || read_grant;
      sram_we_q <= write_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (write_accept) begin
      sram_addr_q <= next_entry_q;
    end else if (read_grant) begin
      sram_addr_q <= read_entry;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM and word select
  // --------------------------------------------------------------------------

  logic [255:0] sram_rdata;
  logic         read_out_valid_q;
  logic [31:0]  read_data_q;
  logic         read_done_q;

  strg_history_ram u_ram (
    .clk   (clk),
    .ce    (sram_ce_q),
    .we    (sram_we_q),
    .addr  (sram_addr_q),
    .wdata (entry_q),
    .rdata (sram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_out_valid_q <= 1'b0;
      read_done_q      <= 1'b0;
    end else begin
      read_out_valid_q <= sram_ce_q && !sram_we_q;
      read_done_q      <= read_out_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_out_valid_q) begin
      read_data_q <= sram_rdata[32*read_word_q +: 32];
    end
  end

  assign hist_rd_data = read_data_q;
  assign hist_rd_done = read_done_q;

endmodule
