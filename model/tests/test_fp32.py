# ============================================================================
# test_fp32.py
# FP32 canonicalisation, rounding and operations
# ============================================================================

import sys
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from smx_model import fp32  # noqa: E402


class CanonTest(unittest.TestCase):

    def test_subnormal_and_negative_zero(self):
        for bits in (0x00000001, 0x007FFFFF, 0x80000001, 0x807FFFFF, 0x80000000):
            self.assertEqual(fp32.canon(bits), 0x00000000, f"{bits:08x}")

    def test_nan_becomes_masked(self):
        for bits in (0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF):
            self.assertEqual(fp32.canon(bits), fp32.NEG_INF, f"{bits:08x}")

    def test_positive_infinity_becomes_largest_finite(self):
        self.assertEqual(fp32.canon(fp32.POS_INF), 0x7F7FFFFF)

    def test_normal_and_masked_unchanged(self):
        for bits in (fp32.NEG_INF, 0x3F800000, 0xBF800000, 0x00800000, 0xFF7FFFFF):
            self.assertEqual(fp32.canon(bits), bits)

    def test_max_key_order(self):
        ordered = [fp32.NEG_INF, 0xFF7FFFFF, 0xBF800000, 0x80800000, 0x00000000,
                   0x00800000, 0x3F800000, 0x7F7FFFFF]
        keys = [fp32.max_key(bits) for bits in ordered]
        self.assertEqual(keys, sorted(keys))
        self.assertEqual(len(set(keys)), len(keys))


class RoundTest(unittest.TestCase):

    def test_ties_to_even(self):
        one = Fraction(1)
        ulp = Fraction(1, 2 ** 23)
        self.assertEqual(fp32.round_fp32(one + ulp / 2), 0x3F800000)
        self.assertEqual(fp32.round_fp32(one + 3 * ulp / 2), 0x3F800002)
        self.assertEqual(fp32.round_fp32(-(one + 3 * ulp / 2)), 0xBF800002)
        self.assertEqual(fp32.round_fp32(one + ulp / 2 + Fraction(1, 2 ** 60)), 0x3F800001)

    def test_flush_after_rounding(self):
        smallest = Fraction(1, 2 ** 126)
        self.assertEqual(fp32.round_fp32(smallest), 0x00800000)
        self.assertEqual(fp32.round_fp32(smallest * (1 - Fraction(1, 2 ** 25))), 0x00800000)
        self.assertEqual(fp32.round_fp32(smallest * (1 - Fraction(1, 2 ** 23))), 0x00000000)
        self.assertEqual(fp32.round_fp32(-smallest / 2), 0x00000000)

    def test_overflow(self):
        largest = fp32.value(0x7F7FFFFF)
        half_ulp = Fraction(2) ** 103
        self.assertEqual(fp32.round_fp32(largest + half_ulp - 1), 0x7F7FFFFF)
        self.assertEqual(fp32.round_fp32(largest + half_ulp), fp32.POS_INF)
        self.assertEqual(fp32.round_fp32(-(largest + half_ulp)), fp32.NEG_INF)


class OperationTest(unittest.TestCase):

    def test_sub_with_masked_operands(self):
        self.assertEqual(fp32.sub(fp32.NEG_INF, fp32.NEG_INF), fp32.NEG_INF)
        self.assertEqual(fp32.sub(fp32.NEG_INF, 0x3F800000), fp32.NEG_INF)
        self.assertEqual(fp32.sub(0xFF7FFFFF, 0x7F7FFFFF), fp32.NEG_INF)

    def test_sub_exact_zero_is_positive(self):
        self.assertEqual(fp32.sub(0xC0490FDB, 0xC0490FDB), 0x00000000)

    def test_sub_subnormal_result_flushes(self):
        self.assertEqual(fp32.sub(0x00800000, 0x00800001), 0x00000000)

    def test_log2e_product(self):
        self.assertEqual(fp32.log2e_mul(0xBF800000), 0xBFB8AA3B)
        self.assertEqual(fp32.log2e_mul(fp32.NEG_INF), fp32.NEG_INF)
        self.assertEqual(fp32.log2e_mul(0x00000000), 0x00000000)
        self.assertEqual(fp32.log2e_mul(0xFF7FFFFF), fp32.NEG_INF)

    def test_log2e_product_is_correctly_rounded(self):
        for bits in (0xC0400000, 0xBF8B33E9, 0xC1BE7A66, 0xC2FF1234, 0xB3A00001):
            exact = fp32.value(bits) * fp32.value(fp32.LOG2E)
            result = fp32.log2e_mul(bits)
            error = abs(fp32.value(result) - exact)
            for neighbour in (result - 1, result + 1):
                self.assertLessEqual(error, abs(fp32.value(neighbour) - exact), f"{bits:08x}")

if __name__ == "__main__":
    unittest.main()
