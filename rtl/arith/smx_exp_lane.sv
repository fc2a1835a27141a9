// ============================================================================
// smx_exp_lane.sv
// One exponent lane: subtract, scale, exp2, E4M3
// ============================================================================

module smx_exp_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] x,
  input  logic [31:0] max,
  output logic        out_valid,
  output logic [7:0]  p
);

  logic [31:0] score;
  logic        difference_valid;
  logic [31:0] difference;
  logic        scaled_valid;
  logic [31:0] scaled;
  logic        power_valid;
  logic        power_zero;
  logic [8:0]  power_integer;
  logic [15:0] power_fraction;

  // canonical score
  smx_fp32_canon u_canon (
    .x (x),
    .y (score)
  );

  // d = x - m', 2 cycles; m' = -inf gives -inf and so p = 0
  smx_fp32_sub u_sub (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .a         (score),
    .b         (max),
    .out_valid (difference_valid),
    .y         (difference)
  );

  // y = d * log2(e), 2 cycles
  smx_log2e_mul u_scale (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (difference_valid),
    .a         (difference),
    .out_valid (scaled_valid),
    .y         (scaled)
  );

  // exp2(y), 2 cycles
  smx_exp2 u_exp2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (scaled_valid),
    .y         (scaled),
    .out_valid (power_valid),
    .zero      (power_zero),
    .n         (power_integer),
    .frac      (power_fraction)
  );

  // E4M3, 1 cycle
  smx_e4m3_round u_round (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (power_valid),
    .zero      (power_zero),
    .n         (power_integer),
    .frac      (power_fraction),
    .out_valid (out_valid),
    .p         (p)
  );

endmodule
