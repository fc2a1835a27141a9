# ============================================================================
# arith.py
# Exponent lane, rescale factor and running sum
# ============================================================================

from fractions import Fraction
from functools import lru_cache

from . import exp2 as exp2_unit
from . import fp32


def lane_argument(x_raw, mprime):
    """y = FP32(FP32(canon(x) - m') * LOG2E), the exp2 argument of one score."""
    x = fp32.canon(x_raw)
    if fp32.max_key(x) > fp32.max_key(mprime):
        raise ValueError(f"score {x:08x} above its row maximum {mprime:08x}")
    difference = fp32.sub(x, mprime)
    return fp32.log2e_mul(difference)


@lru_cache(maxsize=1 << 16)
def numerator(x_raw, mprime):
    """E4M3 byte p for one raw score against the canonical new maximum."""
    if not fp32.is_canonical(mprime):
        raise ValueError(f"m' {mprime:08x} is not canonical")
    if mprime == fp32.NEG_INF:
        return 0x00
    return exp2_unit.e4m3(exp2_unit.exp2(lane_argument(x_raw, mprime)))


def block_sum(bytes_of_row):
    """Exact 7.9 fixed-point sum of a row's E4M3 bytes."""
    total = sum(exp2_unit.e4m3_units(byte) for byte in bytes_of_row)
    assert 0 <= total <= 32768
    return total


def rescale(m_eff, mprime):
    """a = EXP2_FP32(EXP2(FP32(FP32(m_eff - m') * LOG2E)))."""
    if mprime == fp32.NEG_INF:
        return fp32.ONE
    difference = fp32.sub(m_eff, mprime)
    argument = fp32.log2e_mul(difference)
    return exp2_unit.exp2_fp32(exp2_unit.exp2(argument))


def sum_to_fp32(block_sum_units):
    return fp32.round_fp32(Fraction(block_sum_units, 512))


def running_sum(l_eff, scale, block_sum_units):
    """l' = FP32(FP32(l * a) + FP32(S * 2^-9))."""
    product = fp32.mul(l_eff, scale)
    return fp32.add(product, sum_to_fp32(block_sum_units))


def row_maximum(scores_raw):
    """Block maximum of canonical scores, -inf when every score is masked."""
    best = fp32.NEG_INF
    for score in scores_raw:
        best = fp32.fmax(best, fp32.canon(score))
    return best
