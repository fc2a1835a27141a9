# ============================================================================
# fp32.py
# FP32 canonicalisation, rounding and operations
# ============================================================================

from fractions import Fraction

NEG_INF = 0xFF800000
POS_INF = 0x7F800000
ONE = 0x3F800000
FP32_MAX = 0x7F7FFFFF
LOG2E = 0x3FB8AA3B
ZERO = 0x00000000

MIN_NORMAL = Fraction(1, 2 ** 126)
OVERFLOW = Fraction(2 ** 128)


# ----------------------------------------------------------------------------
# Fields
# ----------------------------------------------------------------------------

def fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def is_neg_inf(bits):
    return bits == NEG_INF


def is_nan(bits):
    _, exponent, mantissa = fields(bits)
    return exponent == 0xFF and mantissa != 0


def value(bits):
    """Exact value of a finite FP32 pattern, subnormals taken as zero."""
    sign, exponent, mantissa = fields(bits)
    if exponent == 0xFF:
        raise ValueError(f"not finite: {bits:08x}")
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction((1 << 23) | mantissa) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign else magnitude


def to_float(bits):
    if bits == NEG_INF:
        return float("-inf")
    if bits == POS_INF:
        return float("inf")
    return float(value(bits))


# ----------------------------------------------------------------------------
# Rounding
# ----------------------------------------------------------------------------

def rne_int(fraction):
    """Round a non-negative rational to the nearest integer, ties to even."""
    if fraction < 0:
        raise ValueError("rne_int takes magnitudes")
    whole, rest = divmod(fraction.numerator, fraction.denominator)
    twice = 2 * rest
    if twice > fraction.denominator or (twice == fraction.denominator and whole & 1):
        whole += 1
    return whole


def round_fp32(exact):
    """Round an exact rational to FP32: RNE on 24 bits, flush below 2^-126."""
    if exact == 0:
        return ZERO
    sign = 1 if exact < 0 else 0
    magnitude = -exact if sign else exact

    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1

    significand = rne_int(magnitude / Fraction(2) ** (exponent - 23))
    if significand == 1 << 24:
        significand = 1 << 23
        exponent += 1

    if exponent < -126:
        return ZERO
    if exponent > 127:
        return NEG_INF if sign else POS_INF
    return (sign << 31) | ((exponent + 127) << 23) | (significand - (1 << 23))


def from_fraction(exact):
    return round_fp32(Fraction(exact))


# ----------------------------------------------------------------------------
# Canonical score
# ----------------------------------------------------------------------------

def canon(bits):
    """Score canonicalisation at the row maximum and at each lane."""
    bits &= 0xFFFFFFFF
    _, exponent, mantissa = fields(bits)
    if exponent == 0:
        return ZERO
    if exponent == 0xFF and mantissa != 0:
        return NEG_INF
    if bits == POS_INF:
        return FP32_MAX
    return bits


def is_canonical(bits):
    return canon(bits) == bits


def max_key(bits):
    """Integer key whose order is FP32 order on canonical values."""
    magnitude = bits & 0x7FFFFFFF
    return -magnitude if bits >> 31 else magnitude


def fmax(a, b):
    return a if max_key(a) >= max_key(b) else b


# ----------------------------------------------------------------------------
# Operations
# ----------------------------------------------------------------------------

def sub(a, b):
    """FP32(a - b) for canonical a <= b, as the exponent lane and rescale use it."""
    if is_nan(a) or is_nan(b) or a == POS_INF or b == POS_INF:
        raise ValueError("sub takes canonical operands")
    if a == NEG_INF:
        return NEG_INF
    if b == NEG_INF:
        raise ValueError("finite - (-inf) does not occur")
    return round_fp32(value(a) - value(b))


def mul(a, b):
    """FP32(a * b) for finite or -inf a and finite b."""
    if is_nan(a) or is_nan(b) or b in (NEG_INF, POS_INF):
        raise ValueError("mul takes a finite second operand")
    if a == POS_INF:
        raise ValueError("mul takes a finite or -inf first operand")
    if a == NEG_INF:
        if value(b) == 0:
            raise ValueError("-inf * 0 does not occur")
        return NEG_INF if value(b) > 0 else POS_INF
    return round_fp32(value(a) * value(b))


def add(a, b):
    """FP32(a + b) for finite operands."""
    return round_fp32(value(a) + value(b))


def log2e_mul(a):
    """FP32(a * LOG2E), exactly rounded."""
    return mul(a, LOG2E)
