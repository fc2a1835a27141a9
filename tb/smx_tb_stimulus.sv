// ============================================================================
// smx_tb_stimulus.sv
// Score blocks, masks and edge values for the testbench
// ============================================================================

`timescale 1ns / 1ps

package smx_tb_stimulus;

  import smx_pkg::*;
  import smx_tb_arith::*;
  import smx_tb_model::*;

  class smx_tb_source;

    // Own generator, so that every simulator and every start state draws the
    // same stimulus.
    longint unsigned state;
    real             row_level  [ROWS];
    real             row_spread [ROWS];
    score_block_t    block;

    function new(string name, int seed);
      state = 64'h9E37_79B9_7F4A_7C15;
      for (int k = 0; k < name.len(); k++)
        state = state * 31 + name[k];
      state ^= longint'(seed) * 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
      init_rows();
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------
    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    function int pick(int count);
      return int'(next() % longint'(count));
    endfunction

    function bit [2047:0] noise_beat();
      bit [2047:0] beat;
      for (int k = 0; k < 32; k++)
        beat[64 * k +: 64] = next();
      return beat;
    endfunction

    function bit [31:0] nan_pattern();
      bit [31:0] value;
      value        = 32'(next());
      value[30:23] = 8'hFF;
      if (value[22:0] == 0)
        value[0] = 1'b1;
      return value;
    endfunction

    // ------------------------------------------------------------------------
    // Masks
    // ------------------------------------------------------------------------
    static function bit [63:0] slice_rows(int tile);
      bit [63:0] rows;
      rows = '0;
      for (int i = 0; i < TILE_ROWS; i++)
        rows[8 * tile + i] = 1'b1;
      return rows;
    endfunction

    // Each tile slice all valid, all invalid or random, in equal shares.
    function bit [63:0] slice_mix_rows();
      bit [63:0] rows;
      for (int t = 0; t < TILES; t++)
        case (pick(3))
          0:       rows[8 * t +: 8] = 8'h00;
          1:       rows[8 * t +: 8] = 8'hFF;
          default: rows[8 * t +: 8] = 8'(next());
        endcase
      if (rows == 0)
        rows[pick(64)] = 1'b1;
      return rows;
    endfunction

    function bit [63:0] random_rows();
      bit [63:0] rows;
      rows = next();
      if (rows == 0)
        rows[pick(64)] = 1'b1;
      return rows;
    endfunction

    // ------------------------------------------------------------------------
    // Random blocks
    // ------------------------------------------------------------------------
    function void init_rows();
      real spreads [5] = '{0.25, 1.0, 3.0, 8.0, 24.0};
      for (int r = 0; r < ROWS; r++) begin
        row_level[r]  = 16.0 * uniform() - 8.0;
        row_spread[r] = spreads[pick(5)];
      end
    endfunction

    function void drift_rows(real low, real high);
      for (int r = 0; r < ROWS; r++)
        row_level[r] += low + (high - low) * uniform();
    endfunction

    // Scores around each row's level, a share of them masked, and one row
    // of equal scores so that its numerators are all 1.0.
    function void random_block(real masked_share);
      int flat;
      for (int r = 0; r < ROWS; r++)
        for (int k = 0; k < 64; k++)
          if (uniform() < masked_share)
            block[r][k] = FP32_NEG_INF;
          else
            block[r][k] = fp32_from_real(row_level[r] + row_spread[r] * (2.0 * uniform() - 1.0));
      flat = pick(ROWS);
      for (int k = 0; k < 64; k++)
        block[flat][k] = fp32_from_real(row_level[flat]);
    endfunction

    // Masked scores, some of them as NaN, with whole rows masked where asked
    // and a fully masked block when all_masked is set.
    function void masked_block(int masked_rows [$], bit all_masked);
      random_block(0.3);
      for (int r = 0; r < ROWS; r++)
        for (int k = 0; k < 64; k++)
          if (all_masked)
            block[r][k] = FP32_NEG_INF;
          else if (block[r][k] == FP32_NEG_INF && uniform() < 0.25)
            block[r][k] = nan_pattern();
      foreach (masked_rows[j])
        for (int k = 0; k < 64; k++)
          block[masked_rows[j]][k] = (k % 5 == 0) ? nan_pattern() : FP32_NEG_INF;
    endfunction

    // Rows 0 to 3 hold one value for the whole block, so that their block
    // sum is exactly 64.
    function void level_block(real level);
      random_block(0.02);
      for (int r = 0; r < 4; r++)
        for (int k = 0; k < 64; k++)
          block[r][k] = fp32_from_real(level);
    endfunction

    // ------------------------------------------------------------------------
    // Edge values
    // ------------------------------------------------------------------------
    static function bit [31:0] fp32_next_up(bit [31:0] x);
      if (x[30:0] == 0)
        return 32'h0080_0000;
      if (x == 32'h8080_0000)
        return 32'h0000_0000;
      return x[31] ? x - 1 : x + 1;
    endfunction

    static function bit [31:0] fp32_next_down(bit [31:0] x);
      if (x[30:0] == 0)
        return 32'h8080_0000;
      if (x == 32'h0080_0000)
        return 32'h0000_0000;
      return x[31] ? x + 1 : x - 1;
    endfunction

    // A score x <= m' whose lane argument against m' scales to the
    // fixed-point value wanted (y * 2^16 after rounding), or the nearest that
    // the FP32 grid around m' allows.
    static function bit [31:0] x_for_argument(int wanted, bit [31:0] m_new = 32'h0000_0000);
      bit [31:0] x;
      int        got;
      x = fp32_from_real(fp32_to_real(m_new) + wanted / 65536.0 / 1.4426950408889634);
      if (fp32_key(x) > fp32_key(m_new))
        x = m_new;
      for (int k = 0; k < 4000; k++) begin
        got = exp2_argument(lane_argument(x, m_new));
        if (got == wanted)
          return x;
        if (got < wanted && x != m_new)
          x = fp32_next_up(x);
        else if (got > wanted)
          x = fp32_next_down(x);
        else
          return x;
      end
      return x;
    endfunction

    // Arguments whose numerator lies exactly halfway between two E4M3 values,
    // and the argument just above each.
    static function void tie_arguments(int n, int modulus, int count, ref int list [$]);
      exp2_value_t value;
      int          found;
      found = 0;
      for (int f = 0; f < 65536 && found < count; f++) begin
        value = exp2_fixed(n * 65536 + f);
        if (value.f % modulus == modulus / 2) begin
          list.push_back(n * 65536 + f);
          list.push_back(n * 65536 + f + 1);
          found++;
        end
      end
    endfunction

    static function void lane_arguments(ref int list [$]);
      int ends     [6] = '{0, 1, 511, 512, 65024, 65535};
      int exponent [3] = '{-1, -3, -7};
      foreach (exponent[a])
        foreach (ends[b])
          list.push_back(exponent[a] * 65536 + ends[b]);
      tie_arguments(-1, 8192, 2, list);
      tie_arguments(-4, 8192, 2, list);
      tie_arguments(-6, 8192, 2, list);
      tie_arguments(-7, 16384, 2, list);
      tie_arguments(-8, 32768, 2, list);
      list.push_back(-10 * 65536);
      list.push_back(-10 * 65536 + 1);
      list.push_back(-11 * 65536);
      list.push_back(0);
      list.push_back(-1);
    endfunction

    static function void rescale_arguments(ref int list [$]);
      list = '{-126 * 65536, -126 * 65536 - 1, -126 * 65536 + 1, -127 * 65536, -256 * 65536 + 1,
               -256 * 65536, -1, -511, -512, -65535, -65536, -7 * 65536 - 1};
    endfunction

    // Rows 58 to 63: infinities, NaN and extremes, subnormals and signed
    // zeros, all NaN, equal scores, a maximum of -FP32_MAX, one finite score.
    function void special_rows();
      bit [31:0] huge [10] = '{32'h7F80_0000, 32'h7F7F_FFFF, 32'h7F7F_FFFE, 32'h7F00_0000, 32'h3F80_0000,
                               32'h0000_0000, 32'hFF7F_FFFF, 32'hFF80_0000, 32'h7FC0_0000, 32'hFFC0_0001};
      bit [31:0] tiny [8]  = '{32'h0000_0001, 32'h007F_FFFF, 32'h8000_0001, 32'h807F_FFFF,
                               32'h8000_0000, 32'h0080_0000, 32'h8080_0000, 32'h0000_0000};
      for (int k = 0; k < 64; k++) begin
        block[58][k] = huge[k % 10];
        block[59][k] = tiny[k % 8];
        block[60][k] = nan_pattern();
        block[61][k] = 32'h3FC0_0000;
        block[62][k] = (k % 3 == 0) ? 32'hFF7F_FFFF : FP32_NEG_INF;
        block[63][k] = (k == 40) ? 32'h0000_0000 : FP32_NEG_INF;
      end
    endfunction

    // Every row peaks at +0 and its other scores hit exp2 table ends, E4M3
    // ties and the E4M3 subnormal edge.
    function void lane_edge_block();
      int wanted [$];
      lane_arguments(wanted);
      for (int r = 0; r < ROWS; r++)
        for (int k = 0; k < 64; k++)
          block[r][k] = (k == 0) ? 32'h0000_0000 : x_for_argument(wanted[(7 * r + k) % wanted.size()]);
      special_rows();
    endfunction

    // Follows lane_edge_block: the new row maxima rise from +0 by amounts
    // that put the rescale argument on table ends and on the FP32 flush edge.
    function void rescale_edge_block();
      int        wanted [$];
      bit [31:0] x;
      rescale_arguments(wanted);
      for (int r = 0; r < ROWS; r++) begin
        x           = x_for_argument(wanted[r % wanted.size()]);
        block[r][0] = {1'b0, x[30:0]};
        for (int k = 1; k < 64; k++)
          block[r][k] = (uniform() < 0.1) ? FP32_NEG_INF : fp32_sub(block[r][0], fp32_from_real(20.0 * uniform()));
      end
    endfunction

    // For a sequence start: the same arguments against row maxima away from
    // zero, so that the subtraction aligns its operands, and in every tile a
    // row of the smallest normals under a maximum of 4.5 (an alignment shift
    // of 128 or more).
    function void offset_edge_block();
      bit [31:0] maxima [8] = '{32'h3FC0_0000, 32'hC050_0000, 32'h42C8_0000, 32'h3C00_0000,
                                32'h40E0_0000, 32'hBF00_0000, 32'h3A83_126F, 32'h477F_E000};
      bit [31:0] tiny   [8] = '{32'h0080_0000, 32'h00FF_FFFF, 32'h0100_0000, 32'h8080_0000,
                                32'h80C0_0000, 32'h0080_0001, 32'h4000_0000, 32'hC000_0000};
      int        wanted [$];
      bit [31:0] found  [8][$];
      lane_arguments(wanted);
      foreach (maxima[m])
        foreach (wanted[w])
          found[m].push_back(x_for_argument(wanted[w], maxima[m]));
      for (int r = 0; r < ROWS; r++)
        for (int k = 0; k < 64; k++)
          if (r % 8 == 1)
            block[r][k] = (k == 0) ? 32'h4090_0000 : tiny[(k + r / 8) % 8];
          else
            block[r][k] = (k == 0) ? maxima[(r + r / 8) % 8] : found[(r + r / 8) % 8][(5 * r + k) % wanted.size()];
    endfunction

    // Rows 0 to 7 fully masked and rows 8 to 15 half masked at a sequence
    // start, with the special rows.
    function void start_masked_block();
      random_block(0.2);
      for (int r = 0; r < 16; r++)
        for (int k = 0; k < 64; k++)
          if (r < 8 || k % 2 == 0)
            block[r][k] = FP32_NEG_INF;
      special_rows();
    endfunction

    function void nan_rows_block();
      random_block(0.2);
      for (int r = 16; r < 24; r++)
        for (int k = 0; k < 64; k++)
          block[r][k] = nan_pattern();
    endfunction

    // ------------------------------------------------------------------------
    // Signed zeros and subnormals
    // ------------------------------------------------------------------------
    // Zero kinds: 0 for -0, 1 for +0, 2 for a positive subnormal, 3 for a
    // negative subnormal, -1 for anything else.
    static function int zero_kind(bit [31:0] x);
      if (x[30:23] != 8'd0)
        return -1;
      if (x[22:0] == 0)
        return x[31] ? 0 : 1;
      return x[31] ? 3 : 2;
    endfunction

    function bit [31:0] subnormal(bit sign);
      bit [22:0] mantissa;
      case (pick(8))
        0:       mantissa = 23'h00_0001;
        1:       mantissa = 23'h7F_FFFF;
        default: mantissa = 23'(next());
      endcase
      if (mantissa == 0)
        mantissa = 23'h00_0001;
      return {sign, 8'd0, mantissa};
    endfunction

    // A quarter just above the smallest normal, the rest from 2^-22 to 4.
    function bit [31:0] small_normal(bit sign);
      bit [31:0] x;
      if (pick(4) == 0)
        return {sign, 8'(1 + pick(3)), 23'(next())};
      x = fp32_from_real($pow(2.0, 2.0 - 24.0 * uniform()));
      return {sign, x[30:0]};
    endfunction

    function bit [31:0] zero_value(int kind);
      case (kind)
        0:       return 32'h8000_0000;
        1:       return 32'h0000_0000;
        2:       return subnormal(1'b0);
        default: return subnormal(1'b1);
      endcase
    endfunction

    // Blocks 0 to 7. Slot j = (k + r + n) mod 8 holds zero kind j for j < 4,
    // so that every score position meets every kind once in these blocks.
    // The other slots follow the shape: 0 adds normals of both signs, 1
    // negative normals under a positive subnormal, 2 more zeros.
    function void zero_spread_row(int r, int n, int shape);
      int j;
      for (int k = 0; k < 64; k++) begin
        j = (k + r + n) % 8;
        if (j < 4)
          block[r][k] = zero_value(j);
        else if (shape == 0)
          block[r][k] = small_normal(j == 5 || (j == 7 && pick(2) == 0));
        else if (shape == 1)
          block[r][k] = small_normal(1'b1);
        else
          block[r][k] = zero_value(pick(4));
      end
    endfunction

    // Blocks 8 to 11, rows at or below zero. Shape 0 is negative normals,
    // 1 tops out at -0, 2 is all subnormal, 3 tops out at a negative
    // subnormal, 4 is all -0 and 5 tops out at +0.
    function void zero_below_row(int r, int n, int shape);
      int j;
      for (int k = 0; k < 64; k++) begin
        j = (k + r + n) % 4;
        case (shape)
          0:       block[r][k] = small_normal(1'b1);
          1:       block[r][k] = (j == 0) ? 32'h8000_0000 : (j == 1) ? subnormal(1'b1) : small_normal(1'b1);
          2:       block[r][k] = subnormal(j[0]);
          3:       block[r][k] = (j < 2) ? subnormal(1'b1) : small_normal(1'b1);
          4:       block[r][k] = 32'h8000_0000;
          default: block[r][k] = (j == 3) ? small_normal(1'b1) : zero_value(j == 0 ? 1 : j == 1 ? 0 : 3);
        endcase
      end
    endfunction

    // Block n of the zeros run. The row shapes rotate with the row and the
    // block, so that every tile holds every shape and a row's maximum moves
    // between negative, zero and positive within a sequence.
    function void zero_block(int n);
      int spread [4] = '{0, 1, 2, 1};
      int below  [8] = '{0, 1, 2, 0, 3, 4, 5, 0};
      int i;
      int t;
      for (int r = 0; r < ROWS; r++) begin
        i = r % TILE_ROWS;
        t = r / TILE_ROWS;
        if (n < 8)
          zero_spread_row(r, n, spread[(i + t + n) % 4]);
        else
          zero_below_row(r, n, below[(i + t + n) % 8]);
      end
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Items for the stream driver
  // --------------------------------------------------------------------------
  // A beat stays on the port until s_ready takes it. Idle cycles carry noise
  // with s_valid low. A forced beat is held for one cycle whatever s_ready
  // says and is not counted, for use while the core is in reset. The reset
  // items act at once and take no cycle.
  typedef enum bit [2:0] {
    ITEM_BEAT,
    ITEM_IDLE,
    ITEM_FORCE,
    ITEM_RESET_LOW,
    ITEM_RESET_HIGH
  } item_kind_t;

  typedef struct packed {
    item_kind_t  kind;
    bit [2047:0] data;
  } drive_item_t;

  class smx_tb_stream;

    drive_item_t items [$];

    function void add(item_kind_t kind, bit [2047:0] data);
      drive_item_t item;
      item.kind = kind;
      item.data = data;
      items.push_back(item);
    endfunction

    function void add_idle(int cycles);
      repeat (cycles)
        add(ITEM_IDLE, '0);
    endfunction

    // The source's current block, with a chance of an idle cycle before
    // every beat and an optional long pause before one beat.
    function void add_block(smx_tb_source source, real gap_share = 0.0, int pause_beat = -1, int pause = 0);
      beat_block_t beats;
      beats = smx_tb_format::pack_beats(source.block);
      for (int b = 0; b < BEATS; b++) begin
        if (b == pause_beat)
          add_idle(pause);
        while (gap_share > 0.0 && source.uniform() < gap_share)
          add(ITEM_IDLE, '0);
        add(ITEM_BEAT, beats[b]);
      end
    endfunction

    // Part of the source's block, then a core reset with s_valid held high.
    // The caller's next beat goes out in the first cycle after the reset.
    function void add_core_reset(smx_tb_source source, int beats_before);
      beat_block_t beats;
      beats = smx_tb_format::pack_beats(source.block);
      for (int b = 0; b < beats_before; b++)
        add(ITEM_BEAT, beats[b]);
      add(ITEM_RESET_LOW, '0);
      add(ITEM_FORCE, beats[beats_before]);
      repeat (11)
        add(ITEM_FORCE, source.noise_beat());
      add(ITEM_RESET_HIGH, '0);
    endfunction

  endclass

endpackage
