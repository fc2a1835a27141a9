// ============================================================================
// smx_row_max.sv
// Block maximum of each row as its words arrive
// ============================================================================

module smx_row_max (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [5:0]   in_beat,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [2:0]   out_row,
  output logic [31:0]  out_max
);

  // Scores are compared as order keys: the sign bit inverted for positive
  // values, all bits inverted for negative ones, so that an unsigned compare
  // gives FP32 order. -inf has the smallest key of any canonical value.

  // --------------------------------------------------------------------------
  // Stage 1: canonicalise and reduce eight to two
  // --------------------------------------------------------------------------

  logic [31:0] score [0:7];
  logic [31:0] key [0:7];
  logic [31:0] quarter [0:3];
  logic [31:0] half [0:1];

  for (genvar u = 0; u < 8; u++) begin : g_score
    smx_fp32_canon u_canon (
      .x (in_data[32*u +: 32]),
      .y (score[u])
    );
    assign key[u] = score[u][31] ? ~score[u] : {1'b1, score[u][30:0]};
  end

  for (genvar k = 0; k < 4; k++) begin : g_quarter
    assign quarter[k] = (key[2*k] > key[2*k+1]) ? key[2*k] : key[2*k+1];
  end

  for (genvar k = 0; k < 2; k++) begin : g_half
    assign half[k] = (quarter[2*k] > quarter[2*k+1]) ? quarter[2*k] : quarter[2*k+1];
  end

  logic        pair_valid;
  logic [5:0]  pair_beat;
  logic [31:0] pair_key [0:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      pair_beat <= in_beat;
      pair_key[0] <= half[0];
      pair_key[1] <= half[1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: word maximum
  // --------------------------------------------------------------------------

  logic        word_valid;
  logic [5:0]  word_beat;
  logic [31:0] word_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      word_beat <= pair_beat;
      word_key <= (pair_key[0] > pair_key[1]) ? pair_key[0] : pair_key[1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: running maximum of the row
  // --------------------------------------------------------------------------

  // A row's eight words can arrive on consecutive cycles, so this
  // compare-select must close in one cycle.
  logic [31:0] running_key;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      if (word_beat[2:0] == 3'd0 || word_key > running_key) begin
        running_key <= word_key;
      end
      out_row <= word_beat[5:3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= word_valid && (word_beat[2:0] == 3'd7);
    end
  end

  assign out_max = running_key[31] ? {1'b0, running_key[30:0]} : ~running_key;

endmodule
