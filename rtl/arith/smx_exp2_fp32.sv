// ============================================================================
// smx_exp2_fp32.sv
// exp2 result as an FP32 rescale factor
// ============================================================================

module smx_exp2_fp32 (
  input  logic              zero,
  input  logic signed [8:0] n,
  input  logic [15:0]       frac,
  output logic [31:0]       y
);

  logic signed [9:0] exponent;

  // n + 127 <= 0 lies below the normal range and gives +0
  assign exponent = 10'(n) + 10'sd127;

  always_comb begin
    if (zero || exponent <= 10'sd0) begin
      y = 32'h00000000;
    end else begin
      y = {1'b0, exponent[7:0], frac, 7'h00};
    end
  end

endmodule
