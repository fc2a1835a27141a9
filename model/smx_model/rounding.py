# ============================================================================
# rounding.py
# Log2e rounding fault model and its exposing blocks
# ============================================================================

import argparse
import random
from fractions import Fraction
from pathlib import Path

from . import arith, exp2, formats, fp32
from .stream import Block, StreamModel

LOG2E_SIGNIFICAND = 0xB8AA3B

FAULTS = ("guard_ignored", "sticky_inverted", "low_bit_inverted", "round_up_never")

CASES_PER_FAULT = 6
SEARCH_WINDOW = 48
LOWEST_EXPONENT = -11

BLOCKS = 2
BLOCK_LINES = BLOCKS * formats.BEATS
STATS_LINES = BLOCKS * formats.ROWS
MAXIMUM_SLOT = 63

# Row maxima of the second block, all at or above the +0 of the first so
# that each one is the row's new maximum within the sequence.
RISING_MAXIMA = (fp32.ZERO, fp32.ONE, 0x40000000, 0x41000000, 0x3F400000,
                 0x40400000, 0x41800000, 0x42000000)


# ----------------------------------------------------------------------------
# Faulty multiplier
# ----------------------------------------------------------------------------

def log2e_mul_fault(a, fault=None):
    """FP32(a * LOG2E) from the 48-bit significand product, with one rounding fault.

    This models a broken multiplier for test generation only. With fault None
    it is the exact multiplier, which the unit test holds to fp32.log2e_mul.
    """
    if fault is not None and fault not in FAULTS:
        raise ValueError(f"unknown fault {fault}")
    sign, exponent, mantissa = fp32.fields(a)
    if exponent == 0:
        return fp32.ZERO
    if exponent == 0xFF:
        return (sign << 31) | fp32.POS_INF

    product = ((1 << 23) | mantissa) * LOG2E_SIGNIFICAND
    if fault == "low_bit_inverted":
        product ^= 1 << 22
    high = product >> 22
    low_sticky = (product & ((1 << 22) - 1)) != 0
    if fault == "sticky_inverted":
        low_sticky = not low_sticky

    # Normalise
    if high >> 25:
        kept = high >> 2
        guard = (high >> 1) & 1
        sticky = (high & 1) or low_sticky
    else:
        kept = (high >> 1) & 0xFFFFFF
        guard = high & 1
        sticky = low_sticky

    # Round
    if fault == "guard_ignored":
        round_up = sticky or (kept & 1)
    elif fault == "round_up_never":
        round_up = False
    else:
        round_up = guard and (sticky or (kept & 1))
    rounded = kept + int(bool(round_up))
    result_exponent = exponent + (high >> 25) + (rounded >> 24)

    if result_exponent >= 0xFF:
        return (sign << 31) | fp32.POS_INF
    return (sign << 31) | (result_exponent << 23) | (rounded & 0x7FFFFF)


def numerator_fault(x_raw, mprime, fault):
    """p of one score when the lane's log2e multiplier carries a fault."""
    if mprime == fp32.NEG_INF:
        return 0x00
    x = fp32.canon(x_raw)
    difference = fp32.sub(x, mprime)
    if difference == fp32.NEG_INF:
        return 0x00
    return exp2.e4m3(exp2.exp2(log2e_mul_fault(difference, fault)))


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

def _rne_shift(value, shift):
    whole = value >> shift
    rest = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and whole & 1):
        whole += 1
    return whole


def _fast_e4m3(big_y, table_t, table_s):
    """Integer form of exp2.e4m3(exp2(y)) for -11 * 2^16 <= Y <= 0."""
    n = big_y >> 16
    f = big_y & 0xFFFF
    f_value = table_t[f >> 9] + ((table_s[f >> 9] * (f & 0x1FF) + 2048) >> 12)
    if n >= -6:
        q = _rne_shift(f_value, 13)
        if q == 16:
            return (n + 8) << 3
        return ((n + 7) << 3) | (q - 8)
    if 7 - n >= 18:
        return 0x00
    return _rne_shift(f_value, 7 - n)


def argument_boundaries():
    """Every Y whose E4M3 result differs from that of Y + 1."""
    table_t, table_s = exp2.tables()
    boundaries = []
    previous = _fast_e4m3(LOWEST_EXPONENT * 65536, table_t, table_s)
    for big_y in range(LOWEST_EXPONENT * 65536 + 1, 1):
        current = _fast_e4m3(big_y, table_t, table_s)
        if current != previous:
            boundaries.append(big_y - 1)
        previous = current
    return boundaries


def exposes(difference, fault):
    """True when the fault changes p for a score at this difference below m'."""
    correct = fp32.log2e_mul(difference)
    faulty = log2e_mul_fault(difference, fault)
    if correct == faulty:
        return False
    return exp2.e4m3(exp2.exp2(correct)) != exp2.e4m3(exp2.exp2(faulty))


def search(fault, wanted=CASES_PER_FAULT, window=SEARCH_WINDOW):
    """Differences d < 0 exposing one fault, spread over the E4M3 boundaries.

    Each boundary Y | Y + 1 is approached from d = (Y + 1/2) / 2^16 / log2e,
    and its FP32 neighbours within the window are tried.
    """
    boundaries = argument_boundaries()
    found = []
    stride = max(1, len(boundaries) // (4 * wanted))
    order = boundaries[::stride] + [y for k, y in enumerate(boundaries) if k % stride]
    for big_y in order:
        centre = fp32.round_fp32(Fraction(2 * big_y + 1, 2 ** 17) / fp32.value(fp32.LOG2E))
        for steps in range(-window, window + 1):
            difference = fp32.ZERO if centre == fp32.ZERO else \
                (centre & 0x80000000) | ((centre & 0x7FFFFFFF) + steps)
            if difference == fp32.ZERO or difference in found:
                continue
            if exposes(difference, fault):
                found.append(difference)
                break
        if len(found) >= wanted:
            break
    return found


def exposing_differences():
    """Differences in search order, each with the faults it exposes."""
    differences = []
    for fault in FAULTS:
        for difference in search(fault):
            if difference not in differences:
                differences.append(difference)
    return [(difference, tuple(fault for fault in FAULTS if exposes(difference, fault)))
            for difference in differences]


# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

def slot_index(i, c, u):
    """Index of the difference placed at word (i, c), column u.

    For a fixed column the 64 words of a tile take every index once, and each
    row takes every index once, so a row's maximum can go to index 63.
    """
    return 8 * c + (i + u) % 8


def score_below(rng, mprime):
    delta = Fraction(rng.getrandbits(20) + 1, 1 << 18)
    return fp32.round_fp32(fp32.value(mprime) - delta)


def block_rows(differences, maxima, rng):
    """64 x 64 scores, each row with maximum maxima[row] and the differences below it."""
    count = len(differences)
    if not 0 < count < MAXIMUM_SLOT:
        raise ValueError(f"{count} differences do not fit beside the maximum")
    scores = [[0] * formats.COLUMNS for _ in range(formats.ROWS)]
    for row in range(formats.ROWS):
        i = row % 8
        mprime = maxima[row]
        for c in range(8):
            for u in range(8):
                index = slot_index(i, c, u)
                if index == MAXIMUM_SLOT:
                    score = mprime
                else:
                    difference = differences[index % count]
                    score = fp32.add(mprime, difference) if mprime != fp32.ZERO else difference
                    if fp32.sub(score, mprime) != difference:
                        score = score_below(rng, mprime)
                scores[row][8 * c + u] = score
    return scores


def rounding_blocks(seed=5):
    rng = random.Random(seed)
    differences = [difference for difference, _ in exposing_differences()]
    first = block_rows(differences, [fp32.ZERO] * formats.ROWS, rng)
    second = block_rows(differences, [RISING_MAXIMA[row % len(RISING_MAXIMA)]
                                      for row in range(formats.ROWS)], rng)
    all_rows = (1 << formats.ROWS) - 1
    return [Block(formats.block_to_beats(first), all_rows, True),
            Block(formats.block_to_beats(second), all_rows, False)]


def coverage(blocks, fault):
    """(tile, column) places whose lane sees a score that exposes the fault."""
    places = set()
    model = StreamModel()
    for block in blocks:
        scores = formats.beats_to_block(block.beats)
        result = model.run_block(block)
        for row_result in result.rows:
            row = row_result.row
            for column, x in enumerate(scores[row]):
                if arith.numerator(x, row_result.mprime) != \
                        numerator_fault(x, row_result.mprime, fault):
                    places.add((row // 8, column % 8))
    return places


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_hex(path, values, digits):
    with open(path, "w", encoding="ascii") as handle:
        for item in values:
            handle.write(f"{item:0{digits}x}\n")


def generate(directory):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)

    blocks = rounding_blocks()
    a_beats, stats = StreamModel().run(blocks)
    if len(a_beats) != BLOCK_LINES or len(stats) != STATS_LINES:
        raise AssertionError("rounding blocks give the wrong number of outputs")
    for fault in FAULTS:
        if len(coverage(blocks, fault)) != formats.TILES * 8:
            raise AssertionError(f"{fault} is not exposed in every lane of every tile")

    write_hex(directory / "rounding_in.hex", [beat for block in blocks for beat in block.beats], 512)
    write_hex(directory / "rounding_cfg.hex",
              [formats.block_tag(block.start, block.rows) for block in blocks], 18)
    write_hex(directory / "rounding_a.hex", a_beats, 128)
    write_hex(directory / "rounding_st.hex", stats, 18)
    return {"blocks": len(blocks), "a_beats": len(a_beats), "stats": len(stats)}


def main():
    parser = argparse.ArgumentParser(description="Write the log2e rounding blocks.")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parents[2] / "tests" / "cases"))
    parser.add_argument("--list", action="store_true", help="print the differences and their faults")
    arguments = parser.parse_args()
    if arguments.list:
        for difference, faults in exposing_differences():
            argument = fp32.log2e_mul(difference)
            print(f"d {difference:08x} y {argument:08x} Y {exp2.fixed_argument(argument):8d} "
                  f"p {exp2.e4m3(exp2.exp2(argument)):02x}  {' '.join(faults)}")
        return
    counts = generate(arguments.out)
    for name, count in counts.items():
        print(f"{name:8s} {count}")


if __name__ == "__main__":
    main()
