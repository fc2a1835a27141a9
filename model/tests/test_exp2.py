# ============================================================================
# test_exp2.py
# exp2 tables, evaluation, FP32 and E4M3 outputs
# ============================================================================

import math
import sys
import unittest
from decimal import Decimal, localcontext
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from smx_model import arith, exp2, fp32  # noqa: E402

R13_M = 0xBF8B33E9
R13_MPRIME = 0x41BE7A66


def nearest_e4m3(exact):
    """Nearest non-negative E4M3 byte by search, ties to an even mantissa."""
    best = None
    for byte in range(0x7F):
        distance = abs(exp2.e4m3_value(byte) - exact)
        if best is None or distance < best[0] or (distance == best[0] and byte % 2 == 0):
            best = (distance, byte)
    return best[1]


def argument_for(n, f):
    """FP32 y with RNE(y * 2^16) = n * 2^16 + f."""
    return fp32.round_fp32(Fraction(n * 65536 + f, 65536))


class TableTest(unittest.TestCase):

    def test_first_entries(self):
        table_t, table_s = exp2.tables()
        self.assertEqual(table_t[0], 65536)
        self.assertEqual(table_s[0], 2839)

    def test_entries_against_double(self):
        table_t, table_s = exp2.tables()
        for j in range(128):
            self.assertEqual(table_t[j], round(2 ** (j / 128) * 65536), f"T[{j}]")
            self.assertEqual(table_s[j], round(2 ** (j / 128) * math.log(2) * 4096), f"S[{j}]")

    def test_last_entries(self):
        table_t, table_s = exp2.tables()
        self.assertEqual(table_t[127], 130364)
        self.assertEqual(table_s[127], 5648)

    def test_f_range_for_every_code(self):
        self.assertTrue(exp2.check_all_f())


class Exp2Test(unittest.TestCase):

    def test_table_ends(self):
        table_t, table_s = exp2.tables()
        for j, r in ((0, 0), (0, 511), (127, 0), (127, 511)):
            f = (j << 9) | r
            zero, n, f_value = exp2.exp2(argument_for(-1, f))
            self.assertEqual((zero, n), (0, -1))
            self.assertEqual(f_value, table_t[j] + ((table_s[j] * r + 2048) >> 12))
        self.assertEqual(exp2.exp2(argument_for(-1, 0))[2], 65536)
        self.assertEqual(exp2.exp2(argument_for(-1, 0xFFFF))[2], 131069)

    def test_accuracy_over_all_codes(self):
        for f in range(0, 65536, 3):
            zero, n, f_value = exp2.exp2(argument_for(-1, f))
            exact = 2 ** (f / 65536) * 65536
            self.assertLess(abs(f_value - exact), 2.7, f"f={f}")

    def test_zero_argument_gives_one(self):
        self.assertEqual(exp2.exp2(fp32.ZERO), (0, 0, 65536))
        self.assertEqual(exp2.exp2_fp32(exp2.exp2(fp32.ZERO)), fp32.ONE)

    def test_masked_argument(self):
        self.assertEqual(exp2.exp2(fp32.NEG_INF)[0], 1)

    def test_range_limit(self):
        just_below = 0xC37FFFFF
        self.assertEqual(exp2.exp2(just_below), (0, -256, exp2.tables()[0][0] + ((2839 + 2048) >> 12)))
        self.assertEqual(exp2.exp2(0xC3800000)[0], 1)
        self.assertEqual(exp2.exp2(0xC3800001)[0], 1)

    def test_argument_rounding_ties(self):
        self.assertEqual(exp2.fixed_argument(0xB7000000), 0)
        self.assertEqual(exp2.fixed_argument(0xB7C00000), -2)
        self.assertEqual(exp2.fixed_argument(0xB8200000), -2)
        self.assertEqual(exp2.fixed_argument(0xC0C00000), -6 * 65536)


class Exp2Fp32Test(unittest.TestCase):

    def test_smallest_normal(self):
        self.assertEqual(exp2.exp2_fp32(exp2.exp2(argument_for(-126, 0))), 0x00800000)
        self.assertEqual(exp2.exp2_fp32(exp2.exp2(argument_for(-127, 0xFFFF))), 0x00000000)

    def test_mantissa_placement(self):
        zero, n, f_value = exp2.exp2(argument_for(-1, 0x8000))
        bits = exp2.exp2_fp32((zero, n, f_value))
        self.assertEqual(bits >> 23, 126)
        self.assertEqual(bits & 0x7FFFFF, (f_value - 65536) << 7)


class E4m3Test(unittest.TestCase):

    def test_against_nearest_search(self):
        for n in range(-12, 1):
            for f_value in list(range(65536, 131072, 331)) + [65536, 131071, 98304, 69632, 126976]:
                exact = Fraction(f_value, 65536) * Fraction(2) ** n
                self.assertEqual(exp2.e4m3((0, n, f_value)), nearest_e4m3(exact),
                                 f"n={n} F={f_value}")

    def test_normal_ties(self):
        self.assertEqual(exp2.e4m3((0, -1, 65536 + 4096)), 0x30)
        self.assertEqual(exp2.e4m3((0, -1, 65536 + 3 * 4096)), 0x32)
        self.assertEqual(exp2.e4m3((0, -1, 131072 - 4096)), 0x38)

    def test_subnormal_edge(self):
        self.assertEqual(exp2.e4m3((0, -10, 65536)), 0x00)
        self.assertEqual(exp2.e4m3((0, -10, 65537)), 0x01)
        self.assertEqual(exp2.e4m3((0, -9, 98304)), 0x02)
        self.assertEqual(exp2.e4m3((0, -8, 65536 + 16384)), 0x02)
        self.assertEqual(exp2.e4m3((0, -8, 65536 + 3 * 16384)), 0x04)
        self.assertEqual(exp2.e4m3((0, -7, 122880)), 0x08)
        self.assertEqual(exp2.e4m3((0, -7, 122879)), 0x07)
        self.assertEqual(exp2.e4m3((0, -11, 131071)), 0x00)
        self.assertEqual(exp2.e4m3((0, -6, 65536)), 0x08)

    def test_units(self):
        self.assertEqual(exp2.e4m3_units(0x38), 512)
        self.assertEqual(exp2.e4m3_units(0x08), 8)
        self.assertEqual(exp2.e4m3_units(0x07), 7)
        self.assertEqual(exp2.e4m3_units(0x2C), 192)


class R13Test(unittest.TestCase):

    def test_r13(self):
        scale = arith.rescale(R13_M, R13_MPRIME)
        print(f"\nR13: m = {R13_M:08X}, m' = {R13_MPRIME:08X}, a = {scale:08X} "
              f"({fp32.to_float(scale):.9e})")
        self.assertEqual(scale, 0x2D876000)

        # Compare with e^(m - m') at 50 digits. The linear step errs by at
        # most 2.7 units of 2^-16 in F and the rounding of Y by 2^-17 in the
        # argument, together below 2^-15 relative.
        with localcontext() as context:
            context.prec = 50
            exact = (Decimal(fp32.value(R13_M).numerator) / Decimal(fp32.value(R13_M).denominator)
                     - Decimal(fp32.value(R13_MPRIME).numerator)
                     / Decimal(fp32.value(R13_MPRIME).denominator)).exp()
            model = Decimal(fp32.value(scale).numerator) / Decimal(fp32.value(scale).denominator)
            relative = abs(model - exact) / exact
        print(f"R13: exact e^(m - m') = {exact:.12e}, relative error {relative:.3e}")
        self.assertLess(relative, Decimal(2) ** -15)

    def test_r13_rounds_the_difference(self):
        difference = fp32.sub(R13_M, R13_MPRIME)
        unrounded = fp32.round_fp32((fp32.value(R13_M) - fp32.value(R13_MPRIME))
                                    * fp32.value(fp32.LOG2E))
        self.assertNotEqual(fp32.log2e_mul(difference), unrounded)

    def test_rounded_difference_changes_scale(self):
        # R13's own pair differs by one ulp in y, which the 16-bit argument
        # hides, so this pair stands in for it at the output.
        m, mprime = 0xC197EB34, 0xC0769DF2
        unrounded = fp32.round_fp32((fp32.value(m) - fp32.value(mprime)) * fp32.value(fp32.LOG2E))
        self.assertEqual(exp2.exp2_fp32(exp2.exp2(unrounded)), 0x348F4800)
        self.assertEqual(arith.rescale(m, mprime), 0x348F4780)

if __name__ == "__main__":
    unittest.main()
