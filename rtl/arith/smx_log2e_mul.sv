// ============================================================================
// smx_log2e_mul.sv
// FP32 multiply by log2(e), shift-and-add
// ============================================================================

module smx_log2e_mul (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] a,
  output logic        out_valid,
  output logic [31:0] y
);

  // --------------------------------------------------------------------------
  // Stage 1: exact significand product
  // --------------------------------------------------------------------------

  logic [23:0] significand;
  logic [26:0] times_5;
  logic [27:0] times_9;
  logic [47:0] product;

  assign significand = {a[30:23] != 8'h00, a[22:0]};

  // The significand of log2(e) is 0xB8AA3B. Its canonical signed digit form
  // 2^24 - 2^22 - 2^19 + 2^15 + 2^13 + 2^11 + 2^9 + 2^6 - 2^2 - 1 is grouped as
  // 2^24 - 9*2^19 + 5*2^13 + 5*2^9 + 2^6 - 5, so the term 5 is shared three
  // times and the final sum has six operands.
  assign times_5 = {3'b000, significand} + {1'b0, significand, 2'b00};
  assign times_9 = {4'h0, significand} + {1'b0, significand, 3'b000};

  // The sum is taken modulo 2^48, where the exact product always fits.
  assign product = {significand, 24'h0} - {1'b0, times_9, 19'h0} + {8'h00, times_5, 13'h0} + {12'h0, times_5, 9'h000} + {18'h0, significand, 6'h00} - {21'h0, times_5};

  logic        product_valid;
  logic        product_sign;
  logic        product_zero;
  logic        product_infinite;
  logic [7:0]  product_exponent;
  logic [25:0] product_high;
  logic        product_sticky;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      product_sign <= a[31];
      product_zero <= (a[30:23] == 8'h00);
      product_infinite <= (a[30:23] == 8'hFF);
      product_exponent <= a[30:23];
      product_high <= product[47:22];
      product_sticky <= (product[21:0] != 22'h0);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: normalise and round
  // --------------------------------------------------------------------------

  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [8:0]  exponent;
  logic [31:0] result;

  // The product lies in [1, 4), so at most one place of normalisation.
  assign mantissa = product_high[25] ? product_high[25:2] : product_high[24:1];
  assign guard = product_high[25] ? product_high[1] : product_high[0];
  assign sticky = product_high[25] ? (product_high[0] || product_sticky) : product_sticky;
  assign round_up = guard && (sticky || mantissa[0]);
  assign rounded = {1'b0, mantissa} + {24'h0, round_up};
  assign exponent = {1'b0, product_exponent} + {8'h00, product_high[25]} + {8'h00, rounded[24]};

  always_comb begin
    if (product_zero) begin
      result = 32'h00000000;
    end else if (product_infinite || exponent >= 9'd255) begin
      result = {product_sign, 31'h7F800000};
    end else begin
      result = {product_sign, exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      y <= result;
    end
  end

endmodule
