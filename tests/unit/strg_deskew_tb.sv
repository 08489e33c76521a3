// ============================================================================
// strg_deskew_tb.sv  Unit testbench of the link deskew
// ============================================================================

`timescale 1ns / 1ps

module strg_deskew_tb;

  import strg_pkg::*;

  localparam int LINK_LANES     = 4;
  localparam int OUTSIDE_LANE   = 5;
  localparam int BLOCK_CYCLES   = 6;
  localparam int MARKER_PERIOD  = 40;
  localparam int SKEW_LIMIT     = EB_DEPTH - 4;

  // Skews are written for a range of 8 blocks and scaled to the actual range
  function automatic int scaled(int blocks);
    return blocks * SKEW_LIMIT / 8;
  endfunction

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.5 clk = !clk;
  always #2.0 hclk = !hclk;

  logic                             reg_write = 1'b0;
  logic [9:2]                       reg_addr = '0;
  logic [31:0]                      reg_wdata = '0;
  logic [31:0]                      deskew_reg_rdata;
  logic                             core_load_pulse = 1'b0;

  logic [LANES-1:0]                 port_valid = '0;
  logic [LANES-1:0]                 port_ready = '0;
  logic [LANES-1:0]                 port_lock = '0;
  logic [LANES-1:0][BLOCK_BITS-1:0] port_block = '0;
  logic [LANES-1:0][2:0]            port_type = '0;
  logic [LANES-1:0]                 port_marker = '0;
  logic [LANES-1:0]                 port_gap = '0;
  logic [LANES-1:0][TIME_BITS-1:0]  port_time = '0;
  logic [LANES-1:0]                 port_take;

  logic [LANES-1:0]                 slot_valid;
  logic [LANES-1:0]                 slot_discard;
  logic [LANES-1:0]                 slot_member;
  logic [LANES-1:0][BLOCK_BITS-1:0] slot_block;
  logic [LANES-1:0][2:0]            slot_type;
  logic [LANES-1:0]                 slot_marker;
  logic [LANES-1:0]                 slot_gap;
  logic [LANES-1:0][TIME_BITS-1:0]  slot_time;
  logic [15:0]                      slot_count;
  logic [LANES-1:0]                 link_members;
  logic [1:0]                       link_coding;
  logic                             link_aligned;
  logic                             link_skew_seen;
  logic                             link_realigned;
  logic [LANES-1:0]                 link_present;

  strg_deskew dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .scan_en          (1'b0),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .deskew_reg_rdata (deskew_reg_rdata),
    .core_load_pulse  (core_load_pulse),
    .port_valid       (port_valid),
    .port_ready       (port_ready),
    .port_lock        (port_lock),
    .port_block       (port_block),
    .port_type        (port_type),
    .port_marker      (port_marker),
    .port_gap         (port_gap),
    .port_time        (port_time),
    .port_take        (port_take),
    .slot_valid       (slot_valid),
    .slot_discard     (slot_discard),
    .slot_member      (slot_member),
    .slot_block       (slot_block),
    .slot_type        (slot_type),
    .slot_marker      (slot_marker),
    .slot_gap         (slot_gap),
    .slot_time        (slot_time),
    .slot_count       (slot_count),
    .link_members     (link_members),
    .link_coding      (link_coding),
    .link_aligned     (link_aligned),
    .link_skew_seen   (link_skew_seen),
    .link_realigned   (link_realigned),
    .link_present     (link_present)
  );

  // ==========================================================================
  // Checking
  // ==========================================================================

  int checks = 0;
  int errors = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // ==========================================================================
  // Lane sources
  // ==========================================================================

  // Each lane sends block k, with k in bits 15:0 and its lane in bits 18:16,
  // every BLOCK_CYCLES core cycles, delayed by its skew in blocks. All lanes
  // start together, so a lane with skew s sends s blocks before block 0. Block k is
  // a marker when k is a multiple of MARKER_PERIOD. The queue stands for the
  // elastic buffer, so a full queue drops the block and flags the next.
  logic [BLOCK_BITS-1:0] queue_block [LANES][$];
  logic [2:0]            queue_type  [LANES][$];
  logic                  queue_gap   [LANES][$];
  int                    skew        [LANES];
  bit                    running     [LANES];
  bit                    gap_next    [LANES];
  bit                    unmark_next [LANES];
  int                    dropped     [LANES];
  int                    tick = 0;
  logic [LANES-1:0]      take_seen = '0;

  function automatic logic [BLOCK_BITS-1:0] make_block(input int lane, input int k);
    return {98'(16'h5A5A), 13'd0, 3'(lane), 16'(k)};
  endfunction

  function automatic bit is_marker(input logic [BLOCK_BITS-1:0] block);
    return block[BLOCK_BITS-1];
  endfunction

  always @(posedge clk) begin
    take_seen <= port_take;
  end

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (take_seen[lane] && queue_block[lane].size() > 0) begin
        void'(queue_block[lane].pop_front());
        void'(queue_type[lane].pop_front());
        void'(queue_gap[lane].pop_front());
      end
    end

    tick++;
    if (tick % BLOCK_CYCLES == 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int k;
        logic [BLOCK_BITS-1:0] block;
        k = tick / BLOCK_CYCLES - 1 - skew[lane];
        if (running[lane] && tick >= BLOCK_CYCLES) begin
          block = make_block(lane, k);
          if (k % MARKER_PERIOD == 0 && !unmark_next[lane]) begin
            block[BLOCK_BITS-1] = 1'b1;
          end
          if (k % MARKER_PERIOD == 0) begin
            unmark_next[lane] = 1'b0;
          end
          if (queue_block[lane].size() >= EB_DEPTH) begin
            dropped[lane]++;
            gap_next[lane] = 1'b1;
          end else begin
            queue_block[lane].push_back(block);
            queue_type[lane].push_back(is_marker(block) ? TYPE_MARKER : TYPE_DATA);
            queue_gap[lane].push_back(gap_next[lane]);
            gap_next[lane] = 1'b0;
          end
        end
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      port_valid[lane] = queue_block[lane].size() > 0;
      if (port_valid[lane]) begin
        port_block[lane]  = queue_block[lane][0];
        port_marker[lane] = is_marker(queue_block[lane][0]);
        port_type[lane]   = queue_type[lane][0];
        port_gap[lane]    = queue_gap[lane][0];
        port_time[lane]   = TIME_BITS'(queue_block[lane][0][15:0]);
      end
    end
  end

  task automatic clear_lane(input int lane);
    queue_block[lane].delete();
    queue_type[lane].delete();
    queue_gap[lane].delete();
    gap_next[lane] = 1'b1;
  endtask

  // ==========================================================================
  // Slot monitor
  // ==========================================================================

  // Every slot of the link must carry the same k on all members, one more
  // than the slot before, unless the slot is the marker slot of a new
  // alignment. A lane outside the link must see every block in order.
  logic [LANES-1:0] member_mask = 4'hF;
  int  slots = 0;
  int  alignments = 0;
  int  last_k = -1;
  int  outside_last = -1;
  int  outside_seen = 0;
  int  outside_gaps = 0;
  bit  outside_gap_expected = 1'b0;

  // Start-up runs have their own monitor
  bit  startup_run = 1'b0;

  always @(negedge clk) begin
    if (rst_n && !startup_run) begin
      if ((slot_valid & member_mask) != '0) begin
        int k;
        k = int'(slot_block[0][15:0]);
        check((slot_valid & member_mask) == member_mask, "slot with some members missing");
        check(link_aligned, "link slot passed while not aligned");
        for (int lane = 1; lane < LINK_LANES; lane++) begin
          if (!member_mask[lane]) begin
            continue;
          end
          check(int'(slot_block[lane][15:0]) == k,
                $sformatf("slot %0d: lane %0d carries block %0d, lane 0 block %0d",
                          slots, lane, slot_block[lane][15:0], k));
          check(slot_marker[lane] == slot_marker[0], "markers differ within one slot");
        end
        if (slot_count == 16'd0) begin
          check((slot_marker & member_mask) == member_mask, "aligned slot is not a marker slot");
          check(k % MARKER_PERIOD == 0, "alignment on a block that is not a marker");
          alignments++;
        end else begin
          check(k == ((last_k + 1) & 16'hFFFF), $sformatf("slot %0d: block %0d follows %0d", slots, k, last_k));
          check(!(|(slot_gap & member_mask)), "slot with a gap passed");
        end
        last_k = k;
        slots++;
      end
      if (slot_valid[OUTSIDE_LANE]) begin
        int k;
        k = int'(slot_block[OUTSIDE_LANE][15:0]);
        check(!slot_member[OUTSIDE_LANE], "outside lane marked as member");
        if (slot_gap[OUTSIDE_LANE]) begin
          outside_gaps++;
        end else if (outside_last >= 0) begin
          check(k == ((outside_last + 1) & 16'hFFFF), $sformatf("outside lane block %0d follows %0d", k, outside_last));
        end
        outside_last = k;
        outside_seen++;
      end
    end
  end

  // Every block that leaves a member's hold register reaches the slot
  // register, passed or discarded, in lane order. Only a gap, a lane that
  // is not ready or a core reset may break the sequence.
  int left_last [LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      left_last[lane] = -1;
    end
  end

  always @(negedge clk) begin
    check((slot_valid & slot_discard) == '0, "slot both passed and discarded");
    check((slot_discard & ~member_mask) == '0, "block discarded outside the link");
    for (int lane = 0; lane < LANES; lane++) begin
      if (!member_mask[lane]) begin
        left_last[lane] = -1;
        continue;
      end
      if (!rst_n || !port_ready[lane]) begin
        left_last[lane] = -1;
      end else if (slot_valid[lane] || slot_discard[lane]) begin
        int k;
        k = int'(slot_block[lane][15:0]);
        if (left_last[lane] >= 0 && !slot_gap[lane]) begin
          check(k == ((left_last[lane] + 1) & 16'hFFFF),
                $sformatf("lane %0d: block %0d left after %0d", lane, k, left_last[lane]));
        end
        left_last[lane] = k;
      end
    end
  end

  // ==========================================================================
  // Start-up monitor
  // ==========================================================================

  // In a start-up run every member sends the same numbered rows, so each
  // slot must hold one row on every member, and only an aligned link with
  // every member locked may pass one.
  string startup_name = "";
  int    startup_slots = 0;
  int    startup_row = -1;

  always @(negedge clk) begin
    if (rst_n && startup_run && (slot_valid & member_mask) != '0) begin
      int first;
      int row;
      first = -1;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (member_mask[lane]) begin
          first = lane;
        end
      end
      row = int'(slot_block[first][15:0]);
      check(link_aligned, $sformatf("%s: row %0d passed while the link is not aligned", startup_name, row));
      check((slot_valid & member_mask) == member_mask,
            $sformatf("%s: row %0d passed on lanes %h of members %h", startup_name, row, slot_valid & member_mask, member_mask));
      check((port_lock & member_mask) == member_mask,
            $sformatf("%s: row %0d passed before every member has lock", startup_name, row));
      for (int lane = 0; lane < LANES; lane++) begin
        if (member_mask[lane] && slot_valid[lane]) begin
          check(int'(slot_block[lane][15:0]) == row,
                $sformatf("%s: slot %0d holds row %0d on lane %0d and row %0d on lane %0d",
                          startup_name, startup_slots, row, first, slot_block[lane][15:0], lane));
        end
      end
      if (slot_count == 16'd0) begin
        check((slot_marker & member_mask) == member_mask,
              $sformatf("%s: first slot of an alignment, row %0d, is not a marker on every member", startup_name, row));
      end else begin
        check(row == startup_row + 1, $sformatf("%s: row %0d follows row %0d", startup_name, row, startup_row));
      end
      startup_row = row;
      startup_slots++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic write_link(input logic [9:0] value);
    @(posedge hclk);
    reg_write <= 1'b1;
    reg_addr  <= 8'h04;
    reg_wdata <= 32'(value);
    @(posedge hclk);
    reg_write <= 1'b0;
    @(posedge hclk);
    check(deskew_reg_rdata == 32'(value), "LINK register reads back");

    // The pulse changes at the falling edge, like the lane inputs. Changed
    // at the rising edge, it reached the flops at that edge and the slot
    // register's clock gates only at the next.
    @(negedge clk);
    core_load_pulse <= 1'b1;
    @(negedge clk);
    core_load_pulse <= 1'b0;
  endtask

  // The monitors take the new members one cycle after the load, because
  // the slot register still holds the old link's choice in that cycle
  task automatic apply_link(input logic [9:0] value);
    write_link(value);
    @(posedge clk);
    member_mask = value[7:0];
  endtask

  task automatic start_run(input int skew0, input int skew1, input int skew2, input int skew3);
    rst_n = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      running[lane] = 1'b0;
      clear_lane(lane);
      gap_next[lane]    = 1'b0;
      unmark_next[lane] = 1'b0;
      dropped[lane]     = 0;
      skew[lane]        = 0;
    end
    skew[0] = skew0;
    skew[1] = skew1;
    skew[2] = skew2;
    skew[3] = skew3;
    skew[OUTSIDE_LANE] = 3;
    core_cycles(4);
    tick = 0;
    last_k = -1;
    outside_last = -1;
    rst_n = 1'b1;
    core_cycles(2);
    for (int lane = 0; lane < LANES; lane++) begin
      running[lane] = 1'b1;
    end
  endtask

  task automatic wait_aligned(input int limit, output bit aligned);
    aligned = 1'b0;
    for (int cycle = 0; cycle < limit && !aligned; cycle++) begin
      @(negedge clk);
      aligned = link_aligned;
    end
  endtask

  task automatic wait_left(input int limit, output bit left);
    left = 1'b0;
    for (int cycle = 0; cycle < limit && !left; cycle++) begin
      @(negedge clk);
      left = !link_aligned;
    end
  endtask

  task automatic run_aligned(input int skew0, input int skew1, input int skew2, input int skew3);
    bit aligned;
    int slots_before;
    start_run(skew0, skew1, skew2, skew3);
    wait_aligned(3 * MARKER_PERIOD * BLOCK_CYCLES, aligned);
    check(aligned, $sformatf("skews %0d %0d %0d %0d: link did not align", skew0, skew1, skew2, skew3));
    slots_before = slots;
    core_cycles(2 * MARKER_PERIOD * BLOCK_CYCLES);
    check(link_aligned, "link left alignment without cause");
    check(slots - slots_before >= 2 * MARKER_PERIOD - 2, "too few slots while aligned");
    check(!link_skew_seen, "skew flagged within range");
    for (int lane = 0; lane < LINK_LANES; lane++) begin
      check(dropped[lane] == 0, $sformatf("lane %0d dropped %0d blocks", lane, dropped[lane]));
    end
  endtask

  // Start-up streams. Every member sends the same rows from its lock row on,
  // and row r reaches the port (r - first_row) block periods plus the lane's
  // own skew after the start. A lane writes nothing before it gains lock,
  // and its first block carries eb_gap. Its port_lock rises lock_lead
  // cycles before that block, as the lock passes fewer stages than the
  // block does. Periods are in hundredths of a core cycle and skews in
  // hundredths of a block.
  int         stream_skew   [LANES];
  logic [2:0] stream_marker [int];

  function automatic int arrival(input int lane, input int row, input int first_row, input int period);
    return 8 + ((row - first_row) * 100 + stream_skew[lane]) * period / 10000;
  endfunction

  task automatic push_row(input int lane, input int row, input bit first);
    logic [BLOCK_BITS-1:0] block;
    logic [2:0]            kind;
    block = make_block(lane, row);
    kind  = TYPE_DATA;
    if (stream_marker.exists(row)) begin
      block[BLOCK_BITS-1] = 1'b1;
      kind = stream_marker[row];
    end
    if (queue_block[lane].size() >= EB_DEPTH) begin
      dropped[lane]++;
      gap_next[lane] = 1'b1;
    end else begin
      queue_block[lane].push_back(block);
      queue_type[lane].push_back(kind);
      queue_gap[lane].push_back(first || gap_next[lane]);
      gap_next[lane] = 1'b0;
    end
  endtask

  task automatic startup(input string name, input logic [9:0] link, input int period,
                         input int first_row, input int last_row, input int lock_lead);
    int next_row [LANES];
    int end_cycle;

    // Idle link with no member locked
    startup_name = name;
    startup_run  = 1'b1;
    rst_n = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      running[lane] = 1'b0;
      clear_lane(lane);
      gap_next[lane] = 1'b0;
      dropped[lane]  = 0;
      next_row[lane] = first_row;
    end
    port_ready = '1;
    port_lock  = ~link[7:0];
    write_link(link);
    member_mask = link[7:0];
    core_cycles(4);
    startup_slots = 0;
    startup_row   = -1;
    rst_n = 1'b1;

    // Streams
    end_cycle = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (link[lane] && arrival(lane, last_row, first_row, period) > end_cycle) begin
        end_cycle = arrival(lane, last_row, first_row, period);
      end
    end
    for (int cycle = 0; cycle <= end_cycle; cycle++) begin
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        if (link[lane]) begin
          if (cycle >= arrival(lane, first_row, first_row, period) - lock_lead) begin
            port_lock[lane] = 1'b1;
          end
          if (next_row[lane] <= last_row && cycle >= arrival(lane, next_row[lane], first_row, period)) begin
            push_row(lane, next_row[lane], next_row[lane] == first_row);
            next_row[lane]++;
          end
        end
      end
    end
    core_cycles(40);

    // Outcome
    check(link_aligned, $sformatf("%s: link not aligned at the end", name));
    check(startup_slots >= 20, $sformatf("%s: %0d slots passed", name, startup_slots));
    check(!link_skew_seen, $sformatf("%s: skew beyond range flagged (LINK_STAT bit 1)", name));
    check(!link_realigned, $sformatf("%s: realignment flagged (LINK_STAT bit 2)", name));
    for (int lane = 0; lane < LANES; lane++) begin
      check(dropped[lane] == 0, $sformatf("%s: lane %0d dropped %0d blocks", name, lane, dropped[lane]));
    end
  endtask

  // 128b/130b start-up. Every member gains lock at the EIEOS of row 161 and
  // sends data up to row 230, with SKP ordered sets in row 164 when near is
  // set and in row 200.
  task automatic startup_pcie(input string name, input logic [7:0] lanes, input bit near,
                              input int lock_lead);
    stream_marker.delete();
    stream_marker[161] = TYPE_EIEOS;
    if (near) begin
      stream_marker[164] = TYPE_SKP;
    end
    stream_marker[200] = TYPE_SKP;
    startup(name, {2'd2, lanes}, 1625, 161, 230, lock_lead);
  endtask

  // Skews of up to spread hundredths of a block, spread over the n members
  // in an order that does not follow the lane index
  task automatic spread_skews(input logic [7:0] lanes, input int spread);
    int count;
    int index;
    count = $countones(lanes);
    index = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      stream_skew[lane] = 0;
      if (lanes[lane]) begin
        stream_skew[lane] = spread * (((count == 5 ? 3 : 5) * index) % count) / (count - 1);
        index++;
      end
    end
  endtask

  initial begin
    bit aligned;
    bit left;
    int alignments_before;

    core_cycles(4);
    hresetn   = 1'b1;
    cfg_rst_n = 1'b1;
    port_ready = '1;
    port_lock  = '1;
    core_cycles(4);
    write_link({2'd1, 8'h0F});
    check(link_members == 8'h0F && link_coding == 2'd1, "LINK applied to the core");

    // Skews within the range, no block lost
    run_aligned(0, 0, 0, 0);
    run_aligned(0, scaled(3), scaled(5), SKEW_LIMIT);
    run_aligned(SKEW_LIMIT, 0, scaled(4), scaled(2));
    run_aligned(scaled(2), SKEW_LIMIT, 0, scaled(6));
    check(outside_seen > 0 && outside_gaps == 0, "outside lane passes every block");

    // One block beyond the range is flagged and never aligns
    start_run(0, SKEW_LIMIT + 1, 2, 4);
    wait_aligned(6 * MARKER_PERIOD * BLOCK_CYCLES, aligned);
    check(!aligned, "link aligned with skew beyond range");
    check(link_skew_seen, "skew beyond range not flagged");

    // Gap on a member
    run_aligned(0, scaled(2), scaled(4), scaled(6));
    alignments_before = alignments;
    gap_next[2] = 1'b1;
    wait_left(20 * BLOCK_CYCLES, left);
    check(left, "gap on a member did not leave alignment");
    wait_aligned(2 * MARKER_PERIOD * BLOCK_CYCLES, aligned);
    check(aligned, "no realignment after a gap");
    check(link_realigned, "realignment not flagged after a gap");
    core_cycles(MARKER_PERIOD * BLOCK_CYCLES);
    check(alignments == alignments_before + 1, "one realignment after a gap");

    // Member loses lock. port_lock already comes from the lane port's
    // register, so the deskew must act on it at the next edge.
    run_aligned(scaled(3), 0, scaled(1), scaled(5));
    @(negedge clk);
    running[1] = 1'b0;
    port_lock[1] = 1'b0;
    @(negedge clk);
    check(!link_aligned, "link still aligned one cycle after port_lock fell");
    check((slot_valid & member_mask) == '0, "link slot passed in the cycle after port_lock fell");
    core_cycles(20 * BLOCK_CYCLES);
    check(!link_aligned, "aligned while a member has no lock");
    clear_lane(1);
    port_lock[1] = 1'b1;
    running[1] = 1'b1;
    wait_aligned(2 * MARKER_PERIOD * BLOCK_CYCLES, aligned);
    check(aligned, "no realignment after lock loss");

    // Lock lost for one cycle only
    run_aligned(scaled(2), scaled(6), 0, scaled(1));
    alignments_before = alignments;
    @(negedge clk);
    port_lock[2] = 1'b0;
    @(negedge clk);
    port_lock[2] = 1'b1;
    check(!link_aligned, "link still aligned after a one-cycle lock loss");
    check((slot_valid & member_mask) == '0, "link slot passed in the cycle after a one-cycle lock loss");
    wait_aligned(2 * MARKER_PERIOD * BLOCK_CYCLES, aligned);
    check(aligned, "no realignment after a one-cycle lock loss");
    core_cycles(2);
    check(alignments == alignments_before + 1, "one realignment after a one-cycle lock loss");

    // Member reset
    run_aligned(scaled(1), scaled(4), 0, scaled(7));
    port_ready[3] = 1'b0;
    running[3] = 1'b0;
    clear_lane(3);
    wait_left(3, left);
    check(left, "member reset did not leave alignment");
    core_cycles(30);
    port_ready[3] = 1'b1;
    running[3] = 1'b1;
    wait_aligned(2 * MARKER_PERIOD * BLOCK_CYCLES, aligned);
    check(aligned, "no realignment after a member reset");

    // Core reset
    run_aligned(scaled(5), 0, scaled(2), scaled(1));
    rst_n = 1'b0;
    wait_left(2, left);
    check(left, "core reset did not leave alignment");
    for (int lane = 0; lane < LANES; lane++) begin
      clear_lane(lane);
    end
    rst_n = 1'b1;
    wait_aligned(2 * MARKER_PERIOD * BLOCK_CYCLES, aligned);
    check(aligned, "no realignment after a core reset");

    // Marker missing on one member
    run_aligned(0, scaled(1), scaled(2), scaled(3));
    alignments_before = alignments;
    unmark_next[0] = 1'b1;
    wait_left(2 * MARKER_PERIOD * BLOCK_CYCLES, left);
    check(left, "missing marker did not leave alignment");
    wait_aligned(2 * MARKER_PERIOD * BLOCK_CYCLES, aligned);
    check(aligned, "no realignment after a missing marker");
    core_cycles(2);
    check(alignments == alignments_before + 1, "one realignment after a missing marker");

    // LINK change on an aligned link
    run_aligned(0, scaled(2), scaled(1), scaled(3));
    apply_link({2'd1, 8'h07});
    check(!link_aligned, "LINK change did not leave alignment");
    wait_aligned(2 * MARKER_PERIOD * BLOCK_CYCLES, aligned);
    check(aligned, "no alignment of the new link after a LINK change");
    check(!link_realigned, "first alignment of the new link flagged as a realignment (LINK_STAT bit 2)");
    gap_next[1] = 1'b1;
    wait_left(20 * BLOCK_CYCLES, left);
    check(left, "gap on a member of the new link did not leave alignment");
    wait_aligned(2 * MARKER_PERIOD * BLOCK_CYCLES, aligned);
    check(aligned, "no realignment of the new link after a gap");
    check(link_realigned, "realignment of the new link not flagged (LINK_STAT bit 2)");

    // Apply while hunting, LINK unchanged. Lane 3 joins again at the first
    // apply, and the second apply comes before any alignment since then.
    port_ready[2] = 1'b0;
    running[2] = 1'b0;
    clear_lane(2);
    wait_left(3, left);
    check(left, "member not ready did not leave alignment");
    apply_link({2'd1, 8'h0F});
    check(!link_realigned, "LINK_STAT bit 2 not cleared by an apply");
    core_cycles(30);
    apply_link({2'd1, 8'h0F});
    core_cycles(30);
    port_ready[2] = 1'b1;
    running[2] = 1'b1;
    wait_aligned(2 * MARKER_PERIOD * BLOCK_CYCLES, aligned);
    check(aligned, "no alignment after an apply made while hunting");
    check(!link_realigned, "first alignment after an apply while hunting flagged as a realignment (LINK_STAT bit 2)");

    // Apply while aligned, LINK unchanged
    core_cycles(MARKER_PERIOD * BLOCK_CYCLES);
    apply_link({2'd1, 8'h0F});
    check(link_aligned, "apply without a LINK change left alignment");
    gap_next[3] = 1'b1;
    wait_left(20 * BLOCK_CYCLES, left);
    check(left, "gap on a member did not leave alignment after an apply");
    wait_aligned(2 * MARKER_PERIOD * BLOCK_CYCLES, aligned);
    check(aligned, "no realignment after a gap following an apply");
    check(link_realigned, "realignment after an apply made while aligned not flagged (LINK_STAT bit 2)");

    // Members gain lock at their EIEOS of row 161, lane 1 the latest, so
    // the earlier members present their EIEOS before lane 1 has lock. The
    // slots must still hold one row on every member.
    stream_skew = '{default: 0};
    stream_skew[1] = 187;
    stream_skew[6] = 95;
    startup_pcie("lanes 1 5 6, skew 1.87, SKP in row 164", 8'h62, 1'b1, 3);
    stream_skew = '{default: 0};
    stream_skew[0] = 187;
    startup_pcie("lanes 0 3, skew 1.87, SKP in row 164", 8'h09, 1'b1, 1);
    stream_skew = '{31, 187, 112, 0, 150, 62, 95, 125};
    startup_pcie("lanes 0 to 7, skew 1.87, SKP in row 164", 8'hFF, 1'b1, 5);

    // The same start-up with the next marker 39 blocks after the EIEOS.
    // A skew within the range must be neither flagged nor realigned.
    for (int count = 2; count <= LANES; count++) begin
      for (int spread = 1; spread <= SKEW_LIMIT; spread++) begin
        logic [7:0] lanes;
        lanes = '0;
        for (int index = 0; index < count; index++) begin
          lanes[(3 * index + count) % LANES] = 1'b1;
        end
        spread_skews(lanes, 100 * spread);
        startup_pcie($sformatf("%0d lanes %h, skew %0d, no SKP in row 164", count, lanes, spread),
                     lanes, 1'b0, 1 + (count + spread) % 5);
      end
    end

    // 40GBASE-R link of lanes 3 and 5, 2.09 blocks apart (6.4 core cycles a
    // block). Both gain lock in the same row, 0 to 2 blocks before the
    // marker of row 40, and the next marker follows 40 blocks later.
    for (int ahead = 0; ahead <= 2; ahead++) begin
      for (int late_lane = 3; late_lane <= 5; late_lane += 2) begin
        stream_marker.delete();
        stream_marker[40] = TYPE_MARKER;
        stream_marker[80] = TYPE_MARKER;
        stream_skew = '{default: 0};
        stream_skew[late_lane] = 209;
        startup($sformatf("40GBASE-R lanes 3 5, lane %0d 2.09 later, lock %0d before the marker", late_lane, ahead),
                {2'd1, 8'h28}, 640, 40 - ahead, 110, 3);
      end
    end

    $display("strg_deskew_tb: %0d checks, %0d slots, %0d errors", checks, slots, errors);
    if (errors == 0) begin
      $display("PASS strg_deskew_tb");
    end else begin
      $display("FAIL strg_deskew_tb");
    end
    $finish;
  end

endmodule
