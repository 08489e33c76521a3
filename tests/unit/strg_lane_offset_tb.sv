// ============================================================================
// strg_lane_offset_tb.sv  Lane offset through the buffer and port
// ============================================================================

`timescale 1ps / 1ps

module strg_lane_offset_tb;

  import strg_pkg::*;

  localparam int  HALF         = 500;
  localparam int  PERIOD       = 2 * HALF;
  localparam real WINDOW       = 0.05;
  localparam int  RESET_CYCLES = 24;
  localparam int  MEASURE_MAX  = 200;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // The lane clock trails the core clock by +lane_phase ps
  logic core_clk   = 1'b0;
  logic lane_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic lane_rst_n = 1'b0;
  int   lane_phase = 500;

  always #(HALF) core_clk = ~core_clk;

  initial begin
    void'($value$plusargs("lane_phase=%d", lane_phase));
    #(lane_phase);
    forever #(HALF) lane_clk = ~lane_clk;
  end

  logic lane_reset_n;
  logic core_reset_n;

  strg_reset_sync u_lane_reset (
    .clk        (lane_clk),
    .rst_n      (lane_rst_n),
    .test_mode  (1'b0),
    .sync_rst_n (lane_reset_n)
  );

  strg_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (1'b0),
    .sync_rst_n (core_reset_n)
  );

  // ==========================================================================
  // Lane side, as wired in the lane partition
  // ==========================================================================

  logic        lane_in_reset;
  logic [15:0] lane_cycle_q;

  always_ff @(posedge lane_clk) begin
    lane_in_reset <= ~lane_reset_n;
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_reset_n) begin
      lane_cycle_q <= 16'd0;
    end else begin
      lane_cycle_q <= lane_cycle_q + 16'd1;
    end
  end

  logic                  wr_valid = 1'b0;
  logic [BLOCK_BITS-1:0] wr_block = '0;
  logic [2:0]            wr_type  = '0;
  logic [TIME_BITS-1:0]  wr_time  = '0;
  logic                  eb_valid;
  logic                  eb_pop;
  logic [BLOCK_BITS-1:0] eb_block;
  logic [2:0]            eb_type;
  logic                  eb_marker;
  logic                  eb_gap;
  logic [TIME_BITS-1:0]  eb_time;
  logic [15:0]           eb_lane_cycle;
  logic [7:0]            st_overflow_count;

  strg_elastic_buffer #(
    .DEPTH (EB_DEPTH)
  ) u_buffer (
    .lane_clk          (lane_clk),
    .lane_rst_n        (lane_reset_n),
    .scan_en           (1'b0),
    .wr_valid          (wr_valid),
    .wr_block          (wr_block),
    .wr_type           (wr_type),
    .wr_marker         (1'b0),
    .wr_gap            (1'b0),
    .wr_time           (wr_time),
    .lane_cycle        (lane_cycle_q),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .eb_pop            (eb_pop),
    .eb_valid          (eb_valid),
    .eb_block          (eb_block),
    .eb_type           (eb_type),
    .eb_marker         (eb_marker),
    .eb_gap            (eb_gap),
    .eb_time           (eb_time),
    .eb_lane_cycle     (eb_lane_cycle),
    .st_overflow_count (st_overflow_count)
  );

  logic st_lane_reset;

  strg_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_status (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .async_in (lane_in_reset),
    .sync_out (st_lane_reset)
  );

  // ==========================================================================
  // Core side, as wired in the top
  // ==========================================================================

  logic [63:0]           core_time;
  logic [15:0]           core_cycle;
  logic                  port_valid;
  logic [BLOCK_BITS-1:0] port_block;
  logic [2:0]            port_type;
  logic                  port_marker;
  logic                  port_gap;
  logic [TIME_BITS-1:0]  port_time;
  logic                  port_take = 1'b0;
  logic                  port_ready;
  logic [15:0]           port_offset;
  logic                  port_lock;

  strg_timebase u_timebase (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .core_time  (core_time),
    .core_cycle (core_cycle)
  );

  strg_lane_port u_port (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (1'b0),
    .eb_valid      (eb_valid),
    .eb_pop        (eb_pop),
    .eb_block      (eb_block),
    .eb_type       (eb_type),
    .eb_marker     (eb_marker),
    .eb_gap        (eb_gap),
    .eb_time       (eb_time),
    .eb_lane_cycle (eb_lane_cycle),
    .st_lane_reset (st_lane_reset),
    .st_block_lock (1'b1),
    .core_cycle    (core_cycle),
    .port_valid    (port_valid),
    .port_block    (port_block),
    .port_type     (port_type),
    .port_marker   (port_marker),
    .port_gap      (port_gap),
    .port_time     (port_time),
    .port_take     (port_take),
    .port_ready    (port_ready),
    .port_offset   (port_offset),
    .port_lock     (port_lock)
  );

  // ==========================================================================
  // Phase bus delay
  // ==========================================================================

  // +phase_delay (ps) puts a transport delay on both phase buses ahead of
  // their synchronisers, where the constraints allow up to 800 ps.
  // +late_sync=wr_phase or rd_phase makes that synchroniser see every change
  // one of its own cycles late, as after a metastable first stage. The force
  // is repeated at every change because Verilator evaluates a forced
  // expression only once. Both buses start in STOP (10b), their reset value.
  int         phase_delay     = 0;
  string      late_sync       = "none";
  logic       wr_phase_late   = 1'b0;
  logic       rd_phase_late   = 1'b0;
  logic       phase_forced    = 1'b0;
  logic [1:0] wr_phase_wire   = 2'b10;
  logic [1:0] rd_phase_wire   = 2'b10;
  logic [1:0] wr_phase_late_q = 2'b10;
  logic [1:0] rd_phase_late_q = 2'b10;
  logic [1:0] wr_phase_arrival;
  logic [1:0] rd_phase_arrival;

  initial begin
    void'($value$plusargs("phase_delay=%d", phase_delay));
    void'($value$plusargs("late_sync=%s", late_sync));
    wr_phase_late = (late_sync == "wr_phase");
    rd_phase_late = (late_sync == "rd_phase");
    if (!wr_phase_late && !rd_phase_late && late_sync != "none") begin
      $display("FAIL (unknown synchroniser %s)", late_sync);
      $finish;
    end
    phase_forced = (phase_delay > 0) || wr_phase_late || rd_phase_late;
  end

  always @(u_buffer.wr_phase_q) wr_phase_wire <= #(phase_delay) u_buffer.wr_phase_q;
  always @(u_buffer.rd_phase_q) rd_phase_wire <= #(phase_delay) u_buffer.rd_phase_q;

  always @(posedge core_clk) wr_phase_late_q <= wr_phase_wire;
  always @(posedge lane_clk) rd_phase_late_q <= rd_phase_wire;

  assign wr_phase_arrival = wr_phase_late ? wr_phase_late_q : wr_phase_wire;
  assign rd_phase_arrival = rd_phase_late ? rd_phase_late_q : rd_phase_wire;

  always @(wr_phase_arrival or phase_forced) begin
    if (phase_forced) begin
      force u_buffer.u_sync_wr_phase.async_in = wr_phase_arrival;
    end
  end

  always @(rd_phase_arrival or phase_forced) begin
    if (phase_forced) begin
      force u_buffer.u_sync_rd_phase.async_in = rd_phase_arrival;
    end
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
      if (errors < 20) begin
        $display("ERROR %0t lane_phase=%0d phase_delay=%0d late_sync=%s: %s",
                 $time, lane_phase, phase_delay, late_sync, what);
      end
    end
  endtask

  // Reduced to one turn of the 16-bit counts
  function automatic real wrap(input real value);
    real turns;
    turns = $floor((value + 32768.0) / 65536.0);
    return value - turns * 65536.0;
  endfunction

  // Rising edge of cycle 0 of each count, taken at the falling edge after it
  realtime lane_zero = 0;
  realtime core_zero = 0;

  always @(negedge lane_clk) begin
    if (lane_cycle_q == 16'd0) begin
      lane_zero = $realtime - HALF;
    end
  end

  always @(negedge core_clk) begin
    if (core_cycle == 16'd0) begin
      core_zero = $realtime - HALF;
    end
  end

  function automatic real delta();
    return (lane_zero - core_zero) / PERIOD;
  endfunction

  // ==========================================================================
  // Lane writes
  // ==========================================================================

  // One block every 6 to 9 lane cycles, below the lane's top rate. Each block
  // keeps the time of the lane edge that starts its cycle, and the reset
  // epoch in which it was written.
  int      epoch      = 0;
  int      serial     = 0;
  int      write_wait = 0;
  bit      traffic    = 1'b0;
  realtime start_time  [int];
  int      write_epoch [int];

  always @(negedge lane_clk) begin
    wr_valid = 1'b0;
    if (traffic && lane_reset_n) begin
      if (write_wait == 0) begin
        serial++;
        wr_valid            = 1'b1;
        wr_block            = '0;
        wr_block[31:0]      = 32'(serial);
        wr_block[129:98]    = ~32'(serial);
        wr_type             = 3'(serial);
        wr_time             = {lane_cycle_q, 10'($urandom)};
        start_time[serial]  = $realtime - HALF;
        write_epoch[serial] = epoch;
        write_wait          = $urandom_range(8, 5);
      end else begin
        write_wait--;
      end
    end
  end

  // ==========================================================================
  // Port reads
  // ==========================================================================

  // Start times must convert to core time within the bound on the offset,
  // which is reported at the first wrong block of an epoch only. The first
  // block of each epoch carries eb_gap, and the blocks after it follow in
  // order with none lost.
  int blocks_taken      = 0;
  int last_serial       = 0;
  int last_epoch        = -1;
  int time_failed_epoch = -1;

  always @(negedge core_clk) begin
    port_take = $urandom_range(2) != 0;
    if (traffic && port_valid && port_take) begin
      int  number;
      real error;
      number = int'(port_block[31:0]);
      blocks_taken++;
      check(start_time.exists(number) && port_block[129:98] == ~32'(number) && port_type == 3'(number),
            $sformatf("block %0d corrupted", number));
      if (start_time.exists(number)) begin
        error = wrap(real'(port_time[25:10]) - (start_time[number] - core_zero) / PERIOD);
        if (write_epoch[number] != time_failed_epoch) begin
          check(error > -WINDOW && error < 1.0 + WINDOW,
                $sformatf("block %0d start time at core cycle %0d, %.3f cycles after its lane edge",
                          number, port_time[25:10], error));
          if (!(error > -WINDOW && error < 1.0 + WINDOW)) begin
            time_failed_epoch = write_epoch[number];
          end
        end
        if (write_epoch[number] != last_epoch) begin
          check(port_gap, $sformatf("block %0d, the first of its reset epoch, without eb_gap", number));
          last_epoch = write_epoch[number];
        end else begin
          check(number == last_serial + 1 && !port_gap,
                $sformatf("block %0d (gap %0d) after block %0d", number, port_gap, last_serial));
        end
        last_serial = number;
      end
    end
  end

  // ==========================================================================
  // Offset
  // ==========================================================================

  // LANE_OFFSET must meet the bound whenever it is shown as measured, and
  // hold still until the next reset
  int          measurements = 0;
  logic        ready_before = 1'b0;
  logic [15:0] offset_before;

  always @(negedge core_clk) begin
    if (traffic && port_ready && !ready_before) begin
      real error;
      error = wrap(real'(port_offset) - delta());
      check(error > -WINDOW && error < 1.0 + WINDOW,
            $sformatf("LANE_OFFSET %0d, delta %.3f", $signed(port_offset), wrap(delta())));
      measurements++;
    end else if (traffic && port_ready) begin
      check(port_offset == offset_before, "LANE_OFFSET changed while measured");
    end
    ready_before  = port_ready;
    offset_before = port_offset;
  end

  // No block leaves the buffer before the offset is measured
  always @(negedge core_clk) begin
    if (traffic && eb_pop) begin
      check(port_ready, "eb_pop before the offset is measured");
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_measured(input string after);
    int waited;
    waited = 0;
    while (!port_ready && waited < MEASURE_MAX) begin
      core_cycles(1);
      waited++;
    end
    check(port_ready, {"offset not measured after ", after});
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Each reset pin falls at a random point of the cycle and is held for its
  // minimum length
  task automatic pulse_reset(input bit core, input bit lane);
    #($urandom_range(PERIOD - 1));
    epoch++;
    if (core) core_rst_n = 1'b0;
    if (lane) lane_rst_n = 1'b0;
    #(RESET_CYCLES * PERIOD);
    check(!port_ready, "offset still shown as measured at the end of a reset");
    if (core) core_rst_n = 1'b1;
    if (lane) lane_rst_n = 1'b1;
  endtask

  initial begin
    string resets [7] = '{"core", "core", "lane", "core", "both", "core", "core"};

    core_cycles(RESET_CYCLES + 4);
    lane_rst_n = 1'b1;
    core_cycles($urandom_range(6));
    core_rst_n = 1'b1;
    traffic = 1'b1;
    wait_measured("the first release");
    core_cycles(300);

    foreach (resets[i]) begin
      pulse_reset(resets[i] != "lane", resets[i] != "core");
      wait_measured($sformatf("reset %0d (%s)", i + 1, resets[i]));
      core_cycles(300 + $urandom_range(100));
    end

    $display("strg_lane_offset_tb lane_phase=%0d phase_delay=%0d late_sync=%s: %0d checks, %0d offsets, %0d of %0d blocks, %0d errors",
             lane_phase, phase_delay, late_sync, checks, measurements, blocks_taken, serial, errors);
    check(measurements == 8, "an offset measurement missing");
    check(blocks_taken > 250, "too few blocks to be a test");
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(20_000_000);
    $display("FAIL (timeout)");
    $finish;
  end

endmodule
