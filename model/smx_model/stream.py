# ============================================================================
# stream.py
# Row statistics and block stream of smx_top
# ============================================================================

from dataclasses import dataclass, field

from . import arith, formats, fp32

ALL_ROWS = (1 << 64) - 1


@dataclass
class Block:
    beats: list
    rows: int = ALL_ROWS
    start: bool = False


@dataclass
class RowResult:
    row: int
    valid: bool
    block_max: int
    mprime: int
    scale: int
    masked: bool
    block_sum: int
    running: int


@dataclass
class BlockResult:
    a_beats: list
    stats: list
    rows: list = field(default_factory=list)


# ----------------------------------------------------------------------------
# Row statistics
# ----------------------------------------------------------------------------

class RowStatistics:
    """Running m and l of every row, with their empty flags."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.m = [fp32.NEG_INF] * formats.ROWS
        self.l = [fp32.ZERO] * formats.ROWS
        self.empty_m = [True] * formats.ROWS
        self.empty_l = [True] * formats.ROWS

    def maximum_pass(self, row, block_max, valid, start):
        m_eff = fp32.NEG_INF if (start or self.empty_m[row]) else self.m[row]
        mprime = fp32.fmax(m_eff, block_max)
        scale = arith.rescale(m_eff, mprime)
        masked = block_max == fp32.NEG_INF
        if valid:
            self.m[row] = mprime
            self.empty_m[row] = False
        elif start:
            self.empty_m[row] = True
        return mprime, scale, masked

    def sum_pass(self, row, block_sum, scale, valid, start):
        l_eff = fp32.ZERO if (start or self.empty_l[row]) else self.l[row]
        running = arith.running_sum(l_eff, scale, block_sum)
        if valid:
            self.l[row] = running
            self.empty_l[row] = False
        elif start:
            self.empty_l[row] = True
        return running


# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

class StreamModel:
    """Expected A beats and statistics words for blocks in arrival order."""

    def __init__(self):
        self.statistics = RowStatistics()

    def core_reset(self):
        self.statistics.reset()

    def run_block(self, block):
        scores = formats.beats_to_block(block.beats)
        start = bool(block.start)
        valid = [bool((block.rows >> row) & 1) for row in range(formats.ROWS)]

        # Maximum pass
        row_state = {}
        for row in formats.stats_order():
            slice_valid = (block.rows >> (8 * (row // 8))) & 0xFF
            block_max = arith.row_maximum(scores[row]) if slice_valid else fp32.NEG_INF
            row_state[row] = (block_max,) + self.statistics.maximum_pass(
                row, block_max, valid[row], start)

        # Exponent lanes
        numerators = [[0] * formats.COLUMNS for _ in range(formats.ROWS)]
        for row in range(formats.ROWS):
            if not valid[row]:
                continue
            mprime = row_state[row][1]
            numerators[row] = [arith.numerator(x, mprime) for x in scores[row]]
        a_beats = [formats.a_beat(numerators, b) for b in range(formats.BEATS)]

        # Sum pass
        stats = []
        rows = []
        for row in formats.stats_order():
            block_max, mprime, scale, masked = row_state[row]
            block_sum = arith.block_sum(numerators[row]) if valid[row] else 0
            running = self.statistics.sum_pass(row, block_sum, scale, valid[row], start)
            rows.append(RowResult(row, valid[row], block_max, mprime, scale, masked,
                                  block_sum, running))
            if valid[row]:
                stats.append(formats.stats_word(start, masked, row, scale, running))

        return BlockResult(a_beats, stats, rows)

    def run(self, blocks):
        a_beats = []
        stats = []
        for block in blocks:
            result = self.run_block(block)
            a_beats.extend(result.a_beats)
            stats.extend(result.stats)
        return a_beats, stats


def expected_outputs(blocks):
    """A beats and statistics words of a block list, from a core reset."""
    return StreamModel().run(blocks)
