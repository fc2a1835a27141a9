// ============================================================================
// smx_buffer_ctrl.sv
// Ping-pong score buffers, block tags and tile strobes
// ============================================================================

module smx_buffer_ctrl
  import smx_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         early_rst_n,

  // Feeder
  input  logic                         head_valid,
  input  logic [ROWS-1:0]              head_rows,
  input  logic                         head_start,
  output logic                         pop,
  output logic [5:0]                   pop_beat,
  output logic                         pop_half,
  output logic [TILES-1:0]             pop_slices,
  output logic [TILES-1:0][7:0]        pop_rows,
  input  logic                         hub_valid,
  input  logic [5:0]                   hub_beat,
  input  logic                         hub_half,
  input  logic [TILES-1:0]             wr_load,
  input  logic [TILES-1:0][5:0]        wr_beat,
  input  logic [TILES-1:0]             wr_half,

  // Score buffers, two halves per tile
  output logic [TILES-1:0][1:0]        ram_ce,
  output logic [TILES-1:0][1:0]        ram_we,
  output logic [TILES-1:0][1:0][5:0]   ram_addr,
  input  logic [TILES-1:0][1:0][255:0] ram_rdata,

  // Tiles
  output logic [TILES-1:0]             rd_valid,
  output logic [TILES-1:0][5:0]        rd_beat,
  output logic [TILES-1:0][255:0]      rd_data,
  output logic [TILES-1:0][7:0]        rd_rows,

  // Row statistics
  output logic                         bm_take,
  output logic [2:0]                   bm_row,
  output logic [ROWS-1:0]              bm_rows,
  output logic                         bm_start,
  output logic                         sm_take,
  output logic [2:0]                   sm_row,
  output logic [ROWS-1:0]              sm_rows,
  output logic                         sm_start,
  output logic                         stats_clock_en,

  // Relayout
  output logic                         p_take,
  output logic [TILES-1:0]             p_slices,

  // Read request of the current cycle, for the latency check
  output logic                         read_issue
);

  function automatic logic [TILES-1:0] slices_of(input logic [ROWS-1:0] rows);
    for (int t = 0; t < TILES; t++) begin
      slices_of[t] = |rows[8*t +: 8];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Assertion enable
  // ---------------------------------------------------------------------------
  // Checks start once the reset has been low at RESET_RUN edges in a row.
  // From a random start state each reset stage behind the pin can hold
  // either level, so a shorter run of lows need not be a reset. Only the
  // assertions read these registers.
  localparam int RESET_RUN = 4;

  logic [1:0] reset_run  = 2'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_run <= 2'd0;
    end else if (reset_run != 2'(RESET_RUN - 1)) begin
      reset_run <= reset_run + 2'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Block admission and beat count
  // ---------------------------------------------------------------------------

  // At LANES = 4 the first write of a block must not come before the 64th
  // read cycle of the block ahead. The write pipeline has a fixed depth, so
  // the rule holds when pops of consecutive blocks are READ_CYCLES / 2 + 1
  // cycles apart.
  localparam int ADMIT_GAP = (WORD_CYCLES > 1) ? READ_CYCLES / 2 : 0;

  logic [7:0] admit_wait;
  logic       admit;
  logic       block_last;

  assign admit      = (pop_beat != 6'd0) || (admit_wait == 8'd0);
  assign pop        = head_valid && admit;
  assign block_last = pop && (pop_beat == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_beat   <= 6'd0;
      pop_half   <= 1'b0;
      admit_wait <= 8'd0;
    end else begin
      if (pop) begin
        pop_beat <= pop_beat + 6'd1;
      end
      if (block_last) begin
        pop_half <= !pop_half;
      end
      if (block_last) begin
        admit_wait <= 8'(ADMIT_GAP);
      end else if (admit_wait != 8'd0) begin
        admit_wait <= admit_wait - 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Block tags
  // ---------------------------------------------------------------------------

  // The feeder samples the tag when the first beat is accepted at the pins.
  // Each half keeps it from that beat's pop until its next block starts.
  logic [ROWS-1:0] tag_rows  [2];
  logic            tag_start [2];
  logic            tag_load;

  assign tag_load = pop && (pop_beat == 6'd0);

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (tag_load && (pop_half == 1'(h))) begin
        tag_rows[h]  <= head_rows;
        tag_start[h] <= head_start;
      end
    end
  end

  // The rows travel with each beat through the feeder, so that the tile's
  // wr_rows pin is driven by a register beside the tile and not by a half
  // select at the hub.
  assign pop_rows   = (pop_beat == 6'd0) ? head_rows : tag_rows[pop_half];
  assign pop_slices = slices_of(pop_rows);

  // ---------------------------------------------------------------------------
  // Read sequencing
  // ---------------------------------------------------------------------------
  logic            read_start;
  logic            read_active;
  logic [7:0]      read_cycle;
  logic            read_half;
  logic [ROWS-1:0] read_rows  [2];
  logic            read_first [2];

  logic            next_active;
  logic [7:0]      next_cycle;
  logic            next_half;
  logic [TILES-1:0] next_slices;
  logic            next_issue;
  logic [5:0]      next_addr;

  assign read_start = hub_valid && (hub_beat == 6'd63);

  always_comb begin
    next_active = read_start || (read_active && (read_cycle != 8'(READ_CYCLES - 1)));
    next_cycle  = read_start ? 8'd0 : read_cycle + 8'd1;
    next_half   = read_start ? hub_half : read_half;
    next_slices = read_start ? slices_of(tag_rows[hub_half]) : slices_of(read_rows[read_half]);
    next_issue  = next_active && ((next_cycle % 8'(WORD_CYCLES)) == 8'd0);
    next_addr   = 6'(next_cycle / 8'(WORD_CYCLES));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_cycle  <= 8'd0;
      read_half   <= 1'b0;
    end else begin
      read_active <= next_active;
      if (next_active) begin
        read_cycle <= next_cycle;
        read_half  <= next_half;
      end
    end
  end

  // The read copy of the tag lives until the same half is read again, which
  // covers the tile and relayout pipelines behind the last read.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (read_start && (hub_half == 1'(h))) begin
        read_rows[h]  <= tag_rows[h];
        read_first[h] <= tag_start[h];
      end
    end
  end

  logic [5:0] read_addr;

  assign read_issue = read_active && ((read_cycle % 8'(WORD_CYCLES)) == 8'd0);
  assign read_addr  = 6'(read_cycle / 8'(WORD_CYCLES));

  // ---------------------------------------------------------------------------
  // RAM pins, with a control copy per tile
  // ---------------------------------------------------------------------------
  for (genvar t = 0; t < TILES; t++) begin : g_ram
    logic       issue_q;
    logic [5:0] addr_q;
    logic       half_q;
    logic [7:0] select_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_q <= 1'b0;
      end else begin
        issue_q <= next_issue && next_slices[t];
      end
      if (next_active) begin
        addr_q <= next_addr;
        half_q <= next_half;
      end
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic write_here;
      logic read_here;

      assign write_here = wr_load[t] && (wr_half[t] == 1'(h));
      assign read_here  = issue_q && (half_q == 1'(h));

      assign ram_ce[t][h]   = write_here || read_here;
      assign ram_we[t][h]   = write_here;
      assign ram_addr[t][h] = write_here ? wr_beat[t] : addr_q;

      assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(write_here && read_here));
    end

    // Tile read port, aligned with the RAM data
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rd_valid[t] <= 1'b0;
      end else begin
        rd_valid[t] <= read_issue;
      end
      if (read_issue) begin
        rd_beat[t]  <= addr_q;
        rd_rows[t]  <= read_rows[read_half][8*t +: 8];
        select_q    <= {8{half_q}};
      end
    end

    // One select copy for each score keeps the fan-out of the select off the
    // RAM-to-tile path.
    for (genvar u = 0; u < 8; u++) begin : g_select
      assign rd_data[t][32*u +: 32] = select_q[u] ? ram_rdata[t][1][32*u +: 32] : ram_rdata[t][0][32*u +: 32];
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) read_start |-> !read_active || (read_cycle == 8'(READ_CYCLES - 1)));

  // ---------------------------------------------------------------------------
  // Block maximum strobe
  // ---------------------------------------------------------------------------

  // Stage k holds a row end written k + 1 cycles ago at the tile pins.
  logic       bm_valid_q [TILE_BM_LATENCY];
  logic [2:0] bm_row_q   [TILE_BM_LATENCY];
  logic       bm_half_q  [TILE_BM_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bm_valid_q[0] <= 1'b0;
    end else begin
      bm_valid_q[0] <= hub_valid && (hub_beat[2:0] == 3'd7);
    end
    if (hub_valid) begin
      bm_row_q[0]  <= hub_beat[5:3];
      bm_half_q[0] <= hub_half;
    end
    for (int k = 1; k < TILE_BM_LATENCY; k++) begin
      if (!rst_n) begin
        bm_valid_q[k] <= 1'b0;
      end else begin
        bm_valid_q[k] <= bm_valid_q[k-1];
      end
      if (bm_valid_q[k-1]) begin
        bm_row_q[k]  <= bm_row_q[k-1];
        bm_half_q[k] <= bm_half_q[k-1];
      end
    end
  end

  assign bm_take  = bm_valid_q[TILE_BM_LATENCY-1];
  assign bm_row   = bm_row_q[TILE_BM_LATENCY-1];
  assign bm_rows  = tag_rows[bm_half_q[TILE_BM_LATENCY-1]];
  assign bm_start = tag_start[bm_half_q[TILE_BM_LATENCY-1]];

  // ---------------------------------------------------------------------------
  // Read pipeline behind the tile pins
  // ---------------------------------------------------------------------------

  // Stage k holds the word that was at the tile read pins k cycles ago.
  localparam int TRACK = TILE_SM_LATENCY + 1;

  logic       track_valid [TRACK];
  logic       track_last  [TRACK];
  logic [2:0] track_row   [TRACK];
  logic       track_half  [TRACK];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid[0] <= 1'b0;
    end else begin
      track_valid[0] <= read_issue;
    end
    if (read_issue) begin
      track_last[0] <= (read_addr[2:0] == 3'd7);
      track_row[0]  <= read_addr[5:3];
      track_half[0] <= read_half;
    end
    for (int k = 1; k < TRACK; k++) begin
      if (!rst_n) begin
        track_valid[k] <= 1'b0;
      end else begin
        track_valid[k] <= track_valid[k-1];
      end
      if (track_valid[k-1]) begin
        track_last[k] <= track_last[k-1];
        track_row[k]  <= track_row[k-1];
        track_half[k] <= track_half[k-1];
      end
    end
  end

  assign p_take   = track_valid[TILE_P_LATENCY];
  assign p_slices = slices_of(read_rows[track_half[TILE_P_LATENCY]]);

  assign sm_take  = track_valid[TILE_SM_LATENCY] && track_last[TILE_SM_LATENCY];
  assign sm_row   = track_row[TILE_SM_LATENCY];
  assign sm_rows  = read_rows[track_half[TILE_SM_LATENCY]];
  assign sm_start = read_first[track_half[TILE_SM_LATENCY]];

  // ---------------------------------------------------------------------------
  // Row statistics clock enable
  // ---------------------------------------------------------------------------

  // The unit runs while in reset and for 64 edges from each strobe, which
  // covers the 40 cycles to its last mx and its statistics output.
  localparam int STATS_HOLD = 63;

  logic       stats_soon;
  logic [5:0] stats_count;

  assign stats_soon = bm_valid_q[TILE_BM_LATENCY-2] ||
                      (track_valid[TILE_SM_LATENCY-1] && track_last[TILE_SM_LATENCY-1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stats_count <= 6'd0;
    end else if (stats_soon) begin
      stats_count <= 6'(STATS_HOLD);
    end else if (stats_count != 6'd0) begin
      stats_count <= stats_count - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    stats_clock_en <= !early_rst_n || stats_soon || (stats_count != 6'd0);
  end

endmodule
