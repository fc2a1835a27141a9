// ============================================================================
// smx_tb_arith.sv
// Reference arithmetic for the testbench scoreboard
// ============================================================================

`timescale 1ns / 1ps

package smx_tb_arith;

  import smx_pkg::*;

  typedef struct packed {
    bit zero;
    int n;
    int f;
  } exp2_value_t;

  // --------------------------------------------------------------------------
  // exp2 tables
  // --------------------------------------------------------------------------
  int unsigned exp2_t [128];
  int unsigned exp2_s [128];

  // Round a positive real to the nearest integer and refuse values that sit
  // so close to a half that double precision could round them either way.
  function automatic int unsigned round_table(real value, output bit close);
    real whole;
    real part;
    whole = $floor(value);
    part  = value - whole;
    close = (part > 0.5 - 1.0e-6) && (part < 0.5 + 1.0e-6);
    return (part >= 0.5) ? int'(whole) + 1 : int'(whole);
  endfunction

  function automatic int build_tables();
    real base;
    bit  close;
    int  bad;
    bad = 0;
    for (int j = 0; j < 128; j++) begin
      base = $pow(2.0, j / 128.0);
      exp2_t[j] = round_table(base * 65536.0, close);
      bad += close;
      exp2_s[j] = round_table(base * $ln(2.0) * 4096.0, close);
      bad += close;
    end
    if (exp2_t[0] != 65536 || exp2_s[0] != 2839 || exp2_t[127] >= 131072)
      bad++;
    return bad;
  endfunction

  // --------------------------------------------------------------------------
  // FP32 helpers
  // --------------------------------------------------------------------------
  function automatic bit fp32_is_zero(bit [31:0] x);
    return x[30:23] == 8'd0;
  endfunction

  function automatic bit fp32_is_inf(bit [31:0] x);
    return x[30:23] == 8'hFF;
  endfunction

  function automatic bit [31:0] fp32_canon(bit [31:0] x);
    if (x[30:23] == 8'd0)
      return 32'h0000_0000;
    if (x[30:23] == 8'hFF && x[22:0] != 0)
      return FP32_NEG_INF;
    if (x == 32'h7F80_0000)
      return FP32_MAX;
    return x;
  endfunction

  function automatic bit [31:0] fp32_key(bit [31:0] x);
    return x[31] ? ~x : (x | 32'h8000_0000);
  endfunction

  function automatic bit [31:0] fp32_max(bit [31:0] a, bit [31:0] b);
    return (fp32_key(a) >= fp32_key(b)) ? a : b;
  endfunction

  // Value mag * 2^scale, rounded to 24 bits to nearest even, flushed below
  // 2^-126 and saturated to infinity from 2^128.
  function automatic bit [31:0] fp32_round(bit sign, bit [127:0] mag, int scale);
    int         msb;
    int         shift;
    int         biased;
    bit [127:0] kept;
    bit [127:0] rest;
    bit [127:0] half;

    if (mag == 0)
      return 32'h0000_0000;
    msb = 127;
    while (!mag[msb])
      msb--;

    shift = msb - 23;
    if (shift > 0) begin
      kept = mag >> shift;
      rest = mag & ((128'd1 << shift) - 128'd1);
      half = 128'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0]))
        kept = kept + 128'd1;
      if (kept[24]) begin
        kept = kept >> 1;
        shift++;
      end
    end else begin
      kept = mag << (-shift);
    end

    biased = scale + shift + 150;
    if (biased <= 0)
      return 32'h0000_0000;
    if (biased >= 255)
      return {sign, 8'hFF, 23'd0};
    return {sign, biased[7:0], kept[22:0]};
  endfunction

  function automatic bit [31:0] fp32_from_real(real value);
    bit [63:0]  bits;
    bit [127:0] mag;
    bits = $realtobits(value);
    if (bits[62:52] == 11'd0)
      return 32'h0000_0000;
    if (bits[62:52] == 11'h7FF)
      return {bits[63], 8'hFF, 23'd0};
    mag = {75'd0, 1'b1, bits[51:0]};
    return fp32_round(bits[63], mag, int'(bits[62:52]) - 1075);
  endfunction

  function automatic real fp32_to_real(bit [31:0] x);
    real value;
    if (fp32_is_zero(x))
      return 0.0;
    value = (8388608.0 + x[22:0]) * $pow(2.0, int'(x[30:23]) - 150);
    return x[31] ? -value : value;
  endfunction

  // --------------------------------------------------------------------------
  // FP32 add, subtract, multiply
  // --------------------------------------------------------------------------
  function automatic bit [31:0] fp32_add(bit [31:0] a, bit [31:0] b);
    bit [127:0] mag_a;
    bit [127:0] mag_b;
    bit [127:0] mag;
    bit [31:0]  swap;
    int         scale_a;
    int         scale_b;
    int         scale;
    int         diff;
    bit         sign;

    if (fp32_is_inf(a))
      return {a[31], 8'hFF, 23'd0};
    if (fp32_is_inf(b))
      return {b[31], 8'hFF, 23'd0};
    if (fp32_is_zero(a) && fp32_is_zero(b))
      return 32'h0000_0000;
    if (fp32_is_zero(a))
      return b;
    if (fp32_is_zero(b))
      return a;

    if (a[30:23] < b[30:23]) begin
      swap = a;
      a    = b;
      b    = swap;
    end
    mag_a   = {104'd0, 1'b1, a[22:0]};
    mag_b   = {104'd0, 1'b1, b[22:0]};
    scale_a = int'(a[30:23]) - 150;
    scale_b = int'(b[30:23]) - 150;
    diff    = scale_a - scale_b;

    // Far below the rounding point the smaller operand only acts as a sticky
    // bit, so a single unit in the lowest place stands in for it.
    if (diff > 60) begin
      mag_a = mag_a << 60;
      mag_b = 128'd1;
      scale = scale_a - 60;
    end else begin
      mag_a = mag_a << diff;
      scale = scale_b;
    end

    if (a[31] == b[31]) begin
      mag  = mag_a + mag_b;
      sign = a[31];
    end else if (mag_a >= mag_b) begin
      mag  = mag_a - mag_b;
      sign = a[31];
    end else begin
      mag  = mag_b - mag_a;
      sign = b[31];
    end
    return fp32_round(sign, mag, scale);
  endfunction

  function automatic bit [31:0] fp32_sub(bit [31:0] a, bit [31:0] b);
    if (a == FP32_NEG_INF)
      return FP32_NEG_INF;
    if (b == FP32_NEG_INF)
      return 32'h7F80_0000;
    return fp32_add(a, {~b[31], b[30:0]});
  endfunction

  function automatic bit [31:0] fp32_mul(bit [31:0] a, bit [31:0] b);
    bit         sign;
    bit [127:0] mag;
    sign = a[31] ^ b[31];
    if (fp32_is_inf(a) || fp32_is_inf(b)) begin
      if (fp32_is_zero(a) || fp32_is_zero(b))
        return 32'h7FC0_0000;
      return {sign, 8'hFF, 23'd0};
    end
    if (fp32_is_zero(a) || fp32_is_zero(b))
      return 32'h0000_0000;
    mag = {104'd0, 1'b1, a[22:0]} * {104'd0, 1'b1, b[22:0]};
    return fp32_round(sign, mag, int'(a[30:23]) + int'(b[30:23]) - 300);
  endfunction

  // --------------------------------------------------------------------------
  // exp2 in fixed point
  // --------------------------------------------------------------------------
  // Argument scaled by 2^16 and rounded to nearest even on the magnitude.
  function automatic int exp2_argument(bit [31:0] y);
    bit [31:0] mag;
    bit [31:0] kept;
    bit [31:0] rest;
    bit [31:0] half;
    int        shift;
    if (fp32_is_zero(y))
      return 0;
    mag   = {8'd0, 1'b1, y[22:0]};
    shift = 134 - int'(y[30:23]);
    if (shift >= 26) begin
      kept = 0;
    end else if (shift <= 0) begin
      kept = mag << (-shift);
    end else begin
      kept = mag >> shift;
      rest = mag & ((32'd1 << shift) - 32'd1);
      half = 32'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0]))
        kept = kept + 32'd1;
    end
    return y[31] ? -int'(kept) : int'(kept);
  endfunction

  function automatic exp2_value_t exp2_fixed(int big_y);
    exp2_value_t result;
    int          frac;
    int          j;
    int          r;
    result.zero = 1'b0;
    result.n    = big_y >>> 16;
    frac        = big_y & 32'h0000_FFFF;
    j           = frac >> 9;
    r           = frac & 32'h1FF;
    result.f    = int'(exp2_t[j]) + ((int'(exp2_s[j]) * r + 2048) >>> 12);
    return result;
  endfunction

  function automatic exp2_value_t exp2_eval(bit [31:0] y);
    exp2_value_t result;
    if (y == FP32_NEG_INF || y[30:23] >= 8'd135) begin
      result.zero = 1'b1;
      result.n    = 0;
      result.f    = 65536;
      return result;
    end
    return exp2_fixed(exp2_argument(y));
  endfunction

  function automatic bit [31:0] exp2_to_fp32(exp2_value_t v);
    bit [31:0] mantissa;
    if (v.zero || v.n + 127 <= 0)
      return 32'h0000_0000;
    mantissa = (v.f - 65536) << 7;
    return {1'b0, 8'(v.n + 127), mantissa[22:0]};
  endfunction

  // --------------------------------------------------------------------------
  // E4M3 and block sum units
  // --------------------------------------------------------------------------
  function automatic int round_shift(int value, int shift);
    int kept;
    int rest;
    int half;
    kept = value >>> shift;
    rest = value & ((1 << shift) - 1);
    half = 1 << (shift - 1);
    if (rest > half || (rest == half && kept[0]))
      kept++;
    return kept;
  endfunction

  function automatic bit [7:0] e4m3_round(exp2_value_t v);
    int q;
    int n;
    int shift;
    if (v.zero)
      return 8'h00;
    n = v.n;
    if (n >= -6) begin
      q = round_shift(v.f, 13);
      if (q == 16) begin
        q = 8;
        n++;
      end
      return 8'(((n + 7) << 3) | (q - 8));
    end
    shift = 7 - n;
    if (shift >= 18)
      return 8'h00;
    return 8'(round_shift(v.f, shift));
  endfunction

  function automatic int unsigned e4m3_units(bit [7:0] p);
    if (p[6:3] == 4'd0)
      return p[2:0];
    return (8 + p[2:0]) << (p[6:3] - 1);
  endfunction

  // --------------------------------------------------------------------------
  // Lane, rescale factor, running sum
  // --------------------------------------------------------------------------
  function automatic bit [31:0] lane_argument(bit [31:0] x, bit [31:0] m_new);
    return fp32_mul(fp32_sub(fp32_canon(x), m_new), LOG2E);
  endfunction

  function automatic bit [7:0] lane_value(bit [31:0] x, bit [31:0] m_new);
    if (m_new == FP32_NEG_INF)
      return 8'h00;
    return e4m3_round(exp2_eval(lane_argument(x, m_new)));
  endfunction

  function automatic bit [31:0] rescale_value(bit [31:0] m_eff, bit [31:0] m_new);
    if (m_new == FP32_NEG_INF)
      return FP32_ONE;
    return exp2_to_fp32(exp2_eval(fp32_mul(fp32_sub(m_eff, m_new), LOG2E)));
  endfunction

  function automatic bit [31:0] running_sum(bit [31:0] l, bit [31:0] a, int unsigned s);
    return fp32_add(fp32_mul(l, a), fp32_round(1'b0, 128'(s), -9));
  endfunction

endpackage
