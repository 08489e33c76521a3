// ============================================================================
// strg_link_descramble_tb.sv  Unit testbench of the 40GBASE-R link descrambler
// ============================================================================

`timescale 1ns / 1ps

module strg_link_descramble_tb;

  import strg_pkg::*;

  localparam int PCS_LANES = 4;
  localparam int MAX_LINK  = 4096;
  localparam int MAX_LANE  = 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  logic [1:0]                       link_coding = 2'd1;
  logic [LANES-1:0]                 link_members = '0;
  logic [LANES-1:0]                 slot_valid = '0;
  logic [LANES-1:0]                 slot_discard = '0;
  logic [LANES-1:0]                 slot_marker = '0;
  logic [LANES-1:0][BLOCK_BITS-1:0] slot_block = '0;
  logic [LANES-1:0][BLOCK_BITS-1:0] clear_block;

  strg_link_descramble dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .link_coding  (link_coding),
    .link_members (link_members),
    .slot_valid   (slot_valid),
    .slot_discard (slot_discard),
    .slot_marker  (slot_marker),
    .slot_block   (slot_block),
    .clear_block  (clear_block)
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
      if (errors < 20) begin
        $display("ERROR %0t: %s", $time, what);
      end
    end
  endtask

  // ==========================================================================
  // Vectors from the reference model
  // ==========================================================================

  // Lane files hold each PCS lane's blocks as the lane presents them in
  // mode 2, scrambled, with the alignment marker flagged. The link file
  // holds the aggregate blocks before scrambling, in PCS lane order.
  logic [65:0]           link_block [MAX_LINK];
  int                    link_count = 0;
  logic [BLOCK_BITS-1:0] lane_block [PCS_LANES][MAX_LANE];
  bit                    lane_flag  [PCS_LANES][MAX_LANE];
  int                    lane_count [PCS_LANES];
  int                    lane_first [PCS_LANES];

  task automatic read_lane(input int lane);
    int     file;
    string  line;
    string  name;
    logic [BLOCK_BITS-1:0] block;
    int     block_type;
    int     marker;
    int     gap;
    int     time_value;
    int     cycle;
    name = $sformatf("tests/cases/top_deskew40g_lane%0d_blocks.txt", lane);
    file = $fopen(name, "r");
    check(file != 0, {"cannot open ", name});
    lane_count[lane] = 0;
    lane_first[lane] = -1;
    while (file != 0 && $fgets(line, file) > 0) begin
      if (line.len() < 4 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h %d %d %d %h %d", block, block_type, marker, gap, time_value, cycle) == 6) begin
        lane_block[lane][lane_count[lane]] = block;
        lane_flag[lane][lane_count[lane]]  = (marker == 1);
        if (marker == 1 && lane_first[lane] < 0) begin
          lane_first[lane] = lane_count[lane];
        end
        lane_count[lane]++;
      end
    end
    if (file != 0) begin
      $fclose(file);
    end
    check(lane_first[lane] >= 0, $sformatf("no marker on PCS lane %0d", lane));
  endtask

  task automatic read_link();
    int          file;
    string       line;
    logic [65:0] block;
    file = $fopen("tests/cases/top_deskew40g_link.txt", "r");
    check(file != 0, "cannot open the link file");
    while (file != 0 && $fgets(line, file) > 0) begin
      if (line.len() < 4 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h", block) == 1) begin
        link_block[link_count] = block;
        link_count++;
      end
    end
    if (file != 0) begin
      $fclose(file);
    end
  endtask

  // ==========================================================================
  // Link run
  // ==========================================================================

  // Random blocks on every lane, valid at random outside the link
  task automatic fill_random();
    for (int lane = 0; lane < LANES; lane++) begin
      slot_valid[lane]   = ($urandom_range(1) == 1) && !link_members[lane];
      slot_discard[lane] = 1'b0;
      slot_marker[lane]  = ($urandom_range(3) == 0);
      slot_block[lane]   = {$urandom, $urandom, $urandom, $urandom, 2'($urandom)};
    end
  endtask

  // While hunting, each member discards its last hunt blocks before the
  // marker at random times. Members that discard nothing in a cycle carry
  // random blocks, which the descrambler must ignore.
  task automatic hunt_link(input int place [PCS_LANES], input int hunt);
    int next [PCS_LANES];
    bit busy;
    for (int pcs = 0; pcs < PCS_LANES; pcs++) begin
      next[pcs] = lane_first[pcs] - hunt;
      check(next[pcs] >= 0, $sformatf("PCS lane %0d has fewer than %0d blocks before its marker", pcs, hunt));
    end
    busy = 1'b1;
    while (busy) begin
      @(negedge clk);
      fill_random();
      busy = 1'b0;
      for (int pcs = 0; pcs < PCS_LANES; pcs++) begin
        if (next[pcs] < lane_first[pcs] && $urandom_range(1) == 1) begin
          slot_discard[place[pcs]] = 1'b1;
          slot_marker[place[pcs]]  = lane_flag[pcs][next[pcs]];
          slot_block[place[pcs]]   = lane_block[pcs][next[pcs]];
          next[pcs]++;
        end
        if (next[pcs] < lane_first[pcs]) begin
          busy = 1'b1;
        end
      end
      #0.1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!link_members[lane]) begin
          check(clear_block[lane] == slot_block[lane], $sformatf("lane %0d outside the link changed", lane));
        end
      end
    end
    @(negedge clk);
    fill_random();
  endtask

  // Presents the link from its common marker on the physical lanes given
  // by place, after a hunt, with random blocks on the other lanes. The
  // first checked payload fixes the position in the aggregate stream, and
  // every block from the first slot after the marker on must equal it.
  task automatic run_link(input int place [PCS_LANES], input int slots, input int hunt);
    int base;
    int found;
    link_members = '0;
    for (int pcs = 0; pcs < PCS_LANES; pcs++) begin
      link_members[place[pcs]] = 1'b1;
    end

    hunt_link(place, hunt);

    base = -1;
    for (int slot = 0; slot < slots; slot++) begin
      @(negedge clk);
      fill_random();
      for (int pcs = 0; pcs < PCS_LANES; pcs++) begin
        slot_valid[place[pcs]]  = 1'b1;
        slot_block[place[pcs]]  = lane_block[pcs][lane_first[pcs] + slot];
        slot_marker[place[pcs]] = lane_flag[pcs][lane_first[pcs] + slot];
        check(lane_flag[pcs][lane_first[pcs] + slot] == (slot == 0),
              $sformatf("PCS lane %0d slot %0d marker flag", pcs, slot));
      end
      #0.1;

      for (int lane = 0; lane < LANES; lane++) begin
        if (!link_members[lane] || slot == 0) begin
          check(clear_block[lane] == slot_block[lane],
                $sformatf("lane %0d slot %0d changed, outside the link or a marker", lane, slot));
        end
      end

      if (slot == 1) begin
        found = 0;
        for (int index = 0; index + PCS_LANES <= link_count; index++) begin
          if (link_block[index] == clear_block[place[1]][65:0]) begin
            found++;
            base = index - 1;
          end
        end
        check(found == 1, $sformatf("PCS lane 1 of slot 1 found %0d times in the link", found));
      end

      if (slot >= 1 && base >= 0) begin
        for (int pcs = 0; pcs < PCS_LANES; pcs++) begin
          logic [65:0] expected;
          logic [65:0] got;
          expected = link_block[base + PCS_LANES * (slot - 1) + pcs];
          got      = clear_block[place[pcs]][65:0];
          check(got == expected,
                $sformatf("slot %0d PCS lane %0d: %017h, expected %017h", slot, pcs, got, expected));
          check(clear_block[place[pcs]][129:66] == '0, "bits above the 66-bit block");
        end
      end
    end
    @(negedge clk);
    slot_valid = '0;
  endtask

  initial begin
    int shortest;
    int in_order  [PCS_LANES];
    int scattered [PCS_LANES];

    for (int pcs = 0; pcs < PCS_LANES; pcs++) begin
      read_lane(pcs);
    end
    read_link();
    check(link_count >= 1000, "link file too short");

    shortest = MAX_LANE;
    for (int pcs = 0; pcs < PCS_LANES; pcs++) begin
      if (lane_count[pcs] - lane_first[pcs] < shortest) begin
        shortest = lane_count[pcs] - lane_first[pcs];
      end
    end
    check(shortest > 50, "too few blocks after the marker");

    in_order  = '{0, 1, 2, 3};
    scattered = '{1, 3, 4, 6};

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Link on lanes 0 to 3, then realigned on the same marker
    run_link(in_order, shortest, 20);
    run_link(in_order, 40, 1);

    // Link on lanes 1, 3, 4 and 6, other lanes random in between
    run_link(scattered, shortest, 7);
    run_link(scattered, 30, 1);

    // 128b/130b coding leaves every block unchanged
    link_coding  = 2'd2;
    link_members = 8'h0F;
    for (int slot = 0; slot < 20; slot++) begin
      @(negedge clk);
      slot_valid   = '1;
      slot_discard = '0;
      slot_marker  = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        slot_block[lane] = {$urandom, $urandom, $urandom, $urandom, 2'($urandom)};
      end
      #0.1;
      check(clear_block == slot_block, "128b/130b link changed a block");
    end

    $display("strg_link_descramble_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS strg_link_descramble_tb");
    end else begin
      $display("FAIL strg_link_descramble_tb");
    end
    $finish;
  end

endmodule
