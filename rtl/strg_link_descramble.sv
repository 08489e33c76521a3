// ============================================================================
// strg_link_descramble.sv  40GBASE-R descrambler across the aligned link
// ============================================================================

module strg_link_descramble
  import strg_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [1:0]                       link_coding,
  input  logic [LANES-1:0]                 link_members,

  input  logic [LANES-1:0]                 slot_valid,
  input  logic [LANES-1:0]                 slot_discard,
  input  logic [LANES-1:0]                 slot_marker,
  input  logic [LANES-1:0][BLOCK_BITS-1:0] slot_block,

  output logic [LANES-1:0][BLOCK_BITS-1:0] clear_block
);

  localparam int PAYLOAD   = 64;
  localparam int STATE     = 58;
  localparam int TAP_SHORT = 39;

  logic             descramble_on;
  logic [LANES-1:0] member;
  logic [LANES-1:0] last_member;

  assign descramble_on = (link_coding == 2'd1);
  assign member        = descramble_on ? link_members : '0;

  always_comb begin
    last_member = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (member[lane]) begin
        last_member = '0;
        last_member[lane] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Scrambled bits that precede each lane
  // --------------------------------------------------------------------------

  // The state follows every non-marker block of the last member that leaves
  // the deskew, discarded ones included. At alignment it therefore holds the
  // block before the last member's marker, which precedes the first member's
  // first block after the marker in the aggregate stream.
  logic [STATE-1:0] state_q;
  logic             state_load;
  logic [STATE-1:0] last_payload;

  always_comb begin
    last_payload = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (last_member[lane]) begin
        last_payload = slot_block[lane][2+PAYLOAD-1:2+PAYLOAD-STATE];
      end
    end
  end

  assign state_load = |(last_member & (slot_valid | slot_discard) & ~slot_marker);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= '0;
    end else if (state_load) begin
      state_q <= last_payload;
    end
  end

  logic [LANES-1:0][STATE-1:0] previous;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      previous[lane] = state_q;
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (member[earlier]) begin
          previous[lane] = slot_block[earlier][2+PAYLOAD-1:2+PAYLOAD-STATE];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Descramble, x^58 + x^39 + 1
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [STATE+PAYLOAD-1:0] stream;
    logic [PAYLOAD-1:0]       payload;

    assign stream = {slot_block[lane][2+PAYLOAD-1:2], previous[lane]};

    for (genvar bit_index = 0; bit_index < PAYLOAD; bit_index++) begin : g_bit
      assign payload[bit_index] = stream[STATE+bit_index]
                                ^ stream[STATE+bit_index-TAP_SHORT]
                                ^ stream[bit_index];
    end

    always_comb begin
      clear_block[lane] = slot_block[lane];
      if (member[lane] && !slot_marker[lane]) begin
        clear_block[lane][2+PAYLOAD-1:2] = payload;
      end
    end
  end

endmodule
