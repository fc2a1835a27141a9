// ============================================================================
// smx_e4m3_round.sv
// Rounds 2^n * F / 2^16 to E4M3
// ============================================================================

module smx_e4m3_round (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic              zero,
  input  logic signed [8:0] n,
  input  logic [15:0]       frac,
  output logic              out_valid,
  output logic [7:0]        p
);

  logic [16:0] significand;

  assign significand = {1'b1, frac};

  // --------------------------------------------------------------------------
  // Normal range, n >= -6
  // --------------------------------------------------------------------------

  logic       normal_guard;
  logic       normal_sticky;
  logic [4:0] normal_q;
  logic [3:0] normal_exponent;
  logic [7:0] normal_byte;

  assign normal_guard = significand[12];
  assign normal_sticky = (significand[11:0] != 12'h0);
  assign normal_q = {1'b0, significand[16:13]} + {4'h0, normal_guard && (normal_sticky || significand[13])};

  // q = 16 carries into the exponent with a zero mantissa
  assign normal_exponent = n[3:0] + 4'd7 + {3'b000, normal_q[4]};
  assign normal_byte = {1'b0, normal_exponent, normal_q[4] ? 3'b000 : normal_q[2:0]};

  // --------------------------------------------------------------------------
  // Subnormal range, -10 <= n <= -7
  // --------------------------------------------------------------------------

  logic [1:0]  subnormal_shift;
  logic [19:0] subnormal_aligned;
  logic [2:0]  subnormal_truncated;
  logic        subnormal_guard;
  logic        subnormal_sticky;
  logic [3:0]  subnormal_q;

  // Shift 7 - n is 14 to 17 here; the fixed 14 places are taken by the bit choice.
  assign subnormal_shift = 2'(-9'sd7 - n);
  assign subnormal_aligned = {significand, 3'b000} >> subnormal_shift;
  assign subnormal_truncated = subnormal_aligned[19:17];
  assign subnormal_guard = subnormal_aligned[16];
  assign subnormal_sticky = (subnormal_aligned[15:0] != 16'h0);
  assign subnormal_q = {1'b0, subnormal_truncated} + {3'b000, subnormal_guard && (subnormal_sticky || subnormal_truncated[0])};

  // --------------------------------------------------------------------------
  // Select and register
  // --------------------------------------------------------------------------

  logic [7:0] rounded;

  always_comb begin
    if (zero || n < -9'sd10) begin
      rounded = 8'h00;
    end else if (n >= -9'sd6) begin
      rounded = normal_byte;
    end else begin
      rounded = {4'h0, subnormal_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // The sign bit of a numerator is always clear, so it needs no register.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      p[6:0] <= rounded[6:0];
    end
  end

  assign p[7] = 1'b0;

endmodule
