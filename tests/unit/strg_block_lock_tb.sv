// ============================================================================
// strg_block_lock_tb.sv  Block lock, descrambler and decode testbench
// ============================================================================

`timescale 1ps / 1ps

module strg_block_lock_tb #(
  parameter string CASE = "lane_am40g",
  parameter int    SEED = 1
);

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #500 clk = ~clk;

  // ==========================================================================
  // Back-end chain
  // ==========================================================================

  logic [1:0]   cfg_mode   = 2'd0;
  logic [22:0]  cfg_seed   = '0;
  logic [23:0]  cfg_marker = '0;
  logic [3:0]   sl_count   = '0;
  logic [11:0]  sl_bits    = '0;
  logic [119:0] sl_time    = '0;
  logic [15:0]  sl_cycle   = '0;

  logic [204:0] gb_window;
  logic [3:0]   gb_count;
  logic [7:0]   gb_last;
  logic [119:0] gb_time;
  logic [15:0]  gb_cycle;

  strg_gearbox u_gearbox (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .cfg_mode  (cfg_mode),
    .sl_count  (sl_count),
    .sl_bits   (sl_bits),
    .sl_time   (sl_time),
    .sl_cycle  (sl_cycle),
    .gb_window (gb_window),
    .gb_count  (gb_count),
    .gb_last   (gb_last),
    .gb_time   (gb_time),
    .gb_cycle  (gb_cycle)
  );

  logic         bl_valid;
  logic [129:0] bl_block;
  logic [25:0]  bl_time;
  logic         bl_gap;
  logic         bl_eieos;
  logic         bl_skp;
  logic [22:0]  bl_skp_field;
  logic         bl_realign;
  logic         bl_lock;
  logic [1:0]   bl_mode;

  strg_block_lock u_block_lock (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_enable   (1'b1),
    .cfg_mode     (cfg_mode),
    .gb_window    (gb_window),
    .gb_count     (gb_count),
    .gb_last      (gb_last),
    .gb_time      (gb_time),
    .gb_cycle     (gb_cycle),
    .bl_valid     (bl_valid),
    .bl_block     (bl_block),
    .bl_time      (bl_time),
    .bl_gap       (bl_gap),
    .bl_eieos     (bl_eieos),
    .bl_skp       (bl_skp),
    .bl_skp_field (bl_skp_field),
    .bl_realign   (bl_realign),
    .bl_lock      (bl_lock),
    .bl_mode      (bl_mode)
  );

  logic         ds_valid;
  logic [129:0] ds_block;
  logic [25:0]  ds_time;
  logic         ds_gap;
  logic         ds_eieos;
  logic         ds_skp;
  logic         ds_marker;
  logic [1:0]   ds_mode;

  strg_descramble u_descramble (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_seed     (cfg_seed),
    .cfg_marker   (cfg_marker),
    .bl_valid     (bl_valid),
    .bl_block     (bl_block),
    .bl_time      (bl_time),
    .bl_gap       (bl_gap),
    .bl_eieos     (bl_eieos),
    .bl_skp       (bl_skp),
    .bl_skp_field (bl_skp_field),
    .bl_realign   (bl_realign),
    .bl_lock      (bl_lock),
    .bl_mode      (bl_mode),
    .ds_valid     (ds_valid),
    .ds_block     (ds_block),
    .ds_time      (ds_time),
    .ds_gap       (ds_gap),
    .ds_eieos     (ds_eieos),
    .ds_skp       (ds_skp),
    .ds_marker    (ds_marker),
    .ds_mode      (ds_mode)
  );

  logic         dc_valid;
  logic [129:0] dc_block;
  logic [2:0]   dc_type;
  logic         dc_marker;
  logic         dc_gap;
  logic [25:0]  dc_time;

  strg_block_decode u_block_decode (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .ds_valid  (ds_valid),
    .ds_block  (ds_block),
    .ds_time   (ds_time),
    .ds_gap    (ds_gap),
    .ds_eieos  (ds_eieos),
    .ds_skp    (ds_skp),
    .ds_marker (ds_marker),
    .ds_mode   (ds_mode),
    .dc_valid  (dc_valid),
    .dc_block  (dc_block),
    .dc_type   (dc_type),
    .dc_marker (dc_marker),
    .dc_gap    (dc_gap),
    .dc_time   (dc_time)
  );

  // ==========================================================================
  // Expected blocks
  // ==========================================================================

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t %s: %s", $time, CASE, message);
    end
  endtask

  logic [129:0] expected_block  [$];
  logic [2:0]   expected_type   [$];
  logic         expected_marker [$];
  logic         expected_gap    [$];
  int           expected_time   [$];
  int           sent_bits       [$];
  int           first_bit       [$];

  int mode;
  int seed;
  int marker;

  task automatic read_blocks(string path);
    int    file;
    string line;
    int    threshold;
    int    hysteresis;
    int    rate;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      logic [129:0] block;
      int           block_type;
      int           block_marker;
      int           gap;
      int           start;
      int           cycle;
      if (line.substr(0, 9) == "// config ") begin
        void'($sscanf(line, "// config mode=%d threshold=%h hysteresis=%d rate=%h seed=%h marker=%h",
                      mode, threshold, hysteresis, rate, seed, marker));
      end else if (line.substr(0, 1) != "//") begin
        if ($sscanf(line, "%h %d %d %d %h %d", block, block_type, block_marker, gap, start, cycle) == 6) begin
          expected_block.push_back(block);
          expected_type.push_back(3'(block_type));
          expected_marker.push_back(block_marker[0]);
          expected_gap.push_back(gap[0]);
          expected_time.push_back(start);
          sent_bits.push_back(0);
          first_bit.push_back(0);
        end
      end
    end
    $fclose(file);
  endtask

  // An EIEOS at lock, one on the block boundary and one at a new offset. The
  // block cut short by the last one is sent with a header of 11 so that it is
  // presented as INVALID, and only its first 37 bits are its own.
  function automatic logic [129:0] eieos_block();
    logic [129:0] block;
    block      = '0;
    block[1:0] = 2'b01;
    for (int s = 1; s < 16; s += 2) begin
      block[2 + 8 * s +: 8] = 8'hFF;
    end
    return block;
  endfunction

  task automatic insert_block(int index, logic [129:0] block, logic [2:0] block_type,
                              logic block_marker, logic gap, int bits);
    expected_block.insert(index, block);
    expected_type.insert(index, block_type);
    expected_marker.insert(index, block_marker);
    expected_gap.insert(index, gap);
    expected_time.insert(index, 0);
    sent_bits.insert(index, bits);
    first_bit.insert(index, 0);
  endtask

  task automatic add_eieos();
    logic [129:0] cut;
    insert_block(0, eieos_block(), 3'd4, 1'b1, 1'b1, 0);
    expected_gap[1] = 1'b0;
    for (int i = 100; i < expected_block.size(); i++) begin
      if (expected_type[i] == 3'd0) begin
        insert_block(i + 1, eieos_block(), 3'd4, 1'b1, 1'b0, 0);
        break;
      end
    end
    cut       = {eieos_block(), 37'(64'h1F_2345_6789) | 37'b11};
    cut[1:0]  = 2'b11;
    insert_block(200, cut[129:0], 3'd7, 1'b0, 1'b0, 37);
    insert_block(201, eieos_block(), 3'd4, 1'b1, 1'b1, 0);

    // Slips of a few bits put the EIEOS end just after the old block end,
    // mostly in the same cycle. The old block is still presented, as INVALID.
    for (int slip = 1; slip <= 5; slip++) begin
      logic [259:0] slipped;
      slipped = ({eieos_block(), 130'(0)} >> (130 - slip)) | 260'((1 << slip) - 1);
      insert_block(210 + 20 * slip, slipped[129:0], 3'd7, 1'b0, 1'b0, slip);
      insert_block(211 + 20 * slip, eieos_block(), 3'd4, 1'b1, 1'b1, 0);
    end
  endtask

  // ==========================================================================
  // Reference coders, written from the line-coding standards
  // ==========================================================================

  // 128b/130b LFSR, Galois form, output from D22
  logic [22:0] lfsr;

  function automatic logic lfsr_step();
    logic out;
    out  = lfsr[22];
    lfsr = {lfsr[21:0], 1'b0};
    if (out) begin
      lfsr = lfsr ^ 23'h210125;
    end
    return out;
  endfunction

  // The tb LFSR must give the keystream of the lane's reference file
  task automatic check_lfsr(string path);
    int           file;
    string        line;
    int           lines;
    logic [22:0]  state;
    logic [127:0] keystream;
    file  = $fopen(path, "r");
    lines = 0;
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0 && lines < 8) begin
      if (line.substr(0, 1) != "//" && $sscanf(line, "%h %h", state, keystream) == 2) begin
        lfsr = state;
        for (int j = 0; j < 128; j++) begin
          if (lfsr_step() != keystream[j]) begin
            fail($sformatf("tb LFSR differs from %s at line %0d", path, lines));
            break;
          end
        end
        lines++;
      end
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Raw bit stream
  // ==========================================================================

  bit stream [$];

  task automatic push_bits(logic [255:0] value, int count);
    for (int k = 0; k < count; k++) begin
      stream.push_back(value[k]);
    end
  endtask

  task automatic push_random(int count);
    for (int k = 0; k < count; k++) begin
      stream.push_back($urandom % 2);
    end
  endtask

  int skp_lengths_seen [int];

  // Rebuild the received bits. Payloads of mode 1 and of mode 3 data blocks
  // are scrambled again, the rest is sent as presented.
  task automatic build_stream();
    logic [57:0] history;
    logic        previous_data;

    push_random($urandom % 200);
    if (mode != 3) begin
      // An invalid header ends any run in the random lead-in, so that lock
      // takes exactly 63 valid headers before the first expected block
      push_bits(256'b00, 2);
      push_random(64);
      for (int b = 0; b < 63; b++) begin
        push_bits(($urandom % 2) ? 256'b01 : 256'b10, 2);
        push_random(64);
      end
    end

    history       = '0;
    previous_data = 1'b0;
    for (int i = 0; i < expected_block.size(); i++) begin
      logic [129:0] block;
      block        = expected_block[i];
      first_bit[i] = stream.size();
      if (sent_bits[i] != 0) begin
        push_bits(256'(block), sent_bits[i]);
        for (int j = 0; j < 128; j++) begin
          void'(lfsr_step());
        end
        previous_data = 1'b0;
      end else if (mode == 1) begin
        push_bits(256'(block[1:0]), 2);
        for (int k = 0; k < 64; k++) begin
          logic raw;
          raw     = block[2 + k] ^ history[38] ^ history[57];
          history = {history[56:0], raw};
          stream.push_back(raw);
        end
      end else if (mode == 2) begin
        push_bits(256'(block), 66);
      end else begin
        case (expected_type[i])
          3'd0: begin
            push_bits(256'(block[1:0]), 2);
            for (int j = 0; j < 128; j++) begin
              stream.push_back(block[2 + j] ^ lfsr_step());
            end
            previous_data = 1'b1;
          end
          3'd4: begin
            push_bits(256'(block), 130);
            lfsr          = 23'(seed);
            previous_data = 1'b0;
          end
          3'd5: begin
            int length;
            length = 0;
            for (int j = 1; j <= 3; j++) begin
              if (block[2 + 8 * 4 * j +: 8] == 8'hE1) begin
                length = 66 + 32 * (j - 1);
              end
            end
            if (length != 0) begin
              push_bits(256'(block), length);
              if (previous_data || expected_gap[i]) begin
                lfsr = {block[length - 24 +: 7], block[length - 16 +: 8], block[length - 8 +: 8]};
              end
            end else if (i + 1 < expected_block.size()) begin
              // Longer than a block: the length is found from the next start
              // time (128 units a bit at 8 GT/s).
              int           gap_units;
              logic [255:0] tail;
              gap_units = (expected_time[i + 1] - expected_time[i]) & 32'h3FF_FFFF;
              length    = (gap_units < 178 * 128) ? 162 : 194;
              tail      = '0;
              for (int s = 16; s < (length - 2) / 8 - 4; s++) begin
                tail[8 * (s - 16) +: 8] = 8'hAA;
              end
              tail[8 * ((length - 2) / 8 - 20) +: 32] = {lfsr[7:0], lfsr[15:8], 1'b0, lfsr[22:16], 8'hE1};
              push_bits(256'(block), 130);
              push_bits(tail, length - 130);
            end
            skp_lengths_seen[length] = 1;
            previous_data            = 1'b0;
          end
          default: begin
            push_bits(256'(block), 130);
            for (int j = 0; j < 128; j++) begin
              void'(lfsr_step());
            end
            previous_data = 1'b0;
          end
        endcase
      end
    end
    push_random(400);
  endtask

  // ==========================================================================
  // Driver and checker
  // ==========================================================================

  int matched = 0;
  int compared = 0;
  int emitted = 0;

  always @(posedge clk) begin
    if (rst_n && bl_valid) begin
      emitted++;
    end
  end

  // Start time of every bit sent, {cycle, sample, fraction}
  logic [25:0] bit_time [$];

  always @(posedge clk) begin
    if (rst_n && dc_valid && compared < expected_block.size()) begin
      if (dc_time !== bit_time[first_bit[compared]]) begin
        fail($sformatf("block %0d: start time %h, expected %h", compared, dc_time,
                       bit_time[first_bit[compared]]));
      end
      if (dc_block !== expected_block[compared] || dc_type !== expected_type[compared]
          || dc_marker !== expected_marker[compared] || dc_gap !== expected_gap[compared]) begin
        fail($sformatf("block %0d: %h type %0d marker %0d gap %0d, expected %h type %0d marker %0d gap %0d",
                       compared, dc_block, dc_type, dc_marker, dc_gap, expected_block[compared],
                       expected_type[compared], expected_marker[compared], expected_gap[compared]));
      end else begin
        matched++;
      end
      compared++;
    end
  end

  initial begin
    int          lowest;
    int          highest;
    logic [15:0] cycle_count;
    void'($urandom(SEED));

    read_blocks({"tests/cases/", CASE, "_blocks.txt"});
    if (mode == 3) begin
      check_lfsr("tests/cases/pcie_lfsr_lane0.hex");
    end
    lfsr = '0;
    if (CASE == "lane_pcie_eieos") begin
      add_eieos();
    end
    build_stream();

    cfg_mode   = 2'(mode);
    cfg_seed   = 23'(seed);
    cfg_marker = 24'(marker);
    lowest     = 8;
    highest    = 12;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    cycle_count = '0;

    // 64b/66b takes 8 to 12 bits a cycle with an empty cycle now and then.
    // 128b/130b takes 8 bits a cycle, 128 units apart, because the start of
    // an ordered set found off the boundary is taken back at that period.
    while (stream.size() > 0) begin
      int count;
      @(negedge clk);
      cycle_count++;

      // The lane is turned off while the last block is in the descrambler,
      // which must still finish it in the old mode
      if (bl_valid && emitted == expected_block.size() - 1 && cfg_mode != 2'd0) begin
        cfg_mode = 2'd0;
      end

      if (mode == 3) begin
        count = 8;
      end else begin
        count = ($urandom % 16 == 0) ? 0 : lowest + int'($urandom % (highest - lowest + 1));
      end
      if (count > stream.size()) begin
        count = stream.size();
      end
      sl_count <= 4'(count);
      sl_cycle <= cycle_count;
      for (int k = 0; k < 12; k++) begin
        logic [9:0] offset;
        offset = (count == 0) ? 10'd0 : 10'(k * (1024 / count));
        sl_bits[k]         <= (k < count) ? stream.pop_front() : 1'($urandom);
        sl_time[10*k +: 10] <= (k < count) ? offset : 10'($urandom);
        if (k < count) begin
          bit_time.push_back({cycle_count, offset});
        end
      end
    end
    @(negedge clk);
    sl_count <= '0;
    repeat (10) @(posedge clk);

    if (mode == 3 && CASE == "lane_pcie_skp") begin
      foreach (skp_lengths_seen[length]) begin
        $display("SKP of %0d bits sent", length);
      end
      if (!skp_lengths_seen.exists(66) || !skp_lengths_seen.exists(98)
          || !skp_lengths_seen.exists(162) || !skp_lengths_seen.exists(194)) begin
        fail("the vector file lacks a SKP length of 66, 98, 162 or 194 bits");
      end
    end

    $display("strg_block_lock_tb %s mode %0d: %0d of %0d blocks matched", CASE, mode, matched,
             expected_block.size());
    if (errors == 0 && matched == expected_block.size() && matched > 100) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
