// ============================================================================
// strg_elastic_buffer_tb.sv  Elastic buffer unit testbench
// ============================================================================

`timescale 1ps / 1ps

module strg_elastic_buffer_tb #(
  parameter int DEPTH     = 12,
  parameter int SEED      = 1,
  parameter int LANE_HALF = 500,
  parameter int CORE_HALF = 500
);

  localparam int CORE_PERIOD = 2 * CORE_HALF;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic lane_clk   = 1'b0;
  logic core_clk   = 1'b0;
  logic lane_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  int   lane_phase;

  initial begin
    lane_phase = 1 + int'($urandom(SEED) % 997);
    void'($value$plusargs("lane_phase=%d", lane_phase));
    #(lane_phase);
    forever #(LANE_HALF) lane_clk = ~lane_clk;
  end

  initial begin
    #(3);
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         wr_valid   = 1'b0;
  logic [129:0] wr_block   = '0;
  logic [2:0]   wr_type    = '0;
  logic         wr_marker  = 1'b0;
  logic         wr_gap     = 1'b0;
  logic [25:0]  wr_time    = '0;
  logic [15:0]  lane_cycle = '0;
  logic         eb_pop     = 1'b0;
  logic         eb_valid;
  logic [129:0] eb_block;
  logic [2:0]   eb_type;
  logic         eb_marker;
  logic         eb_gap;
  logic [25:0]  eb_time;
  logic [15:0]  eb_lane_cycle;
  logic [7:0]   st_overflow_count;

  strg_elastic_buffer #(
    .DEPTH (DEPTH)
  ) dut (
    .lane_clk          (lane_clk),
    .lane_rst_n        (lane_rst_n),
    .scan_en           (1'b0),
    .wr_valid          (wr_valid),
    .wr_block          (wr_block),
    .wr_type           (wr_type),
    .wr_marker         (wr_marker),
    .wr_gap            (wr_gap),
    .wr_time           (wr_time),
    .lane_cycle        (lane_cycle),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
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
    string late_sync;
    void'($value$plusargs("phase_delay=%d", phase_delay));
    if ($value$plusargs("late_sync=%s", late_sync)) begin
      wr_phase_late = (late_sync == "wr_phase");
      rd_phase_late = (late_sync == "rd_phase");
      if (!wr_phase_late && !rd_phase_late) begin
        $display("FAIL (unknown synchroniser %s)", late_sync);
        $finish;
      end
    end
    phase_forced = (phase_delay > 0) || wr_phase_late || rd_phase_late;
  end

  always @(dut.wr_phase_q) wr_phase_wire <= #(phase_delay) dut.wr_phase_q;
  always @(dut.rd_phase_q) rd_phase_wire <= #(phase_delay) dut.rd_phase_q;

  always @(posedge core_clk) wr_phase_late_q <= wr_phase_wire;
  always @(posedge lane_clk) rd_phase_late_q <= rd_phase_wire;

  assign wr_phase_arrival = wr_phase_late ? wr_phase_late_q : wr_phase_wire;
  assign rd_phase_arrival = rd_phase_late ? rd_phase_late_q : rd_phase_wire;

  always @(wr_phase_arrival or phase_forced) begin
    if (phase_forced) begin
      force dut.u_sync_wr_phase.async_in = wr_phase_arrival;
    end
  end

  always @(rd_phase_arrival or phase_forced) begin
    if (phase_forced) begin
      force dut.u_sync_rd_phase.async_in = rd_phase_arrival;
    end
  end

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t DEPTH=%0d: %s", $time, DEPTH, message);
    end
  endtask

  // ==========================================================================
  // Lane-side driver
  // ==========================================================================

  int write_percent = 0;
  int next_number   = 1;
  int stop_writes   = 0;

  // Offered blocks, by number
  longint offer_time  [int];
  int     offer_epoch [int];
  logic   offer_gap   [int];

  int epoch = 0;

  always @(negedge lane_clk) begin
    lane_cycle <= lane_cycle + 16'd1;
    if (stop_writes == 0 && int'($urandom % 100) < write_percent) begin
      wr_valid         <= 1'b1;
      wr_block         <= '0;
      wr_block[31:0]   <= 32'(next_number);
      wr_block[129:98] <= ~32'(next_number);
      wr_type          <= 3'(next_number);
      wr_marker        <= next_number[3];
      wr_gap           <= ($urandom % 10 == 0);
      wr_time          <= 26'(next_number * 7);
      next_number++;
    end else begin
      wr_valid <= 1'b0;
    end
  end

  // The block is offered at the rising edge that samples it
  int last_offered = 0;

  always @(posedge lane_clk) begin
    if (wr_valid) begin
      int number;
      number               = int'(wr_block[31:0]);
      offer_time[number]   = $time;
      offer_epoch[number]  = epoch;
      offer_gap[number]    = wr_gap;
      last_offered         = number;
    end
  end

  // ==========================================================================
  // Core-side driver
  // ==========================================================================

  int pop_percent = 100;

  always @(negedge core_clk) begin
    eb_pop <= (int'($urandom % 100) < pop_percent);
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int     last_popped     = 0;
  int     drained_through = 0;
  int     popped          = 0;
  int     epoch_drops     = 0;
  int     popped_epoch    = -1;
  int     forbidden       = -1;
  longint reset_time      = -1;
  longint reset_margin    = 0;
  int     overflow_bias   = 0;
  logic   check_latency   = 1'b0;
  logic   expect_no_drop  = 1'b0;
  longint worst_latency   = 0;

  always @(posedge core_clk) begin
    if (eb_valid) begin
      int number;
      number = int'(eb_block[31:0]);

      if (eb_block[129:98] != ~eb_block[31:0] || eb_time != 26'(number * 7)
          || eb_type != 3'(number) || eb_marker != number[3]) begin
        fail($sformatf("block %0d corrupted", number));
      end

      if (!offer_time.exists(number)) begin
        fail($sformatf("block %0d was never offered", number));
      end else begin
        if (number == forbidden) begin
          fail($sformatf("block %0d, written one lane cycle before the reset, is presented", number));
        end
        if (reset_time >= 0 && offer_time[number] < reset_time && $time > reset_time + reset_margin) begin
          fail($sformatf("block %0d written before a reset is presented after it", number));
        end
        // Presented at the edge before this one
        if (check_latency && $time - CORE_PERIOD - offer_time[number] > 6 * CORE_PERIOD) begin
          fail($sformatf("block %0d presented %0d ps after its write", number,
                         $time - CORE_PERIOD - offer_time[number]));
        end
        if (check_latency && $time - CORE_PERIOD - offer_time[number] > worst_latency) begin
          worst_latency = $time - CORE_PERIOD - offer_time[number];
        end
      end

      if (eb_pop && offer_time.exists(number)) begin
        logic expected_gap;
        if (number <= last_popped) begin
          fail($sformatf("block %0d presented after block %0d", number, last_popped));
        end
        expected_gap = offer_gap[number];
        if (offer_epoch[number] != popped_epoch) begin
          expected_gap = 1'b1;
        end else if (number != last_popped + 1) begin
          expected_gap = 1'b1;
          epoch_drops += number - last_popped - 1;
          if (expect_no_drop && number - 1 > drained_through) begin
            fail($sformatf("blocks up to %0d lost with the reader popping", number - 1));
          end
        end
        if (eb_gap != expected_gap) begin
          fail($sformatf("block %0d gap %0d, expected %0d", number, eb_gap, expected_gap));
        end
        if (offer_epoch[number] != popped_epoch) begin
          epoch_drops  = 0;
          popped_epoch = offer_epoch[number];
        end
        last_popped = number;
        popped++;
      end
    end
  end

  // Nothing is presented while a reset is held
  int lane_reset_cycles = 0;
  int core_reset_cycles = 0;

  always @(posedge core_clk) begin
    lane_reset_cycles = lane_rst_n ? 0 : lane_reset_cycles + 1;
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
    if (eb_valid && (core_reset_cycles > 1 || lane_reset_cycles > 5)) begin
      fail("eb_valid during a reset");
    end
  end

  // The lane cycle count lags by two to four core cycles
  logic check_cycle = 1'b0;

  always @(posedge core_clk) begin
    if (check_cycle) begin
      logic [15:0] lag;
      lag = lane_cycle - eb_lane_cycle;
      if (lag < 16'd1 || lag > 16'd5) begin
        fail($sformatf("eb_lane_cycle %0d with the lane at %0d", eb_lane_cycle, lane_cycle));
      end
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic lane_cycles(int count);
    repeat (count) @(posedge lane_clk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reset_lane(int cycles, logic after_write = 1'b0);
    @(negedge lane_clk);
    if (after_write && LANE_HALF == CORE_HALF) begin
      forbidden = last_offered;
    end
    epoch++;
    check_cycle  = 1'b0;
    reset_time   = $time + LANE_HALF;
    reset_margin = 4 * CORE_PERIOD;
    lane_rst_n <= 1'b0;
    repeat (cycles) @(negedge lane_clk);
    lane_rst_n <= 1'b1;
  endtask

  task automatic reset_core(int cycles);
    @(negedge core_clk);
    epoch++;
    check_cycle  = 1'b0;
    reset_time   = $time + CORE_HALF;
    reset_margin = CORE_PERIOD + CORE_HALF;
    core_rst_n <= 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  // The handshake after a reset takes about fifteen cycles
  task automatic settle();
    core_cycles(40);
    check_cycle = 1'b1;
  endtask

  task automatic drain_and_check(string phase);
    int tail;
    write_percent = 0;
    pop_percent   = 100;
    core_cycles(40);
    tail = last_offered - last_popped;
    if (popped_epoch == epoch && st_overflow_count != 8'(epoch_drops + tail + overflow_bias)) begin
      fail($sformatf("%s: overflow count %0d, %0d blocks lost", phase, st_overflow_count, epoch_drops + tail));
    end
    if (expect_no_drop && tail != 0) begin
      fail($sformatf("%s: %0d written blocks never presented", phase, tail));
    end
    drained_through = last_offered;
  endtask

  initial begin
    void'($urandom(SEED));
    void'($value$plusargs("overflow_bias=%d", overflow_bias));

    // Both resets from the start
    fork
      begin
        lane_cycles(2);
        @(negedge lane_clk);
        lane_rst_n <= 1'b1;
      end
      begin
        core_cycles(2 + int'($urandom % 3));
        @(negedge core_clk);
        core_rst_n <= 1'b1;
      end
    join
    settle();

    // Streaming without loss
    write_percent  = 90;
    pop_percent    = 100;
    check_latency  = 1'b1;
    expect_no_drop = 1'b1;
    lane_cycles(2000);
    drain_and_check("stream");
    check_latency  = 1'b0;
    expect_no_drop = 1'b0;

    // Fill an empty buffer, then overflow it
    begin
      int first;
      int offered;
      int popped_before;
      pop_percent = 0;
      core_cycles(10);
      first         = next_number;
      write_percent = 100;
      lane_cycles(2 * DEPTH + 3);
      write_percent = 0;
      lane_cycles(10);
      offered = next_number - first;
      if (st_overflow_count != 8'(offered - DEPTH + overflow_bias)) begin
        fail($sformatf("overflow count %0d after %0d blocks into an empty buffer of %0d",
                       st_overflow_count, offered, DEPTH));
      end
      popped_before = popped;
      pop_percent   = 100;
      core_cycles(2 * DEPTH);
      if (popped - popped_before != DEPTH || last_popped != first + DEPTH - 1) begin
        fail($sformatf("full buffer gave %0d blocks up to %0d, expected %0d up to %0d",
                       popped - popped_before, last_popped, DEPTH, first + DEPTH - 1));
      end
      write_percent = 100;
      lane_cycles(1);
      write_percent = 0;
      drain_and_check("overflow");
    end

    // Random traffic with overflows
    write_percent = 95;
    pop_percent   = 60;
    lane_cycles(3000);
    drain_and_check("random");

    // Lane reset one lane cycle after a write, at many phases
    for (int round = 0; round < 24; round++) begin
      write_percent = 100;
      pop_percent   = 100;
      lane_cycles(20 + round);
      reset_lane(1 + round % 3, 1'b1);
      write_percent = 0;
      settle();
      write_percent = 100;
      lane_cycles(1);
      write_percent = 0;
      drain_and_check("lane reset after a write");
    end
    forbidden = -1;

    // Resets of each side alone, and together, in mid-traffic
    for (int round = 0; round < 24; round++) begin
      write_percent = 80 + int'($urandom % 21);
      pop_percent   = 50 + int'($urandom % 51);
      lane_cycles(int'($urandom % 40));
      case (round % 3)
        0: reset_lane(1 + int'($urandom % 6));
        1: reset_core(1 + int'($urandom % 6));
        default: begin
          fork
            reset_lane(1 + int'($urandom % 6));
            reset_core(1 + int'($urandom % 6));
          join
        end
      endcase
      if (round % 2 == 0) begin
        settle();
        drain_and_check("reset in traffic");
      end
    end
    settle();
    drain_and_check("resets");

    // Streaming again after all resets
    write_percent  = 90;
    pop_percent    = 100;
    expect_no_drop = 1'b1;
    check_latency  = 1'b1;
    lane_cycles(500);
    drain_and_check("stream after resets");

    $display("strg_elastic_buffer_tb DEPTH=%0d phase=%0d delay=%0d: %0d offered, %0d popped, worst latency %0d ps",
             DEPTH, lane_phase, phase_delay, next_number - 1, popped, worst_latency);
    if (errors == 0 && popped > 1000) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(100_000_000);
    $display("FAIL (timeout)");
    $finish;
  end

endmodule
