# ============================================================================
# test_rounding.py
# Log2e rounding fault model and its case files
# ============================================================================

import random
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from smx_model import arith, exp2, formats, fp32, rounding  # noqa: E402

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"

LAYOUT = {
    "rounding_in.hex": (128, 512),
    "rounding_cfg.hex": (2, 18),
    "rounding_a.hex": (128, 128),
    "rounding_st.hex": (128, 18),
}


class FaultModelTest(unittest.TestCase):

    def test_without_fault_matches_exact_multiply(self):
        rng = random.Random(11)
        patterns = [0x00000000, 0x80000000, 0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF,
                    0x3F800000, 0xBF800000, 0x3FFFFFFF, 0xC0DDCE92]
        patterns += [rng.getrandbits(32) for _ in range(5000)]
        for bits in patterns:
            if fp32.fields(bits)[1] == 0xFF:
                continue
            self.assertEqual(rounding.log2e_mul_fault(bits), fp32.log2e_mul(bits), f"{bits:08x}")

    def test_each_fault_moves_results_by_at_most_one_ulp(self):
        rng = random.Random(12)
        for fault in rounding.FAULTS:
            changed = 0
            for _ in range(2000):
                bits = (rng.getrandbits(1) << 31) | (rng.randint(100, 150) << 23) | rng.getrandbits(23)
                correct = fp32.log2e_mul(bits)
                faulty = rounding.log2e_mul_fault(bits, fault)
                self.assertLessEqual(abs((correct & 0x7FFFFFFF) - (faulty & 0x7FFFFFFF)), 1, fault)
                changed += correct != faulty
            self.assertGreater(changed, 100, fault)

    def test_unknown_fault_is_refused(self):
        with self.assertRaises(ValueError):
            rounding.log2e_mul_fault(fp32.ONE, "carry_lost")

    def test_search_finds_enough_cases_per_fault(self):
        found = rounding.exposing_differences()
        for fault in rounding.FAULTS:
            differences = [difference for difference, faults in found if fault in faults]
            self.assertGreaterEqual(len(differences), rounding.CASES_PER_FAULT, fault)
        for difference, faults in found:
            self.assertTrue(faults)
            for fault in rounding.FAULTS:
                self.assertEqual(rounding.exposes(difference, fault), fault in faults)
                exact = arith.numerator(difference, fp32.ZERO)
                self.assertEqual(exact, exp2.e4m3(exp2.exp2(fp32.log2e_mul(difference))))


class RoundingFileTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.directory = tempfile.TemporaryDirectory()
        cls.counts = rounding.generate(cls.directory.name)
        cls.blocks = rounding.rounding_blocks()

    @classmethod
    def tearDownClass(cls):
        cls.directory.cleanup()

    def test_line_counts_and_widths(self):
        for name, (lines, digits) in LAYOUT.items():
            text = (Path(self.directory.name) / name).read_text(encoding="ascii")
            rows = text.split("\n")
            self.assertEqual(rows[-1], "", name)
            self.assertEqual(len(rows) - 1, lines, name)
            for row in rows[:-1]:
                self.assertEqual(len(row), digits, name)
                int(row, 16)

    def test_committed_files_are_current(self):
        for name in LAYOUT:
            generated = (Path(self.directory.name) / name).read_bytes()
            committed = (CASES / name).read_bytes()
            self.assertEqual(generated, committed, f"{name} differs from the generator")

    def test_one_sequence_of_valid_rows(self):
        self.assertEqual([block.start for block in self.blocks], [True, False])
        for block in self.blocks:
            self.assertEqual(block.rows, (1 << 64) - 1)

    def test_row_maximum_is_the_planned_maximum(self):
        for number, block in enumerate(self.blocks):
            scores = formats.beats_to_block(block.beats)
            for row in range(formats.ROWS):
                planned = fp32.ZERO if number == 0 else \
                    rounding.RISING_MAXIMA[row % len(rounding.RISING_MAXIMA)]
                self.assertEqual(arith.row_maximum(scores[row]), planned)

    def test_every_lane_of_every_tile_sees_each_fault(self):
        for fault in rounding.FAULTS:
            places = rounding.coverage(self.blocks, fault)
            self.assertEqual(len(places), formats.TILES * 8, fault)

    def test_exact_and_faulty_outputs_differ(self):
        a_beats = [int(line, 16) for line in
                   (Path(self.directory.name) / "rounding_a.hex").read_text().split()]
        for fault in rounding.FAULTS:
            differs = 0
            for number, block in enumerate(self.blocks):
                scores = formats.beats_to_block(block.beats)
                for b in range(formats.BEATS):
                    seen = formats.a_beat_bytes(a_beats[64 * number + b], b)
                    for (row, column), byte in seen.items():
                        mprime = arith.row_maximum(scores[row])
                        differs += byte != rounding.numerator_fault(scores[row][column], mprime, fault)
            self.assertGreater(differs, 64, fault)


if __name__ == "__main__":
    unittest.main()
