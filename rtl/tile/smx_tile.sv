// ============================================================================
// smx_tile.sv
// One tile: row maxima, exponent lanes and row sums
// ============================================================================

module smx_tile
  import smx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         wr_valid,
  input  logic [5:0]   wr_beat,
  input  logic [255:0] wr_data,
  input  logic [7:0]   wr_rows,

  output logic         bm_valid,
  output logic [2:0]   bm_row,
  output logic [31:0]  bm_max,

  input  logic         mx_valid,
  input  logic [2:0]   mx_row,
  input  logic [31:0]  mx_max,
  input  logic [31:0]  mx_scale,
  input  logic         mx_masked,
  input  logic         mx_start,

  input  logic         rd_valid,
  input  logic [5:0]   rd_beat,
  input  logic [255:0] rd_data,
  input  logic [7:0]   rd_rows,

  output logic         p_valid,
  output logic [63:0]  p_data,

  output logic         sm_valid,
  output logic [2:0]   sm_row,
  output logic [15:0]  sm_sum,
  output logic [31:0]  sm_scale,
  output logic         sm_masked,
  output logic         sm_start
);

  // ---------------------------------------------------------------------------
  // Control and clock gate
  // ---------------------------------------------------------------------------
  logic       reset_n;
  logic       gate_enable;
  logic       gclk;
  logic       write_load;
  logic       write_valid;
  logic [5:0] write_beat;
  logic       read_load;
  logic       read_valid;
  logic [2:0] read_row;
  logic [2:0] read_column;
  logic       lane_valid;
  logic [7:0] store_write;

  // Constant 0 with eight lanes
  /* verilator lint_off UNUSEDSIGNAL */
  logic       lane_phase;
  /* verilator lint_on UNUSEDSIGNAL */

  smx_tile_ctrl u_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .wr_valid    (wr_valid),
    .wr_beat     (wr_beat),
    .wr_rows     (wr_rows),
    .rd_valid    (rd_valid),
    .rd_beat     (rd_beat),
    .rd_rows     (rd_rows),
    .mx_valid    (mx_valid),
    .mx_row      (mx_row),
    .reset_n     (reset_n),
    .gate_enable (gate_enable),
    .write_load  (write_load),
    .write_valid (write_valid),
    .write_beat  (write_beat),
    .read_load   (read_load),
    .read_valid  (read_valid),
    .read_row    (read_row),
    .read_column (read_column),
    .lane_valid  (lane_valid),
    .lane_phase  (lane_phase),
    .store_write (store_write)
  );

  smx_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // The flow stitches the chains after placement.
  assign scan_out = 4'h0;

  // ---------------------------------------------------------------------------
  // Row store
  // ---------------------------------------------------------------------------
  logic [31:0] mx_max_q;
  logic [31:0] mx_scale_q;
  logic        mx_masked_q;
  logic        mx_start_q;

  logic [31:0] store_max    [TILE_ROWS];
  logic [31:0] store_scale  [TILE_ROWS];
  logic        store_masked [TILE_ROWS];
  logic        store_start  [TILE_ROWS];

  always_ff @(posedge clk) begin
    if (mx_valid) begin
      mx_max_q    <= mx_max;
      mx_scale_q  <= mx_scale;
      mx_masked_q <= mx_masked;
      mx_start_q  <= mx_start;
    end
  end

  always_ff @(posedge gclk) begin
    for (int row = 0; row < TILE_ROWS; row++) begin
      if (store_write[row]) begin
        store_max[row]    <= mx_max_q;
        store_scale[row]  <= mx_scale_q;
        store_masked[row] <= mx_masked_q;
        store_start[row]  <= mx_start_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Boundary capture
  // ---------------------------------------------------------------------------
  // Words are captured on the ungated clock, because the first word after an
  // idle spell arrives before any enable of the tile gate could be registered.
  // The m' of the word is looked up from the pins in the same cycle. The store
  // has no bypass, because every m' is written at least 34 cycles before its
  // row's first read and never in a cycle that reads the row (a_max_fresh,
  // a_max_apart).
  logic [255:0] write_data;
  logic [255:0] read_data;
  logic [31:0]  read_max;

  always_ff @(posedge clk) begin
    if (write_load) begin
      write_data <= wr_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_data <= rd_data;
      read_max  <= store_max[rd_beat[5:3]];
    end
  end

  // The maximum pass may replace a row's a, masked and start two cycles after
  // the row's last read, before its block sum leaves the tile. They are copied
  // at the last read into one of two slots, chosen by the row's parity.
  logic [31:0] hold_scale  [2];
  logic        hold_masked [2];
  logic        hold_start  [2];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (read_load && (rd_beat[2:0] == 3'd7) && (rd_beat[3] == slot[0])) begin
        hold_scale[slot]  <= store_scale[rd_beat[5:3]];
        hold_masked[slot] <= store_masked[rd_beat[5:3]];
        hold_start[slot]  <= store_start[rd_beat[5:3]];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Block maxima
  // ---------------------------------------------------------------------------
  logic        max_valid;
  logic [2:0]  max_row;
  logic [31:0] max_value;

  smx_row_max u_row_max (
    .clk       (gclk),
    .rst_n     (reset_n),
    .in_valid  (write_valid),
    .in_beat   (write_beat),
    .in_data   (write_data),
    .out_valid (max_valid),
    .out_row   (max_row),
    .out_max   (max_value)
  );

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      bm_valid <= 1'b0;
    end else begin
      bm_valid <= max_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (max_valid) begin
      bm_row <= max_row;
      bm_max <= max_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Word pipeline beside the lanes
  // ---------------------------------------------------------------------------
  // Stage k holds the word that entered the lanes k cycles earlier, stage 0
  // being read_valid itself. The word leaves the lanes at stage ASSEMBLY and
  // its block sum at stage SUM_OUT.
  localparam int ASSEMBLY = LANE_DEPTH - 1 + WORD_CYCLES;
  localparam int SUM_OUT  = ASSEMBLY + 2;

  logic       word_valid [1:SUM_OUT];
  logic [2:0] word_row   [1:SUM_OUT];
  logic       word_first [1:ASSEMBLY];
  logic       word_last  [1:ASSEMBLY];

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      for (int stage = 1; stage <= SUM_OUT; stage++) begin
        word_valid[stage] <= 1'b0;
      end
    end else begin
      word_valid[1] <= read_valid;
      for (int stage = 2; stage <= SUM_OUT; stage++) begin
        word_valid[stage] <= word_valid[stage-1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (read_valid) begin
      word_row[1]   <= read_row;
      word_first[1] <= (read_column == 3'd0);
      word_last[1]  <= (read_column == 3'd7);
    end
    for (int stage = 2; stage <= SUM_OUT; stage++) begin
      if (word_valid[stage-1]) begin
        word_row[stage] <= word_row[stage-1];
      end
    end
    for (int stage = 2; stage <= ASSEMBLY; stage++) begin
      if (word_valid[stage-1]) begin
        word_first[stage] <= word_first[stage-1];
        word_last[stage]  <= word_last[stage-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Exponent lanes
  // ---------------------------------------------------------------------------
  // Lanes run only for rows valid in the block, so an idle lane output reads
  // as a zero byte.
  logic [8*LANES-1:0] lane_bytes;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] score;
    logic        done;
    logic [7:0]  numerator;

    if (WORD_CYCLES == 1) begin : g_direct
      assign score = read_data[32*lane +: 32];
    end else begin : g_phased
      assign score = lane_phase ? read_data[32*(LANES+lane) +: 32] : read_data[32*lane +: 32];
    end

    smx_exp_lane u_lane (
      .clk       (gclk),
      .rst_n     (reset_n),
      .in_valid  (lane_valid),
      .x         (score),
      .max       (read_max),
      .out_valid (done),
      .p         (numerator)
    );

    assign lane_bytes[8*lane +: 8] = done ? numerator : 8'h00;
  end

  logic [63:0] word_bytes;

  if (WORD_CYCLES == 1) begin : g_word_direct
    assign word_bytes = lane_bytes;
  end else begin : g_word_phased
    logic [8*LANES-1:0] first_half;

    always_ff @(posedge gclk) begin
      if (word_valid[ASSEMBLY-1]) begin
        first_half <= lane_bytes;
      end
    end

    assign word_bytes = {lane_bytes, first_half};
  end

  // ---------------------------------------------------------------------------
  // E4M3 output
  // ---------------------------------------------------------------------------
  // p_data returns to zero after each word, because the top reads it at a
  // fixed latency and a sleeping tile must present zero bytes.
  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      p_valid <= 1'b0;
      p_data  <= 64'h0;
    end else begin
      p_valid <= word_valid[ASSEMBLY];
      if (word_valid[ASSEMBLY] || p_valid) begin
        p_data <= word_valid[ASSEMBLY] ? word_bytes : 64'h0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Block sums
  // ---------------------------------------------------------------------------
  logic        sum_valid;
  logic [15:0] sum_value;

  smx_row_sum u_row_sum (
    .clk       (gclk),
    .rst_n     (reset_n),
    .in_valid  (word_valid[ASSEMBLY]),
    .in_first  (word_first[ASSEMBLY]),
    .in_last   (word_last[ASSEMBLY]),
    .in_bytes  (word_bytes),
    .out_valid (sum_valid),
    .out_sum   (sum_value)
  );

  always_ff @(posedge gclk) begin
    if (!reset_n) begin
      sm_valid <= 1'b0;
    end else begin
      sm_valid <= sum_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (sum_valid) begin
      sm_row    <= word_row[SUM_OUT];
      sm_sum    <= sum_value;
      sm_scale  <= hold_scale[word_row[SUM_OUT][0]];
      sm_masked <= hold_masked[word_row[SUM_OUT][0]];
      sm_start  <= hold_start[word_row[SUM_OUT][0]];
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // Checks start once the reset has been low at RESET_RUN edges in a row.
  // From a random start state each reset stage behind the pin can hold
  // either level, so a shorter run of lows need not be a reset. Only the
  // assertions read these registers.
  localparam int RESET_RUN = 4;

  logic [1:0] reset_run  = 2'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_run <= 2'd0;
    end else if (reset_run != 2'(RESET_RUN - 1)) begin
      reset_run <= reset_run + 2'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  // Row i's m' must be in the store before the row's first read of a block
  // and stay until its last read. A store write in cycle k is seen by lookups
  // from cycle k + 1, so no lookup of a row may fall in the cycle of its
  // store write.
  logic [TILE_ROWS-1:0] row_lookup;
  logic [TILE_ROWS-1:0] row_first;
  logic [TILE_ROWS-1:0] row_last;
  logic [TILE_ROWS-1:0] row_fresh;
  logic [TILE_ROWS-1:0] row_in_use;

  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_check_row
    assign row_lookup[row] = read_load && (rd_beat[5:3] == 3'(row));
    assign row_first[row]  = read_load && (rd_beat == 6'(8 * row)) && rd_rows[row];
    assign row_last[row]   = read_load && (rd_beat == 6'(8 * row + 7));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        row_fresh[row]  <= 1'b0;
        row_in_use[row] <= 1'b0;
      end else begin
        if (store_write[row]) begin
          row_fresh[row] <= 1'b1;
        end else if (row_last[row]) begin
          row_fresh[row] <= 1'b0;
        end
        if (row_first[row]) begin
          row_in_use[row] <= 1'b1;
        end else if (row_last[row]) begin
          row_in_use[row] <= 1'b0;
        end
      end
    end

    a_max_fresh : assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
      row_first[row] |-> row_fresh[row]);

    a_max_apart : assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
      row_lookup[row] |-> !store_write[row]);

    a_max_held : assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
      store_write[row] |-> !row_in_use[row]);
  end

  // p leaves exactly TILE_P_LATENCY cycles after its read word was at the
  // pins. The count starts from read_valid, one cycle after the pins, so that
  // no register of this check is left in the netlist.
  logic [TILE_P_LATENCY-2:0] p_expected;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p_expected <= '0;
    end else begin
      p_expected <= {p_expected[TILE_P_LATENCY-3:0], read_valid};
    end
  end

  a_p_latency : assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    p_valid == p_expected[TILE_P_LATENCY-2]);

endmodule
