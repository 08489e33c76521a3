// ============================================================================
// top_model_pkg.sv  Line coders and expected blocks for the top bench
// ============================================================================

package top_model_pkg;

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam int LANES = 8;

  localparam bit [2:0] KIND_DATA        = 3'd0;
  localparam bit [2:0] KIND_CONTROL     = 3'd1;
  localparam bit [2:0] KIND_MARKER      = 3'd2;
  localparam bit [2:0] KIND_ORDERED_SET = 3'd3;
  localparam bit [2:0] KIND_EIEOS       = 3'd4;
  localparam bit [2:0] KIND_SKP         = 3'd5;
  localparam bit [2:0] KIND_INVALID     = 3'd7;

  localparam int CODING_10G  = 0;
  localparam int CODING_40G  = 1;
  localparam int CODING_PCIE = 2;

  // Alignment markers {M2, M1, M0} of 40GBASE-R PCS lanes 0 to 3
  localparam bit [23:0] MARKER_40G [4] = '{24'h477690, 24'hE6C4F0, 24'h9B65C5, 24'h3D79A2};

  // Markers of a 64b/66b link of up to eight PCS lanes. Lanes 0 to 3 take
  // the 40GBASE-R codes and lanes 4 to 7 codes of the bench's own.
  localparam bit [23:0] MARKER_66 [8] = '{24'h477690, 24'hE6C4F0, 24'h9B65C5, 24'h3D79A2,
                                          24'h0907F5, 24'hC214DD, 24'h264A9A, 24'h66457B};

  // 8 GT/s scrambler seeds of lanes 0 to 7
  localparam bit [22:0] PCIE_SEED [8] = '{23'h1DBFBC, 23'h0607BB, 23'h1EC760, 23'h18C0DB,
                                         23'h010F12, 23'h19CFC9, 23'h0277CE, 23'h1BB807};

  // Galois form, output taken from bit 22
  localparam bit [22:0] PCIE_TAPS = 23'h210125;

  // ==========================================================================
  // Block record
  // ==========================================================================

  typedef struct {
    bit [193:0] line;
    int         length;
    bit [129:0] seen;
    bit [2:0]   kind;
    bit         marker;
    longint     first_bit;
    int         row;
    int         special;
    bit         expect_gap;
    int         lookalike;
  } block_t;

  typedef struct {
    int          coding;
    int          members[$];
    bit          top_link;
    int          rows;
    int          marker_every;
    int          eieos_every;
    int          skp_lengths[$];
    int          skp_next;
    bit [57:0]   scrambler;
    bit [22:0]   lfsr [LANES];
    bit          parity [LANES];
    bit          after_data [LANES];
    bit [15:0]   skp_rows;
    int          skp_turn [8];
    int          eieos_slips[$];
    int          eieos_slip_next;
    bit          lfsr_jumps;
    int          slip_row;
    int          slip_every;
    int          slips_left;
    bit [31:0]   lookalike_rows;
    bit [31:0]   long_head_rows;
    int          lookalike_turn [8];
    int          no_skp_row;
    bit [7:0]    no_skp_lanes;
  } group_t;

  // ==========================================================================
  // Stream state
  // ==========================================================================

  block_t      blocks     [LANES][$];
  bit          line_bits  [LANES][$];
  real         bit_ns     [LANES];
  real         line_start [LANES];
  int          lane_group [LANES];
  group_t      groups     [LANES];
  int          group_count;
  int          extra_blocks [LANES];

  // Rows still to be sent with an invalid sync header, per lane
  int          invalid_rows [LANES];

  // Channel levels per lane, and a stretch of idle line with no edges
  real         level_low  [LANES];
  real         level_high [LANES];
  real         idle_from  [LANES];
  real         idle_to    [LANES];

  bit [129:0]  special_payload [LANES][$];
  int          special_id      [LANES][$];

  // Block index before which a lane sends no special block
  int          special_from    [LANES];

  int          special_index   [int];
  int          special_count;

  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic real random_real();
    return real'(random64() >> 11) / 9007199254740992.0;
  endfunction

  // ==========================================================================
  // Scramblers
  // ==========================================================================

  function automatic bit [63:0] scramble_66(bit [63:0] payload, ref bit [57:0] state);
    bit [63:0] result;
    for (int i = 0; i < 64; i++) begin
      result[i] = payload[i] ^ state[38] ^ state[57];
      state     = {state[56:0], result[i]};
    end
    return result;
  endfunction

  function automatic bit [63:0] descramble_66(bit [63:0] sent, bit [57:0] state);
    bit [63:0] result;
    for (int i = 0; i < 64; i++) begin
      result[i] = sent[i] ^ state[38] ^ state[57];
      state     = {state[56:0], sent[i]};
    end
    return result;
  endfunction

  function automatic bit pcie_step(ref bit [22:0] lfsr);
    bit out;
    out  = lfsr[22];
    lfsr = {lfsr[21:0], 1'b0};
    if (out)
      lfsr ^= PCIE_TAPS;
    return out;
  endfunction

  function automatic void put_byte(ref bit [193:0] line, input int symbol, input bit [7:0] value);
    for (int b = 0; b < 8; b++)
      line[2 + 8 * symbol + b] = value[b];
  endfunction

  // ==========================================================================
  // Groups
  // ==========================================================================

  function automatic void clear_streams();
    for (int lane = 0; lane < LANES; lane++) begin
      blocks[lane].delete();
      line_bits[lane].delete();
      special_payload[lane].delete();
      special_id[lane].delete();
      bit_ns[lane]       = 1.0 / 10.3125;
      line_start[lane]   = 0.0;
      lane_group[lane]   = -1;
      extra_blocks[lane] = 0;
      invalid_rows[lane] = 0;
      special_from[lane] = 0;
      level_low[lane]    = 48.0;
      level_high[lane]   = 208.0;
      idle_from[lane]    = -1.0;
      idle_to[lane]      = -1.0;
    end
    group_count = 0;
    special_index.delete();
    special_count = 0;
  endfunction

  // Members are given in PCS lane order, which is ascending lane index.
  function automatic int add_group(int coding, int members[$], bit top_link, int marker_every,
                                   int eieos_every, int skp_lengths[$]);
    group_t g;
    int     id;
    id             = group_count;
    group_count   += 1;
    g.coding       = coding;
    g.members      = members;
    g.top_link     = top_link;
    g.rows         = 0;
    g.marker_every = marker_every;
    g.eieos_every  = eieos_every;
    g.skp_lengths  = skp_lengths;
    g.skp_next     = 0;
    g.scrambler    = 58'(random64());
    g.skp_rows     = '0;
    g.skp_turn     = '{default: 0};
    g.eieos_slips.delete();
    g.eieos_slip_next = 0;
    g.lfsr_jumps   = 0;
    g.slip_row     = -1;
    g.slip_every   = 0;
    g.slips_left   = 0;
    g.lookalike_rows = '0;
    g.long_head_rows = '0;
    g.lookalike_turn = '{default: 0};
    g.no_skp_row     = -1;
    g.no_skp_lanes   = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      g.lfsr[lane]       = 23'(random64()) | 23'h1;
      g.parity[lane]     = 0;
      g.after_data[lane] = 0;
    end
    foreach (members[m])
      lane_group[members[m]] = id;
    groups[id] = g;
    return id;
  endfunction

  // Payloads carry the lane and a running count, so that a block read back
  // from history can be found in its lane's stream.
  function automatic bit [127:0] fresh_payload(int lane, int row);
    bit [127:0] payload;
    payload          = {random64(), random64()};
    payload[63:48]   = {4'(lane), 12'(row)};
    return payload;
  endfunction

  function automatic bit [129:0] take_special(int lane, ref int id);
    bit [129:0] value;
    id = 0;
    if (special_payload[lane].size() == 0 || blocks[lane].size() < special_from[lane])
      return '0;
    value = special_payload[lane].pop_front();
    id    = special_id[lane].pop_front();
    return value;
  endfunction

  function automatic void push_block(int lane, ref block_t b);
    b.first_bit = line_bits[lane].size();
    for (int i = 0; i < b.length; i++)
      line_bits[lane].push_back(b.line[i]);
    blocks[lane].push_back(b);
    if (b.special != 0)
      special_index[b.special] = blocks[lane].size() - 1;
  endfunction

  // ==========================================================================
  // Block makers
  // ==========================================================================

  function automatic block_t block_66(int lane, bit control, bit [63:0] payload, bit [63:0] sent);
    block_t b;
    b            = '{default: 0};
    b.length     = 66;
    b.line[1:0]  = control ? 2'b01 : 2'b10;
    b.line[65:2] = sent;
    b.seen       = b.line[129:0];
    b.seen[65:2] = payload;
    b.kind       = control ? KIND_CONTROL : KIND_DATA;
    b.row        = -1;
    return b;
  endfunction

  function automatic block_t marker_66(int pcs_lane);
    block_t    b;
    bit [23:0] code;
    bit [7:0]  bip;
    b         = '{default: 0};
    code      = MARKER_66[pcs_lane];
    bip       = 8'(random64());
    b.length  = 66;
    b.line[1:0] = 2'b01;
    put_byte(b.line, 0, code[7:0]);
    put_byte(b.line, 1, code[15:8]);
    put_byte(b.line, 2, code[23:16]);
    put_byte(b.line, 3, bip);
    put_byte(b.line, 4, ~code[7:0]);
    put_byte(b.line, 5, ~code[15:8]);
    put_byte(b.line, 6, ~code[23:16]);
    put_byte(b.line, 7, ~bip);
    b.seen    = b.line[129:0];
    b.kind    = KIND_MARKER;
    b.marker  = 1;
    return b;
  endfunction

  function automatic block_t pcie_data(int lane, int group, bit [127:0] payload);
    block_t b;
    bit     key;
    b           = '{default: 0};
    b.length    = 130;
    b.line[1:0] = 2'b10;
    for (int i = 0; i < 128; i++) begin
      key               = pcie_step(groups[group].lfsr[lane]);
      b.line[2 + i]     = payload[i] ^ key;
      groups[group].parity[lane] ^= b.line[2 + i];
    end
    b.seen        = b.line[129:0];
    b.seen[129:2] = payload;
    b.kind        = KIND_DATA;
    groups[group].after_data[lane] = 1;
    return b;
  endfunction

  function automatic block_t pcie_skp(int lane, int group, int length);
    block_t    b;
    bit [22:0] state;
    int        fillers;
    b           = '{default: 0};
    state       = groups[group].lfsr[lane];
    fillers     = (length - 2) / 8 - 4;

    // A SKP after a data block reloads the receiver's LFSR from its field,
    // so the transmitter may restart from any state there. After any other
    // block the field is not loaded, and a stray value in it must not be.
    if (groups[group].lfsr_jumps) begin
      state = 23'(random64()) | 23'h1;
      if (groups[group].after_data[lane])
        groups[group].lfsr[lane] = state;
    end

    b.length    = length;
    b.line[1:0] = 2'b01;
    for (int s = 0; s < fillers; s++)
      put_byte(b.line, s, 8'hAA);
    put_byte(b.line, fillers, 8'hE1);
    if (groups[group].after_data[lane])
      put_byte(b.line, fillers + 1, {groups[group].parity[lane], state[22:16]});
    else
      put_byte(b.line, fillers + 1, {~state[22], state[22:16]});
    put_byte(b.line, fillers + 2, state[15:8]);
    put_byte(b.line, fillers + 3, state[7:0]);
    b.seen   = b.line[129:0];
    b.kind   = KIND_SKP;
    b.marker = 1;
    groups[group].parity[lane]     = 0;
    groups[group].after_data[lane] = 0;
    return b;
  endfunction

  function automatic block_t pcie_eieos(int lane, int group);
    block_t b;
    b           = '{default: 0};
    b.length    = 130;
    b.line[1:0] = 2'b01;
    for (int s = 0; s < 16; s++)
      put_byte(b.line, s, s[0] ? 8'hFF : 8'h00);
    b.seen   = b.line[129:0];
    b.kind   = KIND_EIEOS;
    b.marker = 1;
    groups[group].lfsr[lane]       = PCIE_SEED[lane];
    groups[group].parity[lane]     = 0;
    groups[group].after_data[lane] = 0;
    return b;
  endfunction

  // An ordered set that begins like a SKP of 162 or 194 bits but is none.
  // A long head is the header and sixteen AAh, and a near head has one of
  // symbols 1 to 15 changed. Each end position of the lane cycle takes the
  // long head and the fifteen near heads in turn, apart from the rows that
  // always carry a long head. The set is not scrambled, and steps the LFSR
  // as every ordered set other than SKP does.
  localparam bit [7:0] NEAR_SYMBOLS [4] = '{8'h2A, 8'hAB, 8'h55, 8'hEA};

  function automatic block_t pcie_lookalike(int lane, int group, bit long_head);
    block_t b;
    bit     key;
    int     position;
    int     turn;
    position = int'((line_bits[lane].size() + 129) % 8);
    turn     = 0;
    if (!long_head) begin
      turn = groups[group].lookalike_turn[position];
      groups[group].lookalike_turn[position] = (turn + 1) % 16;
    end
    b           = '{default: 0};
    b.length    = 130;
    b.line[1:0] = 2'b01;
    for (int s = 0; s < 16; s++)
      put_byte(b.line, s, 8'hAA);
    if (turn > 0)
      put_byte(b.line, turn, NEAR_SYMBOLS[random_below(4)]);
    for (int i = 0; i < 128; i++)
      key = pcie_step(groups[group].lfsr[lane]);
    b.seen      = b.line[129:0];
    b.kind      = KIND_ORDERED_SET;
    b.lookalike = turn + 1;
    groups[group].after_data[lane] = 0;
    return b;
  endfunction

  // Each end position of the 8-bit lane cycle at 8 GT/s takes the SKP
  // lengths in turn. Every length is a whole number of bytes plus 2 bits, so
  // the position of the last bit does not depend on the length chosen.
  function automatic int skp_length_at(int lane, int id);
    int position;
    int turn;
    position = int'((line_bits[lane].size() + 1) % 8);
    turn     = groups[id].skp_turn[position];
    groups[id].skp_turn[position] = (turn + 1) % groups[id].skp_lengths.size();
    return groups[id].skp_lengths[turn];
  endfunction

  // ==========================================================================
  // Row generation
  // ==========================================================================

  function automatic void generate_row(int id);
    int        row;
    int        lane;
    int        special;
    bit        control;
    bit [63:0] sent;
    bit [129:0] forced;
    bit [127:0] payload;
    block_t    b;
    block_t    row_blocks [LANES];
    bit        marker_row;
    bit        eieos_row;
    bit        skp_here;
    int        skp_length;

    row = groups[id].rows;
    groups[id].rows += 1;

    // 40GBASE-R marker rows are unscrambled and skip the aggregate scrambler
    marker_row = 0;
    if (groups[id].coding == CODING_40G && groups[id].marker_every > 0)
      marker_row = (row % groups[id].marker_every) == 0;
    if (groups[id].coding == CODING_PCIE && groups[id].marker_every > 0)
      marker_row = (row % groups[id].marker_every) == groups[id].marker_every - 1;
    if (groups[id].skp_rows != 0)
      marker_row = groups[id].skp_rows[row % groups[id].eieos_every];
    eieos_row = 0;
    if (groups[id].coding == CODING_PCIE && groups[id].eieos_every > 0)
      eieos_row = (row % groups[id].eieos_every) == groups[id].eieos_every / 2;
    skp_length = 130;
    if (marker_row && groups[id].skp_lengths.size() > 0 && groups[id].skp_rows == 0) begin
      skp_length = groups[id].skp_lengths[groups[id].skp_next];
      groups[id].skp_next = (groups[id].skp_next + 1) % groups[id].skp_lengths.size();
    end

    foreach (groups[id].members[m]) begin
      lane    = groups[id].members[m];
      special = 0;
      case (groups[id].coding)
        CODING_10G, CODING_40G: begin
          if (marker_row) begin
            b = marker_66(m);
          end else begin
            forced  = take_special(lane, special);
            payload = fresh_payload(lane, row);
            control = special == 0 && random_below(8) == 0 && groups[id].slip_every == 0;
            if (special != 0) begin
              control       = forced[1:0] == 2'b01;
              payload[63:0] = forced[65:2];
            end else if (control) begin
              payload[7:0] = 8'h78;
            end
            sent      = scramble_66(payload[63:0], groups[id].scrambler);
            b         = block_66(lane, control, payload[63:0], sent);
            b.special = special;
            if (groups[id].coding == CODING_40G && !groups[id].top_link)
              b.seen = b.line[129:0];

            // With a slip every few rows, payload bit 0 is 1 and bit 63 is
            // 0 as sent, so the headers one bit either side of the boundary
            // are invalid and lock changes offset at a known block.
            if (groups[id].slip_every > 0) begin
              b.line[2]  = 1'b1;
              b.line[65] = 1'b0;
              b.seen     = b.line[129:0];
            end

            // A run of invalid headers takes the lane out of lock
            if (invalid_rows[lane] > 0) begin
              invalid_rows[lane] -= 1;
              b.line[1:0] = 2'b00;
              b.seen[1:0] = 2'b00;
              b.kind      = KIND_INVALID;
            end
          end
        end
        default: begin
          // An EIEOS row takes precedence over a random SKP, so that EIEOS
          // keep their spacing. A lane can send data in place of one SKP.
          skp_here = marker_row && !(row == groups[id].no_skp_row && groups[id].no_skp_lanes[lane]);
          if (eieos_row) begin
            b = pcie_eieos(lane, id);
          end else if (groups[id].lookalike_rows != 0 && groups[id].lookalike_rows[row % groups[id].eieos_every]) begin
            b = pcie_lookalike(lane, id, groups[id].long_head_rows[row % groups[id].eieos_every]);
          end else if (skp_here && groups[id].skp_rows != 0) begin
            b = pcie_skp(lane, id, skp_length_at(lane, id));
          end else if (skp_here) begin
            b = pcie_skp(lane, id, skp_length);
          end else begin
            forced  = take_special(lane, special);
            payload = fresh_payload(lane, row);
            if (special != 0)
              payload = forced[129:2];
            b         = pcie_data(lane, id, payload);
            b.special = special;
          end
        end
      endcase
      b.row = row;
      row_blocks[lane] = b;
    end

    foreach (groups[id].members[m]) begin
      lane = groups[id].members[m];
      while (extra_blocks[lane] > 0) begin
        extra_blocks[lane] -= 1;
        b = filler_block(lane, id);
        push_block(lane, b);
      end
      b = row_blocks[lane];
      if (groups[id].slips_left > 0 && groups[id].slip_row >= 0 && row >= groups[id].slip_row
          && (row - groups[id].slip_row) % groups[id].slip_every == 0) begin
        line_bits[lane].push_back(1'b0);
        groups[id].slips_left -= 1;
      end
      if (b.kind == KIND_EIEOS && groups[id].eieos_slips.size() > 0)
        insert_slip(lane, id, b);
      push_block(lane, b);
    end
  endfunction

  // Bits inserted ahead of an EIEOS move the block boundary. The lane first
  // presents the block at its old boundary, made of the inserted ones and
  // the head of the EIEOS with an invalid header, and then re-aligns on the
  // EIEOS, which carries the gap flag.
  function automatic void insert_slip(int lane, int id, ref block_t eieos);
    block_t g;
    int     inserted;
    inserted = groups[id].eieos_slips[groups[id].eieos_slip_next];
    groups[id].eieos_slip_next = (groups[id].eieos_slip_next + 1) % groups[id].eieos_slips.size();
    if (inserted == 0)
      return;
    g        = '{default: 0};
    g.length = inserted;
    for (int i = 0; i < 130; i++) begin
      if (i < inserted) begin
        g.line[i] = 1'b1;
        g.seen[i] = 1'b1;
      end else begin
        g.seen[i] = eieos.line[i - inserted];
      end
    end
    g.kind = KIND_INVALID;
    g.row  = -1;
    push_block(lane, g);
    eieos.expect_gap = 1;
  endfunction

  // A filler shifts one lane of a link by a block, and moves its later
  // blocks out of their rows.
  function automatic block_t filler_block(int lane, int id);
    block_t     b;
    bit [127:0] payload;
    payload = fresh_payload(lane, 4095);
    if (groups[id].coding == CODING_PCIE) begin
      b = pcie_data(lane, id, payload);
    end else begin
      b           = '{default: 0};
      b.length    = 66;
      b.line[1:0] = 2'b10;
      b.line[65:2] = payload[63:0];
      b.seen      = b.line[129:0];
      b.kind      = KIND_DATA;
    end
    b.row = -1;
    return b;
  endfunction

  function automatic void ensure_bits(int lane, longint needed);
    int guard;
    guard = 0;
    while (longint'(line_bits[lane].size()) < needed && lane_group[lane] >= 0 && guard < 64) begin
      generate_row(lane_group[lane]);
      guard += 1;
    end
  endfunction

  function automatic int request_special(int lane, bit [129:0] value);
    special_count += 1;
    special_payload[lane].push_back(value);
    special_id[lane].push_back(special_count);
    return special_count;
  endfunction

  function automatic int special_block(int id);
    if (!special_index.exists(id))
      return -1;
    return special_index[id];
  endfunction

  // ==========================================================================
  // Channel
  // ==========================================================================

  // NRZ with linear edges of ramp_ui centred on each bit boundary, so the
  // threshold crossing of a boundary falls exactly on it.
  real ramp_ui    = 0.5;
  int  noise_code = 1;

  function automatic real bit_level(int lane, longint index);
    if (index < 0 || index >= longint'(line_bits[lane].size()))
      return level_low[lane];
    return line_bits[lane][index] ? level_high[lane] : level_low[lane];
  endfunction

  function automatic bit [7:0] channel_code(int lane, real time_ns);
    real    position;
    real    fraction;
    longint index;
    real    value;
    real    here;
    real    other;
    int     code;
    position = (time_ns - line_start[lane]) / bit_ns[lane];
    index    = longint'($floor(position));
    fraction = position - real'(index);
    ensure_bits(lane, index + 400);
    here  = bit_level(lane, index);
    value = here;
    if (fraction < ramp_ui / 2.0) begin
      other = bit_level(lane, index - 1);
      value = other + (here - other) * (0.5 + fraction / ramp_ui);
    end else if (fraction > 1.0 - ramp_ui / 2.0) begin
      other = bit_level(lane, index + 1);
      value = here + (other - here) * (0.5 - (1.0 - fraction) / ramp_ui);
    end
    if (time_ns >= idle_from[lane] && time_ns < idle_to[lane])
      value = level_low[lane];
    code = int'(value + 0.5);
    if (noise_code > 0)
      code += random_below(2 * noise_code + 1) - noise_code;
    if (code < 0)
      code = 0;
    if (code > 255)
      code = 255;
    return 8'(code);
  endfunction

  // ==========================================================================
  // Line with no valid frame
  // ==========================================================================

  // A rising edge of each lane clock, and the clock period
  real cycle_origin_ns [LANES];
  real cycle_ns = 1.0;

  // Alternating bits, except that the first bit of a lane cycle repeats the
  // bit before it. That pair is an invalid sync header whose second bit is
  // the oldest of the cycle, and every offset of the 66-bit frame meets one
  // within about 30 headers at the rates used, so no offset may lock. Only
  // cycles with the nominal bit count and both ends 0.15 bit clear of the
  // cycle edges get the pair, so the recovered bit count and position of
  // the pair are certain. Two blocks of zeros follow, which break the runs
  // of every offset before the first block.
  function automatic void push_hunt_line(int lane, real until_ns);
    longint index;
    real    edge_ns;
    real    lead;
    real    trail;
    int     count;
    int     nominal;
    bit     value;
    nominal = int'(cycle_ns / bit_ns[lane]);
    index   = line_bits[lane].size();
    value   = 1'b0;
    while (line_start[lane] + real'(index) * bit_ns[lane] < until_ns) begin
      edge_ns = cycle_origin_ns[lane]
                + $ceil((line_start[lane] + real'(index) * bit_ns[lane] - cycle_origin_ns[lane]) / cycle_ns) * cycle_ns;
      lead    = (line_start[lane] + real'(index) * bit_ns[lane] - (edge_ns - cycle_ns)) / bit_ns[lane];
      count   = int'($ceil((edge_ns - line_start[lane]) / bit_ns[lane] - real'(index)));
      trail   = cycle_ns / bit_ns[lane] - lead - real'(count - 1);
      if (lead < 1.0 && lead >= 0.15 && trail >= 0.15 && count == nominal)
        line_bits[lane].push_back(value);
      else
        line_bits[lane].push_back(~value);
      value = line_bits[lane][$];
      index += 1;
    end
    for (int i = 0; i < 132; i++)
      line_bits[lane].push_back(1'b0);
  endfunction

  // ==========================================================================
  // Times
  // ==========================================================================

  function automatic real first_bit_ns(int lane, int index);
    return line_start[lane] + real'(blocks[lane][index].first_bit) * bit_ns[lane];
  endfunction

  function automatic real end_ns(int lane, int index);
    return line_start[lane]
           + real'(blocks[lane][index].first_bit + blocks[lane][index].length) * bit_ns[lane];
  endfunction

  // ==========================================================================
  // Matching
  // ==========================================================================

  bit [129:0] pattern_value [4];
  bit [129:0] pattern_mask  [4];
  bit [11:0]  pattern_cfg   [4];

  function automatic bit [3:0] pattern_hits(int lane, bit [129:0] block, bit [2:0] kind);
    bit [3:0] hits;
    for (int p = 0; p < 4; p++) begin
      hits[p] = pattern_cfg[p][lane]
                && ((block ^ pattern_value[p]) & pattern_mask[p]) == '0
                && (!pattern_cfg[p][11] || pattern_cfg[p][10:8] == kind);
    end
    return hits;
  endfunction

endpackage
