// ============================================================================
// strg_lane.sv  Lane partition, samples to elastic buffer
// ============================================================================

module strg_lane
  import strg_pkg::LANE_CHAINS;
  import strg_pkg::GEARBOX_BITS;
  import strg_pkg::MODE_OFF;
#(
  parameter int EB_DEPTH = strg_pkg::EB_DEPTH
) (
  // Lane side
  input  logic                   lane_clk,
  input  logic                   lane_rst_n,
  input  logic [127:0]           lane_sample,

  // Core side
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Configuration
  input  logic [1:0]             cfg_mode,
  input  logic [7:0]             cfg_threshold,
  input  logic [3:0]             cfg_hysteresis,
  input  logic [19:0]            cfg_rate,
  input  logic [3:0]             cfg_kp,
  input  logic [3:0]             cfg_ki,
  input  logic [22:0]            cfg_seed,
  input  logic [23:0]            cfg_marker,
  input  logic                   cfg_load,
  output logic                   cfg_load_ack,
  output logic                   lane_in_reset,

  // Read interface
  output logic                   eb_valid,
  input  logic                   eb_pop,
  output logic [129:0]           eb_block,
  output logic [2:0]             eb_type,
  output logic                   eb_marker,
  output logic                   eb_gap,
  output logic [25:0]            eb_time,
  output logic [15:0]            eb_lane_cycle,

  // Status
  output logic                   st_block_lock,
  output logic                   st_cdr_lock,
  output logic                   st_lane_reset,
  output logic [7:0]             st_overflow_count,

  // Test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic lane_reset_n;
  logic core_reset_n;

  strg_reset_sync u_lane_reset (
    .clk        (lane_clk),
    .rst_n      (lane_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (lane_reset_n)
  );

  strg_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_reset_n)
  );

  always_ff @(posedge lane_clk) begin
    lane_in_reset <= ~lane_reset_n;
  end

  // ==========================================================================
  // Configuration shadow, LANE_CLK
  // ==========================================================================

  // The toggle synchroniser and its edge register run through a lane reset,
  // so that a toggle level left over from before the reset is not taken as
  // a new load when the reset ends.
  logic load_seen;
  logic load_last_q;
  logic load_edge;
  logic loaded_q;

  strg_sync u_sync_load (
    .clk      (lane_clk),
    .rst_n    (1'b1),
    .async_in (cfg_load),
    .sync_out (load_seen)
  );

  assign load_edge = lane_reset_n & (load_seen != load_last_q);

  always_ff @(posedge lane_clk) begin
    load_last_q <= load_seen;
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_reset_n) begin
      cfg_load_ack <= 1'b0;
      loaded_q     <= 1'b0;
    end else if (load_edge) begin
      cfg_load_ack <= load_seen;
      loaded_q     <= 1'b1;
    end
  end

  // Shadow registers keep their values through a lane reset
  logic [1:0]  mode_q;
  logic [7:0]  threshold_q;
  logic [3:0]  hysteresis_q;
  logic [19:0] rate_q;
  logic [3:0]  kp_q;
  logic [3:0]  ki_q;
  logic [22:0] seed_q;
  logic [23:0] marker_q;
  logic        shadow_clk;

  strg_clock_gate u_shadow_gate (
    .clk       (lane_clk),
    .enable    (load_edge),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    mode_q       <= cfg_mode;
    threshold_q  <= cfg_threshold;
    hysteresis_q <= cfg_hysteresis;
    rate_q       <= cfg_rate;
    kp_q         <= cfg_kp;
    ki_q         <= cfg_ki;
    seed_q       <= cfg_seed;
    marker_q     <= cfg_marker;
  end

  logic lane_enable_q;

  always_ff @(posedge lane_clk) begin
    if (!lane_reset_n) begin
      lane_enable_q <= 1'b0;
    end else begin
      lane_enable_q <= loaded_q & (mode_q != MODE_OFF);
    end
  end

  // ==========================================================================
  // Lane cycle count
  // ==========================================================================

  logic [15:0] lane_cycle_q;

  always_ff @(posedge lane_clk) begin
    if (!lane_reset_n) begin
      lane_cycle_q <= 16'd0;
    end else begin
      lane_cycle_q <= lane_cycle_q + 16'd1;
    end
  end

  // ==========================================================================
  // Recovery pipeline, LANE_CLK
  // ==========================================================================

  // Capture
  logic [127:0] cap_sample;

  strg_lane_capture u_capture (
    .clk         (lane_clk),
    .lane_sample (lane_sample),
    .cap_sample  (cap_sample)
  );

  // Threshold crossings
  logic [15:0] cr_decision;
  logic [3:0]  cr_valid;
  logic [3:0]  cr_rising;
  logic [7:0]  cr_offset;
  logic        cr_early;
  logic [31:0] cr_before;
  logic [31:0] cr_after;

  strg_crossing u_crossing (
    .clk            (lane_clk),
    .rst_n          (lane_reset_n),
    .cfg_threshold  (threshold_q),
    .cfg_hysteresis (hysteresis_q),
    .cap_sample     (cap_sample),
    .cr_decision    (cr_decision),
    .cr_valid       (cr_valid),
    .cr_rising      (cr_rising),
    .cr_offset      (cr_offset),
    .cr_early       (cr_early),
    .cr_before      (cr_before),
    .cr_after       (cr_after)
  );

  // Interpolation
  logic [15:0] it_decision;
  logic [3:0]  it_valid;
  logic [39:0] it_time;

  strg_interp u_interp (
    .clk           (lane_clk),
    .rst_n         (lane_reset_n),
    .cfg_threshold (threshold_q),
    .cr_decision   (cr_decision),
    .cr_valid      (cr_valid),
    .cr_rising     (cr_rising),
    .cr_offset     (cr_offset),
    .cr_early      (cr_early),
    .cr_before     (cr_before),
    .cr_after      (cr_after),
    .it_decision   (it_decision),
    .it_valid      (it_valid),
    .it_time       (it_time)
  );

  // Clock recovery
  logic [15:0] cdr_decision;
  logic [3:0]  cdr_count;
  logic [10:0] cdr_phase;
  logic        cdr_lock;

  strg_cdr u_cdr (
    .clk          (lane_clk),
    .rst_n        (lane_reset_n),
    .cfg_enable   (lane_enable_q),
    .cfg_rate     (rate_q),
    .cfg_kp       (kp_q),
    .cfg_ki       (ki_q),
    .it_decision  (it_decision),
    .it_valid     (it_valid),
    .it_time      (it_time),
    .cdr_decision (cdr_decision),
    .cdr_count    (cdr_count),
    .cdr_phase    (cdr_phase),
    .cdr_lock     (cdr_lock)
  );

  // Bit decisions
  logic [3:0]   sl_count;
  logic [11:0]  sl_bits;
  logic [119:0] sl_time;
  logic [15:0]  sl_cycle;
  logic         sl_lock;

  strg_slicer u_slicer (
    .clk          (lane_clk),
    .rst_n        (lane_reset_n),
    .cfg_enable   (lane_enable_q),
    .cfg_rate     (rate_q),
    .lane_cycle   (lane_cycle_q),
    .cdr_decision (cdr_decision),
    .cdr_count    (cdr_count),
    .cdr_phase    (cdr_phase),
    .cdr_lock     (cdr_lock),
    .sl_count     (sl_count),
    .sl_bits      (sl_bits),
    .sl_time      (sl_time),
    .sl_cycle     (sl_cycle),
    .sl_lock      (sl_lock)
  );

  // Gearbox
  logic [GEARBOX_BITS-1:0] gb_window;
  logic [3:0]              gb_count;
  logic [7:0]              gb_last;
  logic [119:0]            gb_time;
  logic [15:0]             gb_cycle;

  strg_gearbox u_gearbox (
    .clk       (lane_clk),
    .rst_n     (lane_reset_n),
    .scan_en   (scan_en),
    .cfg_mode  (mode_q),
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

  // Block lock and extract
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
    .clk          (lane_clk),
    .rst_n        (lane_reset_n),
    .cfg_enable   (lane_enable_q),
    .cfg_mode     (mode_q),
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

  // Descrambler and marker match
  logic         ds_valid;
  logic [129:0] ds_block;
  logic [25:0]  ds_time;
  logic         ds_gap;
  logic         ds_eieos;
  logic         ds_skp;
  logic         ds_marker;
  logic [1:0]   ds_mode;

  strg_descramble u_descramble (
    .clk          (lane_clk),
    .rst_n        (lane_reset_n),
    .cfg_seed     (seed_q),
    .cfg_marker   (marker_q),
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

  // Block type
  logic         dc_valid;
  logic [129:0] dc_block;
  logic [2:0]   dc_type;
  logic         dc_marker;
  logic         dc_gap;
  logic [25:0]  dc_time;

  strg_block_decode u_block_decode (
    .clk       (lane_clk),
    .rst_n     (lane_reset_n),
    .scan_en   (scan_en),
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
  // Elastic buffer, LANE_CLK to CORE_CLK
  // ==========================================================================

  strg_elastic_buffer #(
    .DEPTH (EB_DEPTH)
  ) u_elastic_buffer (
    .lane_clk          (lane_clk),
    .lane_rst_n        (lane_reset_n),
    .scan_en           (scan_en),
    .wr_valid          (dc_valid),
    .wr_block          (dc_block),
    .wr_type           (dc_type),
    .wr_marker         (dc_marker),
    .wr_gap            (dc_gap),
    .wr_time           (dc_time),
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

  // ==========================================================================
  // Status, CORE_CLK
  // ==========================================================================

  logic [2:0] status_seen;

  strg_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'b100)
  ) u_sync_status (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .async_in ({lane_in_reset, sl_lock, bl_lock}),
    .sync_out (status_seen)
  );

  assign st_lane_reset = status_seen[2];
  assign st_cdr_lock   = status_seen[1];
  assign st_block_lock = status_seen[0];

  // ==========================================================================
  // Scan ports
  // ==========================================================================

  // Placeholder chains that keep the scan ports live in RTL. The flow swaps
  // in scan flops and stitches the real chains after placement. Chains 0 to
  // 10 are in LANE_CLK and chain 11 is in CORE_CLK.
  localparam int LANE_SCAN = LANE_CHAINS - 1;

  logic [LANE_SCAN-1:0] lane_scan_q;
  logic                 core_scan_q;

  always_ff @(posedge lane_clk) begin
    lane_scan_q <= scan_in[LANE_SCAN-1:0];
  end

  always_ff @(posedge core_clk) begin
    core_scan_q <= scan_in[LANE_CHAINS-1];
  end

  assign scan_out = {core_scan_q, lane_scan_q};

endmodule
