# ============================================================================
# test_stream.py
# Row statistics and block stream
# ============================================================================

import math
import sys
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from smx_model import arith, formats, fp32  # noqa: E402
from smx_model.stream import ALL_ROWS, Block, StreamModel  # noqa: E402


def constant_block(value_of_row, rows=ALL_ROWS, start=False):
    scores = [[value_of_row(row)] * 64 for row in range(64)]
    return Block(formats.block_to_beats(scores), rows, start)


def words_by_row(stats):
    return {formats.stats_fields(word)["row"]: formats.stats_fields(word) for word in stats}


def row_bytes(a_beats, row):
    i = row % 8
    result = []
    for c in range(8):
        found = formats.a_beat_bytes(a_beats[8 * i + c], 8 * i + c)
        result.extend(found[(row, 8 * c + u)] for u in range(8))
    return result


class RisingMaximaTest(unittest.TestCase):
    """Maxima 0, 1.0, 1.0 with S = 64, then starts on two consecutive blocks."""

    def setUp(self):
        model = StreamModel()
        blocks = [
            constant_block(lambda row: fp32.ZERO, start=True),
            constant_block(lambda row: fp32.ONE),
            constant_block(lambda row: fp32.ONE),
            constant_block(lambda row: fp32.ZERO, start=True),
            constant_block(lambda row: 0x40000000, start=True),
        ]
        self.results = [model.run_block(block) for block in blocks]

    def test_sum_of_ones(self):
        for result in self.results:
            for row in result.rows:
                self.assertEqual(row.block_sum, 32768)

    def test_second_block(self):
        word = words_by_row(self.results[1].stats)[0]
        scale = fp32.to_float(word["scale"])
        running = fp32.to_float(word["running"])
        print(f"\nR2: second block a = {word['scale']:08X} ({scale:.6f}), "
              f"l' = {word['running']:08X} ({running:.4f})")
        self.assertLess(abs(scale - math.exp(-1.0)) / math.exp(-1.0), 2 ** -15)
        self.assertAlmostEqual(running, 64 * math.exp(-1.0) + 64, delta=2e-3)
        self.assertNotEqual((word["scale"], word["running"]), (fp32.ONE, 0x43000000))
        expected = fp32.add(fp32.mul(0x42800000, word["scale"]), 0x42800000)
        self.assertEqual(word["running"], expected)

    def test_third_block(self):
        second = words_by_row(self.results[1].stats)[63]
        third = words_by_row(self.results[2].stats)[63]
        self.assertEqual(third["scale"], fp32.ONE)
        self.assertEqual(third["running"], fp32.add(second["running"], 0x42800000))
        self.assertEqual(third["start"], 0)

    def test_consecutive_starts(self):
        for result in self.results[3:]:
            for word in map(formats.stats_fields, result.stats):
                self.assertEqual(word["start"], 1)
                self.assertEqual(word["scale"], fp32.ZERO)
                self.assertEqual(word["running"], 0x42800000)


class StartWithNarrowMaskTest(unittest.TestCase):
    """A start with rows 0 to 7 valid, then all rows valid without a start."""

    def setUp(self):
        model = StreamModel()
        first = constant_block(lambda row: 0x41400000, start=True)
        narrow = constant_block(lambda row: fp32.ZERO, rows=0xFF, start=True)
        scores = [[fp32.round_fp32(Fraction(2) - Fraction(column, 16)) for column in range(64)]
                  for _ in range(64)]
        wide = Block(formats.block_to_beats(scores), ALL_ROWS, False)
        self.results = [model.run_block(block) for block in (first, narrow, wide)]
        self.scores = scores

    def test_narrow_block_emits_only_its_rows(self):
        self.assertEqual(sorted(words_by_row(self.results[1].stats)), list(range(8)))
        self.assertEqual(row_bytes(self.results[1].a_beats, 40), [0] * 64)

    def test_row_40_starts_fresh(self):
        word = words_by_row(self.results[2].stats)[40]
        bytes_40 = row_bytes(self.results[2].a_beats, 40)
        expected_bytes = [arith.numerator(x, 0x40000000) for x in self.scores[40]]
        self.assertEqual(bytes_40, expected_bytes)
        self.assertEqual(word["scale"], fp32.ZERO)
        self.assertEqual(word["running"], arith.sum_to_fp32(arith.block_sum(expected_bytes)))
        self.assertEqual(word["start"], 0)

    def test_row_0_continues(self):
        word = words_by_row(self.results[2].stats)[0]
        self.assertEqual(word["scale"], arith.rescale(fp32.ZERO, 0x40000000))
        self.assertNotEqual(word["scale"], fp32.ZERO)


class MaskedRowTest(unittest.TestCase):

    def test_fully_masked_row_keeps_statistics(self):
        model = StreamModel()
        first = model.run_block(constant_block(lambda row: fp32.ONE, start=True))
        masked = model.run_block(constant_block(
            lambda row: fp32.NEG_INF if row == 5 else fp32.ONE))
        before = words_by_row(first.stats)[5]
        word = words_by_row(masked.stats)[5]
        self.assertEqual(word["masked"], 1)
        self.assertEqual(word["scale"], fp32.ONE)
        self.assertEqual(word["running"], before["running"])
        self.assertEqual(row_bytes(masked.a_beats, 5), [0] * 64)
        self.assertEqual(words_by_row(masked.stats)[6]["masked"], 0)

    def test_masked_at_start_then_finite(self):
        model = StreamModel()
        masked = model.run_block(constant_block(lambda row: 0x7FC00000, start=True))
        word = words_by_row(masked.stats)[17]
        self.assertEqual((word["masked"], word["scale"], word["running"]),
                         (1, fp32.ONE, fp32.ZERO))
        finite = model.run_block(constant_block(lambda row: 0xC0000000))
        word = words_by_row(finite.stats)[17]
        self.assertEqual((word["masked"], word["scale"], word["running"]),
                         (0, fp32.ZERO, 0x42800000))


class SliceAndResetTest(unittest.TestCase):

    def test_invalid_slice_keeps_its_rows(self):
        model = StreamModel()
        model.run_block(constant_block(lambda row: fp32.ZERO, start=True))
        gap = model.run_block(constant_block(lambda row: 0x40400000, rows=ALL_ROWS & ~(0xFF << 16)))
        self.assertEqual(len(gap.stats), 56)
        self.assertNotIn(16, words_by_row(gap.stats))
        after = model.run_block(constant_block(lambda row: fp32.ZERO))
        word = words_by_row(after.stats)[16]
        self.assertEqual(word["scale"], fp32.ONE)
        self.assertEqual(word["running"], 0x43000000)

    def test_core_reset_empties_rows(self):
        model = StreamModel()
        model.run_block(constant_block(lambda row: 0x41000000, start=True))
        model.core_reset()
        result = model.run_block(constant_block(lambda row: fp32.ZERO))
        word = words_by_row(result.stats)[0]
        self.assertEqual((word["scale"], word["running"]), (fp32.ZERO, 0x42800000))
        self.assertEqual(row_bytes(result.a_beats, 0), [0x38] * 64)

    def test_statistics_order(self):
        result = StreamModel().run_block(constant_block(lambda row: fp32.ZERO, start=True))
        rows = [formats.stats_fields(word)["row"] for word in result.stats]
        self.assertEqual(rows, [8 * t + i for i in range(8) for t in range(8)])


if __name__ == "__main__":
    unittest.main()
