// ============================================================================
// strg_lane_port.sv  Lane read register and cycle offset
// ============================================================================

module strg_lane_port
  import strg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  eb_valid,
  output logic                  eb_pop,
  input  logic [BLOCK_BITS-1:0] eb_block,
  input  logic [2:0]            eb_type,
  input  logic                  eb_marker,
  input  logic                  eb_gap,
  input  logic [TIME_BITS-1:0]  eb_time,
  input  logic [15:0]           eb_lane_cycle,
  input  logic                  st_lane_reset,
  input  logic                  st_block_lock,

  input  logic [15:0]           core_cycle,

  output logic                  port_valid,
  output logic [BLOCK_BITS-1:0] port_block,
  output logic [2:0]            port_type,
  output logic                  port_marker,
  output logic                  port_gap,
  output logic [TIME_BITS-1:0]  port_time,
  input  logic                  port_take,

  output logic                  port_ready,
  output logic [15:0]           port_offset,
  output logic                  port_lock
);

  // eb_lane_cycle passes a lane Gray register and three core flops, so a
  // count seen now was current on the lane three to four core cycles ago.
  // Subtracting three makes converted times late by 0 to 1 core cycle.
  localparam int LANE_CYCLE_DELAY = 3;

  // --------------------------------------------------------------------------
  // Offset measurement
  // --------------------------------------------------------------------------

  // The buffer holds eb_lane_cycle through a reset and its clear handshake,
  // and loads it in every cycle after. The count is sampled at the first
  // change of its two low bits, which only a load can make, so the sample
  // never depends on how long the handshake took.
  logic        armed_q;
  logic [1:0]  cycle_low_q;
  logic        measured_q;
  logic [15:0] offset_q;
  logic        measure_now;

  assign measure_now = armed_q && !measured_q && (eb_lane_cycle[1:0] != cycle_low_q);

  always_ff @(posedge clk) begin
    cycle_low_q <= eb_lane_cycle[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || st_lane_reset) begin
      armed_q    <= 1'b0;
      measured_q <= 1'b0;
    end else begin
      armed_q <= 1'b1;
      if (measure_now) begin
        measured_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_q <= '0;
    end else if (measure_now) begin
      offset_q <= core_cycle - eb_lane_cycle - 16'(LANE_CYCLE_DELAY);
    end
  end

  assign port_ready  = measured_q;
  assign port_offset = offset_q;

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------

  // The register accepts a block only while empty. A lane delivers at most
  // one block every five core cycles, so half rate is enough, and eb_pop
  // then depends on local flops only.
  logic valid_q;
  logic load_block;
  logic block_clk;

  assign eb_pop     = eb_valid && measured_q && !valid_q;
  assign load_block = eb_pop;

  always_ff @(posedge clk) begin
    if (!rst_n || !measured_q) begin
      valid_q <= 1'b0;
    end else if (load_block) begin
      valid_q <= 1'b1;
    end else if (port_take) begin
      valid_q <= 1'b0;
    end
  end

  strg_clock_gate u_block_gate (
    .clk       (clk),
    .enable    (load_block),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  always_ff @(posedge block_clk) begin
    port_block  <= eb_block;
    port_type   <= eb_type;
    port_marker <= eb_marker;
    port_gap    <= eb_gap;
    port_time   <= {eb_time[25:10] + offset_q, eb_time[9:0]};
  end

  assign port_valid = valid_q;

  // --------------------------------------------------------------------------
  // Block lock
  // --------------------------------------------------------------------------

  // The lane's block lock reaches the deskew's slot clock gates through a
  // register here, beside the lane port, so that no path from inside a lane
  // ends at a clock gate's enable in the same cycle. A lock change reaches
  // the deskew one core cycle later than the lane reports it.
  logic lock_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_q <= 1'b0;
    end else begin
      lock_q <= st_block_lock;
    end
  end

  assign port_lock = lock_q;

endmodule
