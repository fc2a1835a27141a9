// ============================================================================
// smx_exp2.sv
// Fixed-point exp2 of a non-positive FP32 value
// ============================================================================

module smx_exp2 (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [31:0]       y,
  output logic              out_valid,
  output logic              zero,
  output logic signed [8:0] n,
  output logic [15:0]       frac
);

  // --------------------------------------------------------------------------
  // Stage 1: y * 2^16 to a rounded integer
  // --------------------------------------------------------------------------

  logic        underflow;
  logic [7:0]  shift;
  logic [49:0] shifted;
  logic [23:0] truncated;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] fixed;

  // -inf and every |y| >= 256 give exactly zero.
  assign underflow = (y[30:23] >= 8'd135);

  // |y| * 2^16 = significand * 2^(exponent - 134). Shifts above 25 leave less
  // than a quarter, which rounds to 0, as does y = +0.
  assign shift = 8'd134 - y[30:23];
  assign shifted = {y[30:23] != 8'h00, y[22:0], 26'h0} >> shift[4:0];

  always_comb begin
    if (shift > 8'd25 || y[30:23] == 8'h00) begin
      truncated = 24'h0;
      guard = 1'b0;
      sticky = 1'b0;
    end else begin
      truncated = shifted[49:26];
      guard = shifted[25];
      sticky = (shifted[24:0] != 25'h0);
    end
  end

  assign round_up = guard && (sticky || truncated[0]);

  // Y = -(truncated + round_up), formed as ~truncated + !round_up.
  assign fixed = {1'b1, ~truncated} + {24'h0, !round_up};

  logic        fixed_valid;
  logic        fixed_zero;
  logic [8:0]  fixed_integer;
  logic [15:0] fixed_fraction;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fixed_valid <= 1'b0;
    end else begin
      fixed_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      fixed_zero <= underflow;
      fixed_integer <= fixed[24:16];
      fixed_fraction <= fixed[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: table and linear term
  // --------------------------------------------------------------------------

  logic [15:0] base;
  logic [12:0] slope;
  logic [27:0] total;

  smx_exp2_table u_table (
    .index (fixed_fraction[15:9]),
    .base  (base),
    .slope (slope)
  );

  // T + ((S * r + 2^11) >> 12), with T taken into the product sum so that
  // one carry-propagate adder serves both additions
  assign total = {base, 12'h800} + slope * fixed_fraction[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= fixed_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fixed_valid) begin
      zero <= fixed_zero;
      n <= fixed_integer;
      frac <= total[27:12];
    end
  end

endmodule
