# ============================================================================
# test_cases.py
# Committed case files against the generator
# ============================================================================

import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from smx_model import arith, cases, exp2, fp32  # noqa: E402

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"

LAYOUT = {
    "lane_vectors.hex": (4096, 18),
    "rescale_vectors.hex": (1024, 24),
    "sum_vectors.hex": (1024, 28),
    "block_in.hex": (512, 512),
    "block_cfg.hex": (8, 18),
    "block_a.hex": (512, 128),
    "block_st.hex": (512, 18),
    "block_st_count.hex": (1, 8),
}


class CaseFileTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.directory = tempfile.TemporaryDirectory()
        cls.counts = cases.generate(cls.directory.name)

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

    def test_required_lane_cases_present(self):
        rows = (Path(self.directory.name) / "lane_vectors.hex").read_text().split()
        pairs = {(int(row, 16) >> 40, (int(row, 16) >> 8) & 0xFFFFFFFF) for row in rows}
        self.assertIn((fp32.NEG_INF, fp32.NEG_INF), pairs)
        self.assertIn((fp32.POS_INF, fp32.FP32_MAX), pairs)
        self.assertIn((0x7FC00000, fp32.ONE), pairs)
        self.assertIn((0x00000001, fp32.ZERO), pairs)
        ends = set()
        below_limit = above_limit = False
        for x, mprime in pairs:
            if mprime == fp32.NEG_INF or fp32.canon(x) == fp32.NEG_INF:
                continue
            argument = arith.lane_argument(x, mprime)
            if argument == fp32.NEG_INF:
                continue
            magnitude = abs(fp32.value(argument))
            below_limit |= 255 < magnitude < 256
            above_limit |= 256 <= magnitude < 257
            if magnitude < 256:
                f = exp2.fixed_argument(argument) & 0xFFFF
                ends.add((f >> 9, f & 0x1FF))
        for corner in ((0, 0), (0, 511), (127, 0), (127, 511)):
            self.assertIn(corner, ends)
        self.assertTrue(below_limit and above_limit)

    def test_review_case_in_rescale_vectors(self):
        rows = (Path(self.directory.name) / "rescale_vectors.hex").read_text().split()
        self.assertIn(f"{cases.R13_M:08x}{cases.R13_MPRIME:08x}2d876000", rows)

    def test_stream_counts(self):
        self.assertEqual(self.counts["stats"], 512 - 8 - 9)
        count = int((CASES / "block_st_count.hex").read_text(), 16)
        self.assertEqual(count, self.counts["stats"])


if __name__ == "__main__":
    unittest.main()
