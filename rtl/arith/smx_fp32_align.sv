// ============================================================================
// smx_fp32_align.sv
// Right shift of a significand with guard, round, sticky
// ============================================================================

module smx_fp32_align (
  input  logic [23:0] significand,
  input  logic [7:0]  shift,
  output logic [26:0] aligned
);

  logic [49:0] shifted;

  assign shifted = {significand, 26'h0} >> shift[4:0];

  always_comb begin
    if (shift > 8'd26) begin
      aligned = {26'h0, significand != 24'h0};
    end else begin
      aligned = {shifted[49:24], shifted[23:0] != 24'h0};
    end
  end

endmodule
