# ============================================================================
# test_lane.py
# Exponent lane, block sum, rescale and running sum
# ============================================================================

import math
import random
import sys
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from smx_model import arith, exp2, fp32  # noqa: E402


class NumeratorTest(unittest.TestCase):

    def test_masked_row(self):
        for x in (fp32.NEG_INF, 0x3F800000, 0x7FC00000, 0x00000001):
            self.assertEqual(arith.numerator(x, fp32.NEG_INF), 0x00)

    def test_masked_score_with_finite_maximum(self):
        for mprime in (fp32.ZERO, 0x3F800000, 0xC2C80000, 0x7F7FFFFF):
            self.assertEqual(arith.numerator(fp32.NEG_INF, mprime), 0x00)

    def test_nan_counts_as_masked(self):
        for x in (0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF):
            self.assertEqual(arith.numerator(x, 0x3F800000), 0x00)

    def test_positive_infinity_is_largest_finite(self):
        self.assertEqual(arith.numerator(fp32.POS_INF, 0x7F7FFFFF), 0x38)
        with self.assertRaises(ValueError):
            arith.numerator(fp32.POS_INF, 0x3F800000)

    def test_subnormal_scores_are_zero(self):
        for x in (0x00000001, 0x807FFFFF, 0x80000000, 0x00400000):
            self.assertEqual(arith.numerator(x, fp32.ZERO), 0x38)
            self.assertEqual(arith.numerator(x, 0x3F800000), arith.numerator(fp32.ZERO, 0x3F800000))
        self.assertEqual(arith.numerator(0x3F800000, 0x3F800000), 0x38)

    def test_overflowing_difference(self):
        self.assertEqual(arith.numerator(0xFF7FFFFF, 0x7F7FFFFF), 0x00)

    def test_against_real_exponential(self):
        rng = random.Random(11)
        for _ in range(2000):
            mprime = fp32.round_fp32(Fraction(rng.uniform(-50.0, 50.0)))
            x = fp32.round_fp32(fp32.value(mprime) - Fraction(abs(rng.gauss(0.0, 3.0))))
            p = arith.numerator(x, mprime)
            real = math.exp(float(fp32.value(x) - fp32.value(mprime)))
            if real < 2 ** -10:
                self.assertLessEqual(p, 0x01)
                continue
            quantum = 2 ** -9 if real < 2 ** -6 else 2 ** (math.floor(math.log2(real)) - 3)
            self.assertLessEqual(abs(float(exp2.e4m3_value(p)) - real), quantum * 0.5 + real * 1e-4,
                                 f"x={x:08x} m'={mprime:08x}")


class BlockSumTest(unittest.TestCase):

    def test_full_row_of_ones(self):
        self.assertEqual(arith.block_sum([0x38] * 64), 32768)

    def test_mixed_row(self):
        row = [0x00, 0x01, 0x07, 0x08, 0x2C, 0x38] + [0x00] * 58
        self.assertEqual(arith.block_sum(row), 0 + 1 + 7 + 8 + 192 + 512)


class RescaleTest(unittest.TestCase):

    def test_both_masked(self):
        self.assertEqual(arith.rescale(fp32.NEG_INF, fp32.NEG_INF), fp32.ONE)

    def test_first_finite_maximum(self):
        self.assertEqual(arith.rescale(fp32.NEG_INF, 0x40000000), fp32.ZERO)

    def test_unchanged_maximum(self):
        for m in (fp32.ZERO, 0xC1200000, 0x7F7FFFFF):
            self.assertEqual(arith.rescale(m, m), fp32.ONE)

    def test_far_below(self):
        self.assertEqual(arith.rescale(0xC3000000, 0x43000000), fp32.ZERO)


class RunningSumTest(unittest.TestCase):

    def test_start(self):
        self.assertEqual(arith.running_sum(fp32.ZERO, fp32.ZERO, 32768), 0x42800000)

    def test_separate_roundings(self):
        running, scale, block_sum = 0x4AC599F4, 0x3C497680, 16341
        product = fp32.mul(running, scale)
        self.assertEqual(arith.running_sum(running, scale, block_sum),
                         fp32.add(product, arith.sum_to_fp32(block_sum)))
        self.assertEqual(arith.running_sum(running, scale, block_sum), 0x479B914D)
        fused = fp32.round_fp32(fp32.value(running) * fp32.value(scale) + Fraction(block_sum, 512))
        self.assertEqual(fused, 0x479B914E)

    def test_add_tie_to_even(self):
        self.assertEqual(arith.running_sum(0x4B800000, fp32.ONE, 512), 0x4B800000)
        self.assertEqual(arith.running_sum(0x4B800001, fp32.ONE, 512), 0x4B800002)


if __name__ == "__main__":
    unittest.main()
