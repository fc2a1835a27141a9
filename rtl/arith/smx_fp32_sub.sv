// ============================================================================
// smx_fp32_sub.sv
// FP32 subtract a - b for a <= b
// ============================================================================

module smx_fp32_sub (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] y
);

  // --------------------------------------------------------------------------
  // Stage 1: align and add
  // --------------------------------------------------------------------------

  logic        infinite;
  logic        add_magnitudes;
  logic        a_larger;
  logic [8:0]  a_minus_b;
  logic [8:0]  b_minus_a;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [26:0] a_aligned;
  logic [26:0] b_aligned;
  logic [26:0] large_aligned;
  logic [26:0] small_aligned;
  logic [7:0]  large_exponent;
  logic [27:0] sum;

  // Operands are canonical, so exponent 255 only occurs as -inf. A -inf b
  // also gives -inf, so that a lane whose m' is -inf returns p = 0.
  assign infinite = (a[30:23] == 8'hFF) || (b[30:23] == 8'hFF);

  assign a_significand = (a[30:23] != 8'h00) ? {1'b1, a[22:0]} : 24'h0;
  assign b_significand = (b[30:23] != 8'h00) ? {1'b1, b[22:0]} : 24'h0;
  assign a_minus_b = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign b_minus_a = {1'b0, b[30:23]} - {1'b0, a[30:23]};

  // Both operands are aligned to the other one, and the order picks a pair
  // afterwards, so that the signs and the exponent compare stay off the
  // shifters.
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

  // With a <= b the larger magnitude is known from the signs alone, except
  // when a negative a meets a positive b and the exponents decide.
  assign add_magnitudes = a[31] ^ b[31];
  assign a_larger = add_magnitudes ? !a_minus_b[8] : a[31];
  assign large_exponent = a_larger ? a[30:23] : b[30:23];
  assign large_aligned = a_larger ? {a_significand, 3'b000} : {b_significand, 3'b000};
  assign small_aligned = a_larger ? b_aligned : a_aligned;
  assign sum = add_magnitudes ? {1'b0, large_aligned} + {1'b0, small_aligned} : {1'b0, large_aligned} - {1'b0, small_aligned};

  logic        sum_valid;
  logic        sum_infinite;
  logic [7:0]  sum_exponent;
  logic [27:0] sum_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      sum_infinite <= infinite;
      sum_exponent <= large_exponent;
      sum_value <= sum;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: normalise and round
  // --------------------------------------------------------------------------

  logic [27:0] normal [0:5];
  logic [4:0]  leading_zeros;
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent;
  logic [31:0] result;

  // leading zero normaliser
  assign normal[0] = sum_value;
  assign leading_zeros[4] = (normal[0][27:12] == 16'h0);
  assign normal[1] = leading_zeros[4] ? {normal[0][11:0], 16'h0} : normal[0];
  assign leading_zeros[3] = (normal[1][27:20] == 8'h0);
  assign normal[2] = leading_zeros[3] ? {normal[1][19:0], 8'h0} : normal[1];
  assign leading_zeros[2] = (normal[2][27:24] == 4'h0);
  assign normal[3] = leading_zeros[2] ? {normal[2][23:0], 4'h0} : normal[2];
  assign leading_zeros[1] = (normal[3][27:26] == 2'h0);
  assign normal[4] = leading_zeros[1] ? {normal[3][25:0], 2'h0} : normal[3];
  assign leading_zeros[0] = !normal[4][27];
  assign normal[5] = leading_zeros[0] ? {normal[4][26:0], 1'b0} : normal[4];

  // round to nearest even
  assign mantissa = normal[5][27:4];
  assign guard = normal[5][3];
  assign sticky = (normal[5][2:0] != 3'h0);
  assign round_up = guard && (sticky || mantissa[0]);
  assign rounded = {1'b0, mantissa} + {24'h0, round_up};

  // The exponent is kept wide and signed, so underflow shows as a value <= 0.
  assign exponent = {2'b00, sum_exponent} + 10'd1 - {5'h00, leading_zeros} + {9'h000, rounded[24]};

  always_comb begin
    if (sum_infinite) begin
      result = 32'hFF800000;
    end else if (!normal[5][27] || exponent[9] || exponent == 10'd0) begin
      result = 32'h00000000;
    end else if (exponent >= 10'd255) begin
      result = 32'hFF800000;
    end else begin
      result = {1'b1, exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      y <= result;
    end
  end

endmodule
