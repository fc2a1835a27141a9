// ============================================================================
// smx_fp32_add.sv
// FP32 add of non-negative operands
// ============================================================================

module smx_fp32_add (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] y
);

  // --------------------------------------------------------------------------
  // Stage 1: align the smaller operand
  // --------------------------------------------------------------------------

  logic        infinite;
  logic        a_larger;
  logic [8:0]  a_minus_b;
  logic [8:0]  b_minus_a;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [26:0] a_aligned;
  logic [26:0] b_aligned;

  assign infinite = (a[30:23] == 8'hFF) || (b[30:23] == 8'hFF);
  assign a_significand = (a[30:23] != 8'h00) ? {1'b1, a[22:0]} : 24'h0;
  assign b_significand = (b[30:23] != 8'h00) ? {1'b1, b[22:0]} : 24'h0;
  assign a_minus_b = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign b_minus_a = {1'b0, b[30:23]} - {1'b0, a[30:23]};
  assign a_larger = !a_minus_b[8];

  smx_fp32_align u_align_a (
    .significand (a_significand),
    .shift       (b_minus_a[7:0]),
    .aligned     (a_aligned)
  );

  smx_fp32_align u_align_b (
    .significand (b_significand),
    .shift       (a_minus_b[7:0]),
    .aligned     (b_aligned)
  );

  logic        aligned_valid;
  logic        aligned_infinite;
  logic [7:0]  aligned_exponent;
  logic [23:0] aligned_large;
  logic [26:0] aligned_small;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      aligned_infinite <= infinite;
      aligned_exponent <= a_larger ? a[30:23] : b[30:23];
      aligned_large <= a_larger ? a_significand : b_significand;
      aligned_small <= a_larger ? b_aligned : a_aligned;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: add and round
  // --------------------------------------------------------------------------

  logic [27:0] sum;
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [8:0]  exponent;
  logic [31:0] result;

  assign sum = {1'b0, aligned_large, 3'b000} + {1'b0, aligned_small};

  // The sum of two magnitudes needs at most one place of normalisation.
  assign mantissa = sum[27] ? sum[27:4] : sum[26:3];
  assign guard = sum[27] ? sum[3] : sum[2];
  assign sticky = sum[27] ? (sum[2:0] != 3'h0) : (sum[1:0] != 2'h0);
  assign round_up = guard && (sticky || mantissa[0]);
  assign rounded = {1'b0, mantissa} + {24'h0, round_up};
  assign exponent = {1'b0, aligned_exponent} + {8'h00, sum[27]} + {8'h00, rounded[24]};

  // A zero sum has a zero exponent, and a non-zero sum of normals is never
  // below 2^-126, so no underflow check is needed.
  always_comb begin
    if (aligned_infinite || exponent >= 9'd255) begin
      result = 32'h7F800000;
    end else if (!mantissa[23]) begin
      result = 32'h00000000;
    end else begin
      result = {1'b0, exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= aligned_valid;
    end
  end

  // Results are never negative, so the sign bit needs no register.
  always_ff @(posedge clk) begin
    if (aligned_valid) begin
      y[30:0] <= result[30:0];
    end
  end

  assign y[31] = 1'b0;

endmodule
