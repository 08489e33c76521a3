// ============================================================================
// strg_history_tb.sv  Unit testbench of the lane history
// ============================================================================

`timescale 1ns / 1ps

module strg_history_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hist_wr_valid = 1'b0;
  logic [255:0] hist_wr_data = '0;
  logic         hist_wr_trigger = 1'b0;
  logic         hist_arm = 1'b0;
  logic         hist_disarm = 1'b0;
  logic         hist_rearm = 1'b0;
  logic [7:0]   post_count = '0;
  logic         hist_rd_req = 1'b0;
  logic [7:0]   hist_rd_entry = '0;
  logic [2:0]   hist_rd_word = '0;
  logic [31:0]  hist_rd_data;
  logic         hist_rd_done;
  logic [7:0]   hist_next_entry;
  logic [7:0]   hist_trigger_entry;
  logic         hist_wrapped;
  logic         hist_frozen;

  always #0.5 clk = !clk;

  strg_history dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .hist_wr_valid      (hist_wr_valid),
    .hist_wr_data       (hist_wr_data),
    .hist_wr_trigger    (hist_wr_trigger),
    .hist_arm           (hist_arm),
    .hist_disarm        (hist_disarm),
    .hist_rearm         (hist_rearm),
    .post_count         (post_count),
    .hist_rd_req        (hist_rd_req),
    .hist_rd_entry      (hist_rd_entry),
    .hist_rd_word       (hist_rd_word),
    .hist_rd_data       (hist_rd_data),
    .hist_rd_done       (hist_rd_done),
    .hist_next_entry    (hist_next_entry),
    .hist_trigger_entry (hist_trigger_entry),
    .hist_wrapped       (hist_wrapped),
    .hist_frozen        (hist_frozen)
  );

  // Eight lanes for the link tests, armed and triggered together
  localparam int LANES = 8;

  logic                   link_arm = 1'b0;
  logic                   link_trigger = 1'b0;
  logic [7:0]             link_post = '0;
  logic [LANES-1:0]       lane_wr_valid = '0;
  logic [255:0]           lane_wr_data [LANES];
  logic [LANES-1:0]       lane_rd_req = '0;
  logic [LANES-1:0][7:0]  lane_rd_entry = '0;
  logic [LANES-1:0][2:0]  lane_rd_word = '0;
  logic [LANES-1:0][31:0] lane_rd_data;
  logic [LANES-1:0]       lane_rd_done;
  logic [LANES-1:0][7:0]  lane_next_entry;
  logic [LANES-1:0][7:0]  lane_trigger_entry;
  logic [LANES-1:0]       lane_wrapped;
  logic [LANES-1:0]       lane_frozen;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    strg_history u_history (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (1'b0),
      .hist_wr_valid      (lane_wr_valid[i]),
      .hist_wr_data       (lane_wr_data[i]),
      .hist_wr_trigger    (link_trigger),
      .hist_arm           (link_arm),
      .hist_disarm        (1'b0),
      .hist_rearm         (1'b0),
      .post_count         (link_post),
      .hist_rd_req        (lane_rd_req[i]),
      .hist_rd_entry      (lane_rd_entry[i]),
      .hist_rd_word       (lane_rd_word[i]),
      .hist_rd_data       (lane_rd_data[i]),
      .hist_rd_done       (lane_rd_done[i]),
      .hist_next_entry    (lane_next_entry[i]),
      .hist_trigger_entry (lane_trigger_entry[i]),
      .hist_wrapped       (lane_wrapped[i]),
      .hist_frozen        (lane_frozen[i])
    );
  end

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

  // Expected SRAM contents, filled as blocks are written
  logic [255:0] expected [0:255];
  bit           known [0:255];

  function automatic logic [255:0] random_entry();
    logic [255:0] value;
    for (int k = 0; k < 8; k++) begin
      value[32*k +: 32] = $urandom;
    end
    return value;
  endfunction

  // ==========================================================================
  // Drivers
  // ==========================================================================

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pulse_arm();
    @(negedge clk);
    hist_arm <= 1'b1;
    @(negedge clk);
    hist_arm <= 1'b0;
  endtask

  task automatic pulse_disarm();
    @(negedge clk);
    hist_disarm <= 1'b1;
    @(negedge clk);
    hist_disarm <= 1'b0;
  endtask

  // One block in one cycle. The caller says whether it must be recorded,
  // and where, so that the expected contents follow.
  task automatic write_block(input logic [255:0] value, input bit trigger, input bit recorded);
    logic [7:0] entry;
    entry = hist_next_entry;
    @(negedge clk);
    hist_wr_valid   <= 1'b1;
    hist_wr_data    <= value;
    hist_wr_trigger <= trigger;
    @(negedge clk);
    hist_wr_valid   <= 1'b0;
    hist_wr_trigger <= 1'b0;
    if (recorded) begin
      expected[entry] = value;
      known[entry]    = 1'b1;
    end
  endtask

  task automatic read_word(input logic [7:0] entry, input logic [2:0] word,
                           output logic [31:0] data, output int latency);
    @(negedge clk);
    hist_rd_req   <= 1'b1;
    hist_rd_entry <= entry;
    hist_rd_word  <= word;
    @(negedge clk);
    hist_rd_req   <= 1'b0;
    hist_rd_entry <= 'x;
    hist_rd_word  <= 'x;
    latency = 1;
    while (!hist_rd_done) begin
      @(negedge clk);
      latency++;
      if (latency > 50) begin
        break;
      end
    end
    data = hist_rd_data;
  endtask

  task automatic lane_read_word(input int lane, input logic [7:0] entry, input logic [2:0] word,
                                output logic [31:0] result);
    int wait_cycles;
    @(negedge clk);
    lane_rd_req[lane]   <= 1'b1;
    lane_rd_entry[lane] <= entry;
    lane_rd_word[lane]  <= word;
    @(negedge clk);
    lane_rd_req[lane] <= 1'b0;
    wait_cycles = 0;
    while (!lane_rd_done[lane] && wait_cycles < 50) begin
      @(negedge clk);
      wait_cycles++;
    end
    check(lane_rd_done[lane], $sformatf("lane %0d read of entry %0d never finished", lane, entry));
    result = lane_rd_data[lane];
  endtask

  task automatic check_entry(input logic [7:0] entry);
    logic [31:0] data;
    int          latency;
    for (int word = 0; word < 8; word++) begin
      read_word(entry, 3'(word), data, latency);
      check(latency == 3, $sformatf("read latency %0d, expected 3", latency));
      check(data === expected[entry][32*word +: 32],
            $sformatf("entry %0d word %0d read %h, expected %h", entry, word, data,
                      expected[entry][32*word +: 32]));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  logic [255:0] value;
  logic [31:0]  data;
  int           latency;
  logic [7:0]   trigger_entry;

  initial begin
    for (int e = 0; e < 256; e++) begin
      known[e] = 1'b0;
    end

    // Reset
    idle_cycles(4);
    rst_n <= 1'b1;
    idle_cycles(2);
    check(hist_next_entry == 0 && !hist_frozen && !hist_wrapped, "state after reset");

    // Blocks before arming are not recorded
    write_block(random_entry(), 1'b0, 1'b0);
    idle_cycles(1);
    check(hist_next_entry == 0, "block recorded while not armed");

    // Record and read back
    pulse_arm();
    for (int n = 0; n < 10; n++) begin
      write_block(random_entry(), 1'b0, 1'b1);
    end
    idle_cycles(3);
    check(hist_next_entry == 10, $sformatf("next entry %0d after 10 blocks", hist_next_entry));
    for (int e = 0; e < 10; e++) begin
      check_entry(8'(e));
    end

    // Back-to-back blocks
    for (int n = 0; n < 6; n++) begin
      value = random_entry();
      expected[hist_next_entry + 8'(n)] = value;
      known[hist_next_entry + 8'(n)]    = 1'b1;
    end
    begin
      logic [7:0] first;
      first = hist_next_entry;
      @(negedge clk);
      for (int n = 0; n < 6; n++) begin
        hist_wr_valid <= 1'b1;
        hist_wr_data  <= expected[first + 8'(n)];
        @(negedge clk);
      end
      hist_wr_valid <= 1'b0;
      idle_cycles(3);
      check(hist_next_entry == first + 6, "back-to-back blocks");
      for (int n = 0; n < 6; n++) begin
        check_entry(first + 8'(n));
      end
    end

    // Read and write of the same entry in one cycle: the write goes first
    // and the read returns the new entry a cycle later than usual.
    begin
      logic [7:0] entry;
      entry = hist_next_entry;
      value = random_entry();
      @(negedge clk);
      hist_wr_valid <= 1'b1;
      hist_wr_data  <= value;
      hist_rd_req   <= 1'b1;
      hist_rd_entry <= entry;
      hist_rd_word  <= 3'd2;
      @(negedge clk);
      hist_wr_valid <= 1'b0;
      hist_rd_req   <= 1'b0;
      latency = 1;
      while (!hist_rd_done && latency < 50) begin
        @(negedge clk);
        latency++;
      end
      check(latency == 4, $sformatf("collision read latency %0d, expected 4", latency));
      check(hist_rd_data === value[95:64], "collision read did not return the new entry");
      expected[entry] = value;
      known[entry]    = 1'b1;
    end

    // A read one cycle ahead of a write to its entry returns the old entry
    begin
      logic [7:0]   entry;
      logic [255:0] old_value;
      entry     = hist_next_entry;
      old_value = expected[entry];
      value     = random_entry();
      @(negedge clk);
      hist_rd_req   <= 1'b1;
      hist_rd_entry <= entry;
      hist_rd_word  <= 3'd0;
      @(negedge clk);
      hist_rd_req   <= 1'b0;
      hist_wr_valid <= 1'b1;
      hist_wr_data  <= value;
      @(negedge clk);
      hist_wr_valid <= 1'b0;
      @(negedge clk);
      check(hist_rd_done, "read ahead of a write: done");
      check(!known[entry] || hist_rd_data === old_value[31:0], "read ahead of a write saw the write");
      expected[entry] = value;
      known[entry]    = 1'b1;
      idle_cycles(2);
      check_entry(entry);
    end

    // A read waits while blocks arrive in every cycle
    begin
      logic [7:0] first;
      logic [7:0] target;
      target = 8'd3;
      first  = hist_next_entry;
      @(negedge clk);
      hist_rd_req   <= 1'b1;
      hist_rd_entry <= target;
      hist_rd_word  <= 3'd7;
      hist_wr_valid <= 1'b1;
      hist_wr_data  <= random_entry();
      expected[first] = hist_wr_data;
      @(negedge clk);
      hist_rd_req <= 1'b0;
      for (int n = 1; n < 5; n++) begin
        value = random_entry();
        hist_wr_data <= value;
        expected[first + 8'(n)] = value;
        check(!hist_rd_done, "read done while the port was busy with writes");
        @(negedge clk);
      end
      hist_wr_valid <= 1'b0;
      latency = 0;
      while (!hist_rd_done && latency < 50) begin
        @(negedge clk);
        latency++;
      end
      check(latency == 3, $sformatf("starved read finished %0d cycles after the writes", latency));
      check(hist_rd_data === expected[target][255:224], "starved read data");
    end

    // Freeze after POST blocks past the trigger
    post_count <= 8'd5;
    pulse_arm();
    for (int n = 0; n < 7; n++) begin
      write_block(random_entry(), 1'b0, 1'b1);
    end
    trigger_entry = hist_next_entry;
    write_block(random_entry(), 1'b1, 1'b1);
    for (int n = 0; n < 5; n++) begin
      check(!hist_frozen, "frozen before POST blocks were recorded");
      write_block(random_entry(), 1'b0, 1'b1);
    end
    idle_cycles(1);
    check(hist_frozen, "not frozen after POST blocks");
    for (int n = 0; n < 10; n++) begin
      write_block(random_entry(), 1'b0, 1'b0);
    end
    idle_cycles(2);
    check(hist_trigger_entry == trigger_entry,
          $sformatf("trigger entry %0d, expected %0d", hist_trigger_entry, trigger_entry));
    check(hist_next_entry == trigger_entry + 6,
          $sformatf("next entry %0d after freeze, expected %0d", hist_next_entry, trigger_entry + 6));
    for (int e = 0; e < 20; e++) begin
      if (known[e]) begin
        check_entry(8'(e));
      end
    end

    // A further trigger while frozen changes nothing
    write_block(random_entry(), 1'b1, 1'b0);
    idle_cycles(1);
    check(hist_frozen && hist_trigger_entry == trigger_entry, "trigger while frozen");

    // POST of zero freezes on the trigger block itself
    post_count <= 8'd0;
    pulse_arm();
    check(!hist_frozen && hist_next_entry == 0, "arming clears the freeze");
    write_block(random_entry(), 1'b0, 1'b1);
    write_block(random_entry(), 1'b1, 1'b1);
    idle_cycles(1);
    check(hist_frozen && hist_next_entry == 2 && hist_trigger_entry == 1, "POST of zero");
    write_block(random_entry(), 1'b0, 1'b0);
    check_entry(8'd1);
    check_entry(8'd2);

    // Trigger without a block of this lane marks the next entry
    post_count <= 8'd2;
    pulse_arm();
    write_block(random_entry(), 1'b0, 1'b1);
    @(negedge clk);
    hist_wr_trigger <= 1'b1;
    @(negedge clk);
    hist_wr_trigger <= 1'b0;
    write_block(random_entry(), 1'b0, 1'b1);
    write_block(random_entry(), 1'b0, 1'b1);
    write_block(random_entry(), 1'b0, 1'b0);
    idle_cycles(1);
    check(hist_frozen && hist_trigger_entry == 0 && hist_next_entry == 3,
          $sformatf("trigger without a block: entry %0d, next %0d", hist_trigger_entry, hist_next_entry));
    check_entry(8'd2);

    // Wrap after 256 entries
    post_count <= 8'd0;
    pulse_arm();
    for (int n = 0; n < 300; n++) begin
      write_block(random_entry(), 1'b0, 1'b1);
      if (n == 254) begin
        idle_cycles(1);
        check(!hist_wrapped, "wrapped after 255 blocks");
      end
    end
    idle_cycles(1);
    check(hist_wrapped && hist_next_entry == 8'd44, "wrap after 300 blocks");
    for (int e = 0; e < 256; e += 37) begin
      check_entry(8'(e));
    end

    // Disarm stops recording without a freeze
    pulse_disarm();
    write_block(random_entry(), 1'b0, 1'b0);
    idle_cycles(1);
    check(!hist_frozen && hist_next_entry == 8'd44, "disarm");

    // A block in the arming cycle is not recorded
    @(negedge clk);
    hist_arm      <= 1'b1;
    hist_wr_valid <= 1'b1;
    hist_wr_data  <= random_entry();
    @(negedge clk);
    hist_arm      <= 1'b0;
    hist_wr_valid <= 1'b0;
    idle_cycles(1);
    check(hist_next_entry == 0, "block in the arming cycle");

    // Core reset in mid-traffic keeps the SRAM and clears the pointers
    for (int n = 0; n < 4; n++) begin
      write_block(random_entry(), 1'b0, 1'b1);
    end
    @(negedge clk);
    hist_wr_valid <= 1'b1;
    hist_wr_data  <= random_entry();
    rst_n         <= 1'b0;
    @(negedge clk);
    hist_wr_valid <= 1'b0;
    idle_cycles(3);
    rst_n <= 1'b1;
    @(negedge clk);
    check(hist_next_entry == 0 && !hist_frozen && !hist_wrapped, "state after core reset");
    check_entry(8'd0);
    check_entry(8'd3);
    write_block(random_entry(), 1'b0, 1'b0);
    idle_cycles(1);
    check(hist_next_entry == 0, "recording after core reset");

    // With the arm shadow set, recording restarts at entry 0 when the
    // reset ends, and the block in the first cycle after it is kept
    write_block(random_entry(), 1'b0, 1'b0);
    @(negedge clk);
    hist_rearm <= 1'b1;
    rst_n      <= 1'b0;
    idle_cycles(3);
    rst_n <= 1'b1;
    write_block(random_entry(), 1'b0, 1'b1);
    write_block(random_entry(), 1'b0, 1'b1);
    idle_cycles(1);
    check(hist_next_entry == 2 && !hist_frozen && !hist_wrapped, "recording from entry 0 after a rearming core reset");
    check_entry(8'd0);
    check_entry(8'd1);
    write_block(random_entry(), 1'b1, 1'b1);
    idle_cycles(1);
    check(hist_frozen && hist_trigger_entry == 2, "trigger after a rearming core reset");
    @(negedge clk);
    hist_rearm <= 1'b0;

    // Read in the first cycle after the reset ends
    @(negedge clk);
    rst_n <= 1'b0;
    idle_cycles(3);
    @(negedge clk);
    rst_n         <= 1'b1;
    hist_rd_req   <= 1'b1;
    hist_rd_entry <= 8'd2;
    hist_rd_word  <= 3'd6;
    @(negedge clk);
    hist_rd_req <= 1'b0;
    @(negedge clk);
    hist_rd_req <= 1'b0;
    wait (hist_rd_done);
    @(negedge clk);
    check(hist_rd_data === expected[2][223:192], "read in the first cycle after reset");

    // ------------------------------------------------------------------------
    // A link of lanes 0 to 3 beside lanes at their own rates
    // ------------------------------------------------------------------------

    // Members write in two cycles of three, in lockstep. Lane 4 writes in
    // every cycle, lane 5 in every other, lane 6 in four of five and lane 7
    // at random. Every lane passes 256 entries before the trigger.
    begin
      int           recorded [LANES];
      int           after [LANES];
      int           trigger_last [LANES];
      logic [255:0] lane_expected [LANES][256];
      int           trigger_cycle;
      int           slot;
      bit           triggered;

      for (int lane = 0; lane < LANES; lane++) begin
        recorded[lane]     = 0;
        after[lane]        = 0;
        lane_wr_data[lane] = '0;
      end
      trigger_cycle = 900;
      slot          = 0;
      triggered     = 1'b0;
      link_post     <= 8'd40;
      @(negedge clk);
      link_arm <= 1'b1;
      @(negedge clk);
      link_arm <= 1'b0;

      for (int cycle = 0; cycle < 1300; cycle++) begin
        logic [LANES-1:0] write;
        write[3:0] = (cycle % 3 != 2) ? 4'hF : 4'h0;
        write[4]   = 1'b1;
        write[5]   = (cycle % 2 == 0);
        write[6]   = (cycle % 5 != 0);
        write[7]   = 1'($urandom);
        for (int lane = 0; lane < LANES; lane++) begin
          logic [255:0] value;
          value          = random_entry();
          value[31:0]    = 32'(slot);
          value[39:32]   = 8'(lane);
          value[63:40]   = 24'(cycle);
          lane_wr_data[lane] <= value;
          if (write[lane] && (cycle <= trigger_cycle || after[lane] < 40)) begin
            lane_expected[lane][recorded[lane] % 256] = value;
            recorded[lane]++;
          end
          if (write[lane] && cycle > trigger_cycle) begin
            after[lane]++;
          end
        end
        if (write[0]) begin
          slot++;
        end
        lane_wr_valid <= write;
        link_trigger  <= (cycle == trigger_cycle);
        @(negedge clk);
        if (cycle == trigger_cycle) begin
          for (int lane = 0; lane < LANES; lane++) begin
            trigger_last[lane] = (recorded[lane] - 1) % 256;
          end
        end
        for (int lane = 1; lane < 4; lane++) begin
          check(lane_next_entry[lane] == lane_next_entry[0],
                $sformatf("member lane %0d at entry %0d, lane 0 at %0d in cycle %0d",
                          lane, lane_next_entry[lane], lane_next_entry[0], cycle));
        end
        for (int lane = 0; lane < LANES; lane++) begin
          check(lane_next_entry[lane] == 8'(recorded[lane]),
                $sformatf("lane %0d at entry %0d after %0d blocks", lane, lane_next_entry[lane], recorded[lane]));
        end
      end
      lane_wr_valid <= '0;
      link_trigger  <= 1'b0;
      idle_cycles(2);

      for (int lane = 0; lane < LANES; lane++) begin
        check(lane_frozen[lane] && lane_wrapped[lane], $sformatf("lane %0d not frozen and wrapped", lane));
        check(lane_trigger_entry[lane] == 8'(trigger_last[lane]),
              $sformatf("lane %0d trigger entry %0d, expected %0d", lane, lane_trigger_entry[lane], trigger_last[lane]));
      end

      // Every word of all 256 entries of every lane
      for (int lane = 0; lane < LANES; lane++) begin
        int misses;
        misses = 0;
        for (int entry = 0; entry < 256; entry++) begin
          for (int word = 0; word < 8; word++) begin
            lane_read_word(lane, 8'(entry), 3'(word), data);
            if (data !== lane_expected[lane][entry][32*word +: 32]) begin
              misses++;
            end
          end
          if (lane < 4) begin
            lane_read_word(lane, 8'(entry), 3'd0, data);
            lane_read_word(0, 8'(entry), 3'd0, value[31:0]);
            check(data == value[31:0], $sformatf("lane %0d entry %0d holds slot %0d, lane 0 slot %0d",
                                                 lane, entry, data, value[31:0]));
          end
        end
        check(misses == 0, $sformatf("lane %0d: %0d of 2048 history words wrong", lane, misses));
      end
    end

    $display("strg_history_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS strg_history_tb");
    end else begin
      $display("FAIL strg_history_tb");
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL strg_history_tb: timeout");
    $finish;
  end

endmodule
