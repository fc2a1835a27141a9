# ============================================================================
# exp2.py
# Fixed-point exp2, its tables, FP32 and E4M3 outputs
# ============================================================================

from decimal import Decimal, localcontext
from fractions import Fraction
from functools import lru_cache

from . import fp32

TABLE_SIZE = 128
FRACTION_BITS = 16
RANGE_LIMIT = 256


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def _round_checked(exact, what):
    """Round a 50-digit Decimal to the nearest integer, refusing near ties."""
    floor = int(exact.to_integral_value(rounding="ROUND_FLOOR"))
    distance = exact - floor - Decimal("0.5")
    if abs(distance) < Decimal("1e-30"):
        raise ArithmeticError(f"{what}: too close to a tie to round safely")
    return floor + 1 if distance > 0 else floor


@lru_cache(maxsize=None)
def tables():
    """T[j] = round(2^(j/128) * 2^16) and S[j] = round(2^(j/128) * ln2 * 2^12)."""
    table_t = []
    table_s = []
    with localcontext() as context:
        context.prec = 50
        ln2 = Decimal(2).ln()
        for j in range(TABLE_SIZE):
            power = (ln2 * j / TABLE_SIZE).exp()
            table_t.append(_round_checked(power * 2 ** 16, f"T[{j}]"))
            table_s.append(_round_checked(power * ln2 * 2 ** 12, f"S[{j}]"))

    # Bracket each T entry with exact integer powers so that the Decimal
    # result cannot be off by one: T^128 against (2^16)^128 * 2^j.
    for j, entry in enumerate(table_t):
        target = 2 ** (16 * TABLE_SIZE + j)
        low = (2 * entry - 1) ** TABLE_SIZE
        high = (2 * entry + 1) ** TABLE_SIZE
        if not (low < target * 2 ** TABLE_SIZE < high):
            raise ArithmeticError(f"T[{j}] = {entry} fails its exact bracket")

    if table_t[0] != 65536 or table_s[0] != 2839:
        raise ArithmeticError("table ends do not match T[0] = 65536, S[0] = 2839")
    for j in range(TABLE_SIZE):
        if not 65536 <= table_t[j] < 1 << 17 or not 0 < table_s[j] < 1 << 13:
            raise ArithmeticError(f"table entry {j} out of width")
        for r in (0, 511):
            f_value = table_t[j] + ((table_s[j] * r + 2048) >> 12)
            if not 65536 <= f_value < 131072:
                raise ArithmeticError(f"F out of range at j={j}, r={r}")
    return tuple(table_t), tuple(table_s)


def check_all_f():
    """Check 65536 <= F < 131072 for every j and r."""
    table_t, table_s = tables()
    for j in range(TABLE_SIZE):
        for r in range(512):
            f_value = table_t[j] + ((table_s[j] * r + 2048) >> 12)
            if not 65536 <= f_value < 131072:
                raise ArithmeticError(f"F = {f_value} at j={j}, r={r}")
    return True


# ----------------------------------------------------------------------------
# EXP2
# ----------------------------------------------------------------------------

def fixed_argument(y_bits):
    """Y = RNE(y * 2^16), ties to even on the magnitude, then the sign."""
    magnitude = abs(fp32.value(y_bits)) * 2 ** FRACTION_BITS
    rounded = fp32.rne_int(magnitude)
    return -rounded if y_bits >> 31 else rounded


def exp2(y_bits):
    """Return (zero, n, F) with value 2^n * F / 2^16 for y <= 0 or -inf."""
    if y_bits == fp32.NEG_INF:
        return 1, 0, 65536
    if fp32.is_nan(y_bits) or y_bits == fp32.POS_INF:
        raise ValueError("exp2 argument must be -inf or finite")
    y_value = fp32.value(y_bits)
    if y_value > 0:
        raise ValueError("exp2 argument must be <= 0")
    if abs(y_value) >= RANGE_LIMIT:
        return 1, 0, 65536

    big_y = fixed_argument(y_bits)
    n = big_y >> FRACTION_BITS
    f = big_y & 0xFFFF
    j = f >> 9
    r = f & 0x1FF
    table_t, table_s = tables()
    f_value = table_t[j] + ((table_s[j] * r + 2048) >> 12)
    assert 65536 <= f_value < 131072 and -256 <= n <= 0
    return 0, n, f_value


def exp2_value(result):
    zero, n, f_value = result
    if zero:
        return Fraction(0)
    return Fraction(f_value, 2 ** 16) * Fraction(2) ** n


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def exp2_fp32(result):
    zero, n, f_value = result
    if zero or n + 127 <= 0:
        return fp32.ZERO
    return ((n + 127) << 23) | ((f_value - 65536) << 7)


def e4m3(result):
    zero, n, f_value = result
    if zero:
        return 0x00
    if n >= -6:
        q = fp32.rne_int(Fraction(f_value, 2 ** 13))
        if q == 16:
            q = 8
            n += 1
        return ((n + 7) << 3) | (q - 8)
    shift = 7 - n
    if shift >= 18:
        return 0x00
    return fp32.rne_int(Fraction(f_value, 2 ** shift))


def e4m3_units(byte):
    """E4M3 byte as an integer in units of 2^-9."""
    if byte >> 7:
        raise ValueError("numerators are never negative")
    exponent = (byte >> 3) & 0xF
    mantissa = byte & 0x7
    if exponent == 0:
        return mantissa
    return (8 + mantissa) << (exponent - 1)


def e4m3_value(byte):
    return Fraction(e4m3_units(byte), 512)
