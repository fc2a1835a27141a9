// ============================================================================
// smx_fp32_mul.sv
// FP32 multiply of non-negative operands
// ============================================================================

module smx_fp32_mul (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] y
);

  // --------------------------------------------------------------------------
  // Stage 1: two half products
  // --------------------------------------------------------------------------

  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic        zero;
  logic        infinite;
  logic [9:0]  exponent_sum;

  assign a_significand = {a[30:23] != 8'h00, a[22:0]};
  assign b_significand = {b[30:23] != 8'h00, b[22:0]};

  // A zero operand wins over infinity, so 0 * inf gives +0.
  assign zero = (a[30:23] == 8'h00) || (b[30:23] == 8'h00);
  assign infinite = (a[30:23] == 8'hFF) || (b[30:23] == 8'hFF);
  assign exponent_sum = {2'b00, a[30:23]} + {2'b00, b[30:23]};

  logic        half_valid;
  logic        half_zero;
  logic        half_infinite;
  logic [9:0]  half_exponent;
  logic [35:0] half_high;
  logic [23:0] half_low;
  logic        half_sticky;
  logic [35:0] low_product;

  // The split at bit 12 of b balances the multiplier over both stages.
  assign low_product = a_significand * b_significand[11:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      half_zero <= zero;
      half_infinite <= infinite;
      half_exponent <= exponent_sum;
      half_high <= a_significand * b_significand[23:12];
      half_low <= low_product[35:12];
      half_sticky <= (low_product[11:0] != 12'h0);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: add, normalise and round
  // --------------------------------------------------------------------------

  logic [35:0] upper;
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent;
  logic [31:0] result;

  // upper holds bits 47:12 of the full product
  assign upper = half_high + {12'h000, half_low};

  // The product lies in [1, 4), so at most one place of normalisation.
  assign mantissa = upper[35] ? upper[35:12] : upper[34:11];
  assign guard = upper[35] ? upper[11] : upper[10];
  assign sticky = upper[35] ? ((upper[10:0] != 11'h0) || half_sticky) : ((upper[9:0] != 10'h0) || half_sticky);
  assign round_up = guard && (sticky || mantissa[0]);
  assign rounded = {1'b0, mantissa} + {24'h0, round_up};

  // biased exponent ea + eb - 127, kept wide so that underflow shows as <= 0
  assign exponent = half_exponent - 10'd127 + {9'h000, upper[35]} + {9'h000, rounded[24]};

  always_comb begin
    if (half_zero) begin
      result = 32'h00000000;
    end else if (half_infinite) begin
      result = 32'h7F800000;
    end else if (exponent[9] || exponent == 10'd0) begin
      result = 32'h00000000;
    end else if (exponent >= 10'd255) begin
      result = 32'h7F800000;
    end else begin
      result = {1'b0, exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= half_valid;
    end
  end

  // Results are never negative, so the sign bit needs no register.
  always_ff @(posedge clk) begin
    if (half_valid) begin
      y[30:0] <= result[30:0];
    end
  end

  assign y[31] = 1'b0;

endmodule
