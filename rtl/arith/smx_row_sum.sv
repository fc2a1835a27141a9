// ============================================================================
// smx_row_sum.sv
// Exact 7.9 fixed-point sum of E4M3 bytes
// ============================================================================

module smx_row_sum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [63:0] in_bytes,
  output logic        out_valid,
  output logic [15:0] out_sum
);

  // --------------------------------------------------------------------------
  // Stage 1: decode and add one word
  // --------------------------------------------------------------------------

  logic [15:0] units [0:7];
  logic [15:0] word_total;

  // A byte with exponent E and mantissa m is (8 + m) << (E - 1) units of 2^-9,
  // or m units when E = 0. The sign bit is always clear.
  for (genvar u = 0; u < 8; u++) begin : g_decode
    logic [3:0] exponent;
    logic [2:0] mantissa;

    assign exponent = in_bytes[8*u+6 -: 4];
    assign mantissa = in_bytes[8*u+2 -: 3];
    assign units[u] = (exponent == 4'h0) ? {13'h0, mantissa} : {12'h0, 1'b1, mantissa} << (exponent - 4'd1);
  end

  assign word_total = units[0] + units[1] + units[2] + units[3] + units[4] + units[5] + units[6] + units[7];

  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic [15:0] word_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      word_first <= in_first;
      word_last <= in_last;
      word_sum <= word_total;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: accumulate the row
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (word_valid) begin
      out_sum <= word_first ? word_sum : out_sum + word_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= word_valid && word_last;
    end
  end

endmodule
