# ============================================================================
# test_formats.py
# Beat, word, A-beat and statistics formats
# ============================================================================

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from smx_model import formats  # noqa: E402


def random_block(rng):
    return [[rng.getrandbits(32) for _ in range(64)] for _ in range(64)]


class ScoreBeatTest(unittest.TestCase):

    def test_lane_map_is_one_to_one(self):
        lanes = {formats.lane_of(t, u) for t in range(8) for u in range(8)}
        self.assertEqual(lanes, set(range(64)))

    def test_known_position(self):
        scores = [[0] * 64 for _ in range(64)]
        scores[26][46] = 0x12345678
        beats = formats.block_to_beats(scores)
        self.assertEqual(beats[21], 0x12345678 << (32 * 30))
        self.assertEqual(sum(1 for beat in beats if beat), 1)

    def test_round_trip(self):
        scores = random_block(random.Random(21))
        self.assertEqual(formats.beats_to_block(formats.block_to_beats(scores)), scores)

    def test_row_major_words(self):
        scores = random_block(random.Random(22))
        beats = formats.block_to_beats(scores)
        for b in (0, 7, 8, 37, 63):
            i, c = divmod(b, 8)
            words = formats.beat_to_words(beats[b], b)
            for t in range(8):
                for u in range(8):
                    self.assertEqual((words[t] >> (32 * u)) & 0xFFFFFFFF, scores[8 * t + i][8 * c + u])


class ABeatTest(unittest.TestCase):

    def test_byte_map_is_one_to_one(self):
        offsets = {formats.a_byte_offset(t, u) for t in range(8) for u in range(8)}
        self.assertEqual(offsets, set(range(0, 512, 8)))

    def test_known_position(self):
        self.assertEqual(formats.a_byte_offset(3, 6), 368)
        numerators = [[0] * 64 for _ in range(64)]
        numerators[8 * 3 + 2][8 * 5 + 6] = 0x2C
        self.assertEqual(formats.a_beat(numerators, 21), 0x2C << 368)

    def test_register_holds_four_columns_of_one_row(self):
        rng = random.Random(23)
        numerators = [[rng.randrange(0x7F) for _ in range(64)] for _ in range(64)]
        beat = formats.a_beat(numerators, 8 * 4 + 1)
        register = (beat >> (32 * 8 + 32 * 5)) & 0xFFFFFFFF
        expected = sum(numerators[8 * 5 + 4][8 + 4 + k] << (8 * k) for k in range(4))
        self.assertEqual(register, expected)

    def test_inverse(self):
        rng = random.Random(24)
        numerators = [[rng.randrange(0x7F) for _ in range(64)] for _ in range(64)]
        for b in (0, 13, 63):
            for (row, column), byte in formats.a_beat_bytes(formats.a_beat(numerators, b), b).items():
                self.assertEqual(byte, numerators[row][column])


class StatsWordTest(unittest.TestCase):

    def test_fields(self):
        word = formats.stats_word(1, 0, 45, 0x3EBC5AB2, 0x42AF1234)
        self.assertEqual(word, (1 << 71) | (45 << 64) | (0x3EBC5AB2 << 32) | 0x42AF1234)
        self.assertEqual(formats.stats_fields(word),
                         {"start": 1, "masked": 0, "row": 45, "scale": 0x3EBC5AB2,
                          "running": 0x42AF1234})

    def test_order(self):
        order = formats.stats_order()
        self.assertEqual(order[:9], [0, 8, 16, 24, 32, 40, 48, 56, 1])
        self.assertEqual(sorted(order), list(range(64)))

    def test_tag(self):
        self.assertEqual(formats.block_tag(1, 0xFF), (1 << 64) | 0xFF)


if __name__ == "__main__":
    unittest.main()
