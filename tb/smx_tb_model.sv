// ============================================================================
// smx_tb_model.sv
// Block model, beat formats and configuration hypotheses
// ============================================================================

`timescale 1ns / 1ps

package smx_tb_model;

  import smx_pkg::*;
  import smx_tb_arith::*;

  typedef bit [31:0]   score_block_t [ROWS][64];
  typedef bit [2047:0] beat_block_t [BEATS];

  // --------------------------------------------------------------------------
  // Beat formats
  // --------------------------------------------------------------------------
  // Static methods keep the large loops out of every call site, since the
  // simulator inlines plain functions.
  class smx_tb_format;

    static function int score_lane(int tile, int column);
      return 16 * (tile / 2) + 4 * (column / 2) + 2 * (tile % 2) + (column % 2);
    endfunction

    static function int a_offset(int tile, int column);
      return 32 * (8 * (column / 4) + tile) + 8 * (column % 4);
    endfunction

    static function beat_block_t pack_beats(score_block_t score);
      beat_block_t beat;
      for (int b = 0; b < BEATS; b++) begin
        beat[b] = '0;
        for (int t = 0; t < TILES; t++)
          for (int u = 0; u < 8; u++)
            beat[b][32 * score_lane(t, u) +: 32] = score[8 * t + b / 8][8 * (b % 8) + u];
      end
      return beat;
    endfunction

    static function score_block_t unpack_beats(beat_block_t beat);
      score_block_t score;
      for (int b = 0; b < BEATS; b++)
        for (int t = 0; t < TILES; t++)
          for (int u = 0; u < 8; u++)
            score[8 * t + b / 8][8 * (b % 8) + u] = beat[b][32 * score_lane(t, u) +: 32];
      return score;
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // One configuration hypothesis and its row statistics
  // --------------------------------------------------------------------------
  class smx_tb_track;

    bit [31:0]  run_max [ROWS];
    bit [31:0]  run_sum [ROWS];
    bit         empty   [ROWS];
    bit [63:0]  rows;
    bit         start_pending;
    int         next_event;
    real        skip_time;

    bit [511:0] a_queue  [$];
    bit [71:0]  st_queue [$];
    int         st_block [$];
    bit [64:0]  tags     [$];
    int         applied  [int];

    function new(bit [63:0] initial_rows, int first_event);
      for (int r = 0; r < ROWS; r++) begin
        run_max[r] = FP32_NEG_INF;
        run_sum[r] = 32'h0000_0000;
        empty[r]   = 1'b1;
      end
      rows          = initial_rows;
      start_pending = 1'b1;
      next_event    = first_event;
      skip_time     = -1.0;
    endfunction

    function smx_tb_track clone();
      smx_tb_track copy;
      copy               = new(rows, next_event);
      copy.run_max       = run_max;
      copy.run_sum       = run_sum;
      copy.empty         = empty;
      copy.start_pending = start_pending;
      copy.skip_time     = skip_time;
      copy.a_queue       = a_queue;
      copy.st_queue      = st_queue;
      copy.st_block      = st_block;
      copy.tags          = tags;
      copy.applied       = applied;
      return copy;
    endfunction

    function void flush();
      a_queue.delete();
      st_queue.delete();
      st_block.delete();
    endfunction

    // Tags the block with the configuration in force, then runs both
    // passes of the row statistics and the exponent lanes.
    function void run_block(score_block_t score, int block);
      bit [7:0]    p      [ROWS][64];
      bit [71:0]   word   [ROWS];
      bit [31:0]   block_max;
      bit [31:0]   m_eff;
      bit [31:0]   m_new;
      bit [31:0]   scale;
      bit [31:0]   l_eff;
      bit [31:0]   l_new;
      bit [511:0]  beat;
      bit          start;
      bit          masked;
      int unsigned sum;
      int          r;

      start         = start_pending;
      start_pending = 1'b0;
      tags.push_back({start, rows});

      for (r = 0; r < ROWS; r++) begin
        block_max = FP32_NEG_INF;
        for (int k = 0; k < 64; k++)
          block_max = fp32_max(block_max, fp32_canon(score[r][k]));
        m_eff  = (start || empty[r]) ? FP32_NEG_INF : run_max[r];
        m_new  = fp32_max(m_eff, block_max);
        masked = (block_max == FP32_NEG_INF);
        scale  = rescale_value(m_eff, m_new);
        if (rows[r]) begin
          sum = 0;
          for (int k = 0; k < 64; k++) begin
            p[r][k] = lane_value(score[r][k], m_new);
            sum += e4m3_units(p[r][k]);
          end
          l_eff      = (start || empty[r]) ? 32'h0000_0000 : run_sum[r];
          l_new      = running_sum(l_eff, scale, sum);
          run_max[r] = m_new;
          run_sum[r] = l_new;
          empty[r]   = 1'b0;
          word[r]    = {start, masked, 6'(r), scale, l_new};
        end else begin
          for (int k = 0; k < 64; k++)
            p[r][k] = 8'h00;
          if (start)
            empty[r] = 1'b1;
        end
      end

      for (int b = 0; b < BEATS; b++) begin
        beat = '0;
        for (int t = 0; t < TILES; t++)
          for (int u = 0; u < 8; u++)
            beat[smx_tb_format::a_offset(t, u) +: 8] = p[8 * t + b / 8][8 * (b % 8) + u];
        a_queue.push_back(beat);
      end

      for (int i = 0; i < TILE_ROWS; i++)
        for (int t = 0; t < TILES; t++) begin
          r = 8 * t + i;
          if (rows[r]) begin
            st_queue.push_back(word[r]);
            st_block.push_back(block);
          end
        end
    endfunction

  endclass

endpackage
