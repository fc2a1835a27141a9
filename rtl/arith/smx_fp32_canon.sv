// ============================================================================
// smx_fp32_canon.sv
// Score canonicalisation before maximum and exponent
// ============================================================================

module smx_fp32_canon
  import smx_pkg::*;
(
  input  logic [31:0] x,
  output logic [31:0] y
);

  logic exponent_zero;
  logic exponent_ones;
  logic mantissa_zero;

  assign exponent_zero = (x[30:23] == 8'h00);
  assign exponent_ones = (x[30:23] == 8'hFF);
  assign mantissa_zero = (x[22:0] == 23'h0);

  always_comb begin
    if (exponent_zero) begin
      y = 32'h00000000;
    end else if (exponent_ones && !mantissa_zero) begin
      y = FP32_NEG_INF;
    end else if (exponent_ones && !x[31]) begin
      y = FP32_MAX;
    end else begin
      y = x;
    end
  end

endmodule
