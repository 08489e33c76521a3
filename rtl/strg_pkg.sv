// ============================================================================
// strg_pkg.sv  Shared sizes and codes
// ============================================================================

package strg_pkg;

  // Sizes, shared with the top
  /* verilator lint_off UNUSEDPARAM */
  localparam int EB_DEPTH       = 8;
  localparam int LANES          = 8;
  localparam int BLOCK_BITS     = 130;
  localparam int TIME_BITS      = 26;
  localparam int LANE_CHAINS    = 12;
  localparam int TOP_CHAINS     = 28;
  localparam int GEARBOX_BITS   = 205;
  /* verilator lint_on UNUSEDPARAM */

  // Lane modes
  localparam logic [1:0] MODE_OFF     = 2'd0;
  localparam logic [1:0] MODE_10GBASE = 2'd1;
  localparam logic [1:0] MODE_40GBASE = 2'd2;
  localparam logic [1:0] MODE_PCIE    = 2'd3;

  // Block types
  localparam logic [2:0] TYPE_DATA        = 3'd0;
  localparam logic [2:0] TYPE_CONTROL     = 3'd1;
  localparam logic [2:0] TYPE_MARKER      = 3'd2;
  localparam logic [2:0] TYPE_ORDERED_SET = 3'd3;
  localparam logic [2:0] TYPE_EIEOS       = 3'd4;
  localparam logic [2:0] TYPE_SKP         = 3'd5;
  localparam logic [2:0] TYPE_INVALID     = 3'd7;

endpackage
