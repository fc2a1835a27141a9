// ============================================================================
// smx_row_stats.sv
// Running row maximum and sum, statistics words
// ============================================================================

module smx_row_stats
  import smx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 bm_take,
  input  logic [2:0]           bm_row,
  input  logic [TILES*32-1:0]  bm_max,
  input  logic [ROWS-1:0]      bm_rows,
  input  logic                 bm_start,

  output logic [TILES-1:0]     mx_valid,
  output logic [2:0]           mx_row,
  output logic [31:0]          mx_max,
  output logic [31:0]          mx_scale,
  output logic                 mx_masked,
  output logic                 mx_start,

  input  logic                 sm_take,
  input  logic [2:0]           sm_row,
  input  logic [TILES*16-1:0]  sm_sum,
  input  logic [TILES*32-1:0]  sm_scale,
  input  logic [TILES-1:0]     sm_masked,
  input  logic [ROWS-1:0]      sm_rows,
  input  logic                 sm_start,

  output logic                 st_valid,
  output logic [71:0]          st_data
);

  // Each pass reads the m or l of all eight tiles' rows at its collection
  // step and writes them back within sixteen cycles. A row returns to either
  // pass only after a block period (64 cycles), so neither pass needs a bypass.

  // ---------------------------------------------------------------------------
  // Row state
  // ---------------------------------------------------------------------------
  logic [31:0]     running_max [ROWS];
  logic [31:0]     running_sum [ROWS];
  logic [ROWS-1:0] max_empty;
  logic [ROWS-1:0] sum_empty;

  // ===========================================================================
  // Maximum pass
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Staging of one row index over all tiles
  // ---------------------------------------------------------------------------
  logic [31:0]      max_stage_value [TILES];
  logic [TILES-1:0] max_stage_valid;
  logic             max_stage_start;
  logic [2:0]       max_stage_index;

  always_ff @(posedge clk) begin
    if (bm_take) begin
      for (int tile = 0; tile < TILES; tile++) begin
        max_stage_value[tile] <= bm_max[32*tile +: 32];
        max_stage_valid[tile] <= bm_rows[8*tile + int'(bm_row)];
      end
      max_stage_start <= bm_start;
      max_stage_index <= bm_row;
    end
  end

  // ---------------------------------------------------------------------------
  // Collection and fetch of m
  // ---------------------------------------------------------------------------
  // The staging registers sit near their tiles. One cycle after the take,
  // their row and the m of each tile's row are copied into a local shift
  // chain, and the walk reads only its head. This keeps the tile select and
  // the 64-entry read of m off the long wires.
  logic             max_gather;
  logic [31:0]      max_collect_value [TILES];
  logic [31:0]      max_collect_old   [TILES];
  logic [TILES-1:0] max_collect_fresh;
  logic [TILES-1:0] max_collect_valid;
  logic             max_collect_start;
  logic [2:0]       max_collect_index;
  logic             max_walk;
  logic [2:0]       max_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_gather <= 1'b0;
    end else begin
      max_gather <= bm_take;
    end
  end

  always_ff @(posedge clk) begin
    if (max_gather) begin
      for (int tile = 0; tile < TILES; tile++) begin
        max_collect_value[tile] <= max_stage_value[tile];
        max_collect_old[tile]   <= running_max[{3'(tile), max_stage_index}];
        max_collect_fresh[tile] <= max_stage_start || max_empty[{3'(tile), max_stage_index}];
        max_collect_valid[tile] <= max_stage_valid[tile];
      end
      max_collect_start <= max_stage_start;
      max_collect_index <= max_stage_index;
    end else if (max_walk) begin
      for (int tile = 0; tile < TILES - 1; tile++) begin
        max_collect_value[tile] <= max_collect_value[tile+1];
        max_collect_old[tile]   <= max_collect_old[tile+1];
        max_collect_fresh[tile] <= max_collect_fresh[tile+1];
        max_collect_valid[tile] <= max_collect_valid[tile+1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tile walk
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_walk <= 1'b0;
    end else if (max_gather) begin
      max_walk <= 1'b1;
    end else if (max_walk && (max_tile == 3'd7)) begin
      max_walk <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (max_gather) begin
      max_tile <= 3'd0;
    end else if (max_walk) begin
      max_tile <= max_tile + 3'd1;
    end
  end

  logic        compare_valid;
  logic [5:0]  compare_row;
  logic [31:0] compare_block;
  logic [31:0] compare_old;
  logic        compare_fresh;
  logic        compare_row_valid;
  logic        compare_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= max_walk;
    end
  end

  always_ff @(posedge clk) begin
    if (max_walk) begin
      compare_row       <= {max_tile, max_collect_index};
      compare_block     <= max_collect_value[0];
      compare_old       <= max_collect_old[0];
      compare_fresh     <= max_collect_fresh[0];
      compare_row_valid <= max_collect_valid[0];
      compare_start     <= max_collect_start;
    end
  end

  // ---------------------------------------------------------------------------
  // New maximum
  // ---------------------------------------------------------------------------
  // Canonical FP32 values order as sign-magnitude integers, with -inf lowest.
  logic [31:0] compare_effective;
  logic        block_above;

  assign compare_effective = compare_fresh ? FP32_NEG_INF : compare_old;

  always_comb begin
    if (compare_block[31] != compare_effective[31]) begin
      block_above = compare_effective[31];
    end else if (compare_block[31]) begin
      block_above = compare_block[30:0] < compare_effective[30:0];
    end else begin
      block_above = compare_block[30:0] > compare_effective[30:0];
    end
  end

  logic        update_valid;
  logic [5:0]  update_row;
  logic [31:0] update_max;
  logic [31:0] update_old;
  logic        update_masked;
  logic        update_row_valid;
  logic        update_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      update_row       <= compare_row;
      update_max       <= block_above ? compare_block : compare_effective;
      update_old       <= compare_effective;
      update_masked    <= (compare_block == FP32_NEG_INF);
      update_row_valid <= compare_row_valid;
      update_start     <= compare_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Write of m
  // ---------------------------------------------------------------------------
  // The empty flags sit outside the per-row enables of m, so that a sequence
  // start marks every row, valid in the block or not.
  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (update_valid && update_row_valid && (update_row == 6'(row))) begin
        running_max[row] <= update_max;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_empty <= '1;
    end else if (update_valid) begin
      if (update_row_valid) begin
        max_empty[update_row] <= 1'b0;
      end else if (update_start) begin
        max_empty[update_row] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Rescale factor
  // ---------------------------------------------------------------------------
  localparam int SCALE_DEPTH = 6;

  logic        scale_enter;
  logic        difference_valid;
  logic [31:0] difference;
  logic        argument_valid;
  logic [31:0] argument;
  logic        power_valid;
  logic        power_zero;
  logic [8:0]  power_exponent;
  logic [15:0] power_fraction;
  logic [31:0] power_value;

  assign scale_enter = update_valid && update_row_valid;

  smx_fp32_sub u_difference (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (scale_enter),
    .a         (update_old),
    .b         (update_max),
    .out_valid (difference_valid),
    .y         (difference)
  );

  smx_log2e_mul u_argument (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (difference_valid),
    .a         (difference),
    .out_valid (argument_valid),
    .y         (argument)
  );

  smx_exp2 u_power (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (argument_valid),
    .y         (argument),
    .out_valid (power_valid),
    .zero      (power_zero),
    .n         (power_exponent),
    .frac      (power_fraction)
  );

  smx_exp2_fp32 u_power_fp32 (
    .zero (power_zero),
    .n    (power_exponent),
    .frac (power_fraction),
    .y    (power_value)
  );

  // Row fields beside the rescale pipeline
  logic [5:0]  scale_row    [1:SCALE_DEPTH];
  logic [31:0] scale_max    [1:SCALE_DEPTH];
  logic        scale_masked [1:SCALE_DEPTH];
  logic        scale_start  [1:SCALE_DEPTH];
  logic        scale_valid  [1:SCALE_DEPTH-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage < SCALE_DEPTH; stage++) begin
        scale_valid[stage] <= 1'b0;
      end
    end else begin
      scale_valid[1] <= scale_enter;
      for (int stage = 2; stage < SCALE_DEPTH; stage++) begin
        scale_valid[stage] <= scale_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scale_enter) begin
      scale_row[1]    <= update_row;
      scale_max[1]    <= update_max;
      scale_masked[1] <= update_masked;
      scale_start[1]  <= update_start;
    end
    for (int stage = 2; stage <= SCALE_DEPTH; stage++) begin
      if (scale_valid[stage-1]) begin
        scale_row[stage]    <= scale_row[stage-1];
        scale_max[stage]    <= scale_max[stage-1];
        scale_masked[stage] <= scale_masked[stage-1];
        scale_start[stage]  <= scale_start[stage-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // New maxima to the tiles
  // ---------------------------------------------------------------------------
  // Only rows valid in the block are sent, so a tile whose slice is idle is
  // not woken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mx_valid <= '0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        mx_valid[tile] <= power_valid && (scale_row[SCALE_DEPTH][5:3] == 3'(tile));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (power_valid) begin
      mx_row    <= scale_row[SCALE_DEPTH][2:0];
      mx_max    <= scale_max[SCALE_DEPTH];
      mx_scale  <= (scale_max[SCALE_DEPTH] == FP32_NEG_INF) ? FP32_ONE : power_value;
      mx_masked <= scale_masked[SCALE_DEPTH];
      mx_start  <= scale_start[SCALE_DEPTH];
    end
  end

  // ===========================================================================
  // Sum pass
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Staging of one row index over all tiles
  // ---------------------------------------------------------------------------
  logic [15:0]      sum_stage_value  [TILES];
  logic [31:0]      sum_stage_scale  [TILES];
  logic [TILES-1:0] sum_stage_masked;
  logic [TILES-1:0] sum_stage_valid;
  logic             sum_stage_start;
  logic [2:0]       sum_stage_index;

  always_ff @(posedge clk) begin
    if (sm_take) begin
      for (int tile = 0; tile < TILES; tile++) begin
        sum_stage_value[tile] <= sm_sum[16*tile +: 16];
        sum_stage_scale[tile] <= sm_scale[32*tile +: 32];
        sum_stage_valid[tile] <= sm_rows[8*tile + int'(sm_row)];
      end
      sum_stage_masked <= sm_masked;
      sum_stage_start  <= sm_start;
      sum_stage_index  <= sm_row;
    end
  end

  // ---------------------------------------------------------------------------
  // Collection and fetch of l
  // ---------------------------------------------------------------------------
  logic             sum_gather;
  logic [15:0]      sum_collect_value  [TILES];
  logic [31:0]      sum_collect_scale  [TILES];
  logic [31:0]      sum_collect_old    [TILES];
  logic [TILES-1:0] sum_collect_fresh;
  logic [TILES-1:0] sum_collect_masked;
  logic [TILES-1:0] sum_collect_valid;
  logic             sum_collect_start;
  logic [2:0]       sum_collect_index;
  logic             sum_walk;
  logic [2:0]       sum_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_gather <= 1'b0;
    end else begin
      sum_gather <= sm_take;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_gather) begin
      for (int tile = 0; tile < TILES; tile++) begin
        sum_collect_value[tile]  <= sum_stage_value[tile];
        sum_collect_scale[tile]  <= sum_stage_scale[tile];
        sum_collect_old[tile]    <= running_sum[{3'(tile), sum_stage_index}];
        sum_collect_fresh[tile]  <= sum_stage_start || sum_empty[{3'(tile), sum_stage_index}];
        sum_collect_masked[tile] <= sum_stage_masked[tile];
        sum_collect_valid[tile]  <= sum_stage_valid[tile];
      end
      sum_collect_start <= sum_stage_start;
      sum_collect_index <= sum_stage_index;
    end else if (sum_walk) begin
      for (int tile = 0; tile < TILES - 1; tile++) begin
        sum_collect_value[tile]  <= sum_collect_value[tile+1];
        sum_collect_scale[tile]  <= sum_collect_scale[tile+1];
        sum_collect_old[tile]    <= sum_collect_old[tile+1];
        sum_collect_fresh[tile]  <= sum_collect_fresh[tile+1];
        sum_collect_masked[tile] <= sum_collect_masked[tile+1];
        sum_collect_valid[tile]  <= sum_collect_valid[tile+1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tile walk
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_walk <= 1'b0;
    end else if (sum_gather) begin
      sum_walk <= 1'b1;
    end else if (sum_walk && (sum_tile == 3'd7)) begin
      sum_walk <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_gather) begin
      sum_tile <= 3'd0;
    end else if (sum_walk) begin
      sum_tile <= sum_tile + 3'd1;
    end
  end

  logic        product_valid;
  logic [5:0]  product_row;
  logic [31:0] product_old;
  logic        product_fresh;
  logic [15:0] product_block;
  logic [31:0] product_scale;
  logic        product_masked;
  logic        product_row_valid;
  logic        product_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sum_walk;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_walk) begin
      product_row       <= {sum_tile, sum_collect_index};
      product_old       <= sum_collect_old[0];
      product_fresh     <= sum_collect_fresh[0];
      product_block     <= sum_collect_value[0];
      product_scale     <= sum_collect_scale[0];
      product_masked    <= sum_collect_masked[0];
      product_row_valid <= sum_collect_valid[0];
      product_start     <= sum_collect_start;
    end
  end

  // ---------------------------------------------------------------------------
  // l * a, and S as FP32
  // ---------------------------------------------------------------------------
  logic        sum_enter;
  logic        decayed_valid;
  logic [31:0] decayed;

  assign sum_enter = product_valid && product_row_valid;

  smx_fp32_mul u_decay (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (sum_enter),
    .a         (product_fresh ? 32'h00000000 : product_old),
    .b         (product_scale),
    .out_valid (decayed_valid),
    .y         (decayed)
  );

  // S is at most 2^15 in units of 2^-9, so the conversion is exact.
  logic [31:0] block_fp32;

  always_comb begin
    block_fp32 = 32'h00000000;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (product_block[bit_index]) begin
        block_fp32 = {1'b0, 8'(bit_index + 118), 23'(({7'h0, product_block} << (23 - bit_index)))};
      end
    end
  end

  localparam int SUM_DEPTH = 4;

  logic [31:0] sum_block  [1:2];
  logic [5:0]  sum_row    [1:SUM_DEPTH];
  logic [31:0] sum_scale  [1:SUM_DEPTH];
  logic        sum_masked [1:SUM_DEPTH];
  logic        sum_start  [1:SUM_DEPTH];
  logic        sum_valid  [1:SUM_DEPTH-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage < SUM_DEPTH; stage++) begin
        sum_valid[stage] <= 1'b0;
      end
    end else begin
      sum_valid[1] <= sum_enter;
      for (int stage = 2; stage < SUM_DEPTH; stage++) begin
        sum_valid[stage] <= sum_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_enter) begin
      sum_block[1]  <= block_fp32;
      sum_row[1]    <= product_row;
      sum_scale[1]  <= product_scale;
      sum_masked[1] <= product_masked;
      sum_start[1]  <= product_start;
    end
    if (sum_valid[1]) begin
      sum_block[2] <= sum_block[1];
    end
    for (int stage = 2; stage <= SUM_DEPTH; stage++) begin
      if (sum_valid[stage-1]) begin
        sum_row[stage]    <= sum_row[stage-1];
        sum_scale[stage]  <= sum_scale[stage-1];
        sum_masked[stage] <= sum_masked[stage-1];
        sum_start[stage]  <= sum_start[stage-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // l' = l * a + S
  // ---------------------------------------------------------------------------
  logic        total_valid;
  logic [31:0] total;

  smx_fp32_add u_total (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (decayed_valid),
    .a         (decayed),
    .b         (sum_block[2]),
    .out_valid (total_valid),
    .y         (total)
  );

  // ---------------------------------------------------------------------------
  // Write of l
  // ---------------------------------------------------------------------------
  // The empty flag is settled at the product stage, ahead of l itself, which
  // is harmless because the row is not read again within a block period.
  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (total_valid && (sum_row[SUM_DEPTH] == 6'(row))) begin
        running_sum[row] <= total;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_empty <= '1;
    end else if (product_valid) begin
      if (product_row_valid) begin
        sum_empty[product_row] <= 1'b0;
      end else if (product_start) begin
        sum_empty[product_row] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Statistics words
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
    end else begin
      st_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid) begin
      st_data <= {sum_start[SUM_DEPTH], sum_masked[SUM_DEPTH], sum_row[SUM_DEPTH],
                  sum_scale[SUM_DEPTH], total};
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
    if (rst_n) begin
      reset_run <= 2'd0;
    end else if (reset_run != 2'(RESET_RUN - 1)) begin
      reset_run <= reset_run + 2'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  // A new row index may only be collected in the last cycle of the walk
  // before it.
  a_bm_spacing : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    max_gather |-> !(max_walk && (max_tile != 3'd7)));

  a_sm_spacing : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    sum_gather |-> !(sum_walk && (sum_tile != 3'd7)));

endmodule
