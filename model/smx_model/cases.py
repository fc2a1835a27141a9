# ============================================================================
# cases.py
# Generator of the testbench case files
# ============================================================================

import argparse
import random
from fractions import Fraction
from pathlib import Path

from . import arith, exp2, formats, fp32
from .stream import Block, StreamModel

LANE_LINES = 4096
RESCALE_LINES = 1024
SUM_LINES = 1024
STREAM_BLOCKS = 8
STATS_LINES = 512

R13_M = 0xBF8B33E9
R13_MPRIME = 0x41BE7A66

NAN_PATTERNS = (0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF)
SUBNORMAL_PATTERNS = (0x00000001, 0x007FFFFF, 0x80000001, 0x807FFFFF, 0x00400000, 0x80000000)


# ----------------------------------------------------------------------------
# Case search
# ----------------------------------------------------------------------------

def step_magnitude(bits, steps):
    """Move a non-zero FP32 pattern by a number of ulps in magnitude."""
    return (bits & 0x80000000) | ((bits & 0x7FFFFFFF) + steps)


def difference_for_argument(target):
    """Non-positive FP32 d whose exp2 argument rounds to Y = target, or None."""
    if target == 0:
        return fp32.ZERO
    guess = fp32.round_fp32(Fraction(target, 2 ** 16) / fp32.value(fp32.LOG2E))
    for distance in range(0, 400):
        for steps in (distance, -distance):
            candidate = step_magnitude(guess, steps)
            argument = fp32.log2e_mul(candidate)
            if argument != fp32.NEG_INF and abs(fp32.value(argument)) < 256 \
                    and exp2.fixed_argument(argument) == target:
                return candidate
    return None


def fraction_for_f(f_target):
    """Fraction code f whose F is f_target, else the first F above it."""
    table_t, table_s = exp2.tables()
    best = None
    for f in range(1 << 16):
        j, r = f >> 9, f & 0x1FF
        f_value = table_t[j] + ((table_s[j] * r + 2048) >> 12)
        if f_value == f_target:
            return f
        if f_value > f_target and best is None:
            best = f
    return best


def f_of(f):
    table_t, table_s = exp2.tables()
    j, r = f >> 9, f & 0x1FF
    return table_t[j] + ((table_s[j] * r + 2048) >> 12)


def boundary_differences(limit):
    """Largest |d| with |y| below limit, and the next d above it."""
    guess = fp32.round_fp32(-Fraction(limit) / fp32.value(fp32.LOG2E))
    below = guess
    while abs(fp32.value(fp32.log2e_mul(below))) >= limit:
        below = step_magnitude(below, -1)
    while abs(fp32.value(fp32.log2e_mul(step_magnitude(below, 1)))) < limit:
        below = step_magnitude(below, 1)
    return below, step_magnitude(below, 1)


def random_canonical(rng, low_exponent=100, high_exponent=150):
    sign = rng.getrandbits(1)
    exponent = rng.randint(low_exponent, high_exponent)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def score_below(rng, mprime, scale_exponent):
    """A raw score at or below m' by a random amount of about 2^scale_exponent."""
    delta = Fraction(rng.getrandbits(24) + 1, 1 << 24) * Fraction(2) ** scale_exponent
    return fp32.round_fp32(fp32.value(mprime) - delta)


# ----------------------------------------------------------------------------
# Exponent lane vectors
# ----------------------------------------------------------------------------

def lane_arguments():
    """Targeted Y values: table ends, E4M3 ties and the subnormal edge."""
    targets = []

    # Table ends
    for n in (-1, -2, -6, -7, -9, -10, -11, -17, -40):
        for j in (0, 127):
            for r in (0, 511):
                targets.append(n * 65536 + ((j << 9) | r))

    # E4M3 ties in the normal range
    for n in range(-7, 0):
        for mantissa in range(8):
            f = fraction_for_f(8192 * (8 + mantissa) + 4096)
            if f is not None:
                targets.append(n * 65536 + f)
                targets.append(n * 65536 + f - 1)
                targets.append(n * 65536 + f + 1)

    # Subnormal edge: exactly 2^-10, 1.5 * 2^-10, 1.5 * 2^-9, 2^-7 * (7.5 / 8)
    for n, f_target in ((-10, 65536), (-10, 98304), (-9, 98304), (-9, 65536 + 16384),
                        (-8, 65536 + 8192), (-7, 122880), (-11, 131070)):
        f = fraction_for_f(f_target)
        if f is None:
            continue
        for offset in (-1, 0, 1):
            targets.append(n * 65536 + f + offset)

    # Smallest arguments and the rounding of Y itself
    targets.extend([0, -1, -2, -3, -511, -512, -513, -65535, -65536])
    return targets


def lane_vectors(rng):
    vectors = []

    def add(x_raw, mprime):
        vectors.append((x_raw & 0xFFFFFFFF, mprime, arith.numerator(x_raw, mprime)))

    # Masked and special scores
    add(fp32.NEG_INF, fp32.NEG_INF)
    for mprime in (fp32.ZERO, fp32.ONE, 0xC1200000, fp32.FP32_MAX, 0x00800000):
        add(fp32.NEG_INF, mprime)
        for pattern in NAN_PATTERNS:
            add(pattern, mprime)
    for pattern in NAN_PATTERNS:
        add(pattern, fp32.NEG_INF)
    add(fp32.POS_INF, fp32.FP32_MAX)
    add(fp32.FP32_MAX, fp32.FP32_MAX)
    add(0xFF7FFFFF, fp32.FP32_MAX)
    add(0xC2000000, fp32.FP32_MAX)
    for mprime in (fp32.ZERO, fp32.ONE, 0x3F000000, 0x40000000, 0x00800000):
        for pattern in SUBNORMAL_PATTERNS:
            add(pattern, mprime)
    add(0x80800000, fp32.ZERO)
    add(0x80800000, 0x00800000)

    # Targeted arguments against m' = 0 and against a shifted maximum
    for target in lane_arguments():
        difference = difference_for_argument(target)
        if difference is None:
            continue
        add(difference, fp32.ZERO)
        shifted = fp32.add(difference, 0x41000000)
        if fp32.sub(shifted, 0x41000000) == difference:
            add(shifted, 0x41000000)

    # Both sides of |y| = 256, and the largest difference that still overflows
    below, above = boundary_differences(256)
    for difference in (step_magnitude(below, -1), below, above, step_magnitude(above, 1)):
        add(difference, fp32.ZERO)
    add(0xFF7FFFFF, 0x7F7FFFFF)
    add(0xFF000000, 0x7F000000)

    # Random scores at several distances below a random maximum
    while len(vectors) < LANE_LINES - 512:
        mprime = random_canonical(rng)
        scale_exponent = rng.choice((-24, -12, -6, -3, -1, 0, 1, 2, 3, 5, 8))
        scale_exponent += max(0, ((mprime >> 23) & 0xFF) - 127 - 20)
        add(score_below(rng, mprime, scale_exponent), mprime)

    # Random raw patterns against a maximum at or above them
    while len(vectors) < LANE_LINES:
        x_raw = rng.getrandbits(32)
        floor = fp32.canon(x_raw)
        choice = rng.randrange(3)
        if choice == 0 or floor == fp32.NEG_INF:
            mprime = floor if floor != fp32.NEG_INF else random_canonical(rng)
        elif choice == 1:
            mprime = fp32.FP32_MAX
        else:
            mprime = random_canonical(rng, 0, 254)
            if fp32.max_key(mprime) < fp32.max_key(floor):
                mprime = floor
        add(x_raw, mprime)

    return vectors[:LANE_LINES]


# ----------------------------------------------------------------------------
# Rescale vectors
# ----------------------------------------------------------------------------

def rescale_vectors(rng):
    vectors = []

    def add(m_eff, mprime):
        vectors.append((m_eff, mprime, arith.rescale(m_eff, mprime)))

    # Sequence start, all masked, equal maxima
    add(fp32.NEG_INF, fp32.NEG_INF)
    for mprime in (fp32.ZERO, fp32.ONE, 0xC2C80000, fp32.FP32_MAX, 0xFF7FFFFF):
        add(fp32.NEG_INF, mprime)
        add(mprime, mprime)
    add(R13_M, R13_MPRIME)
    add(0xC197EB34, 0xC0769DF2)
    add(0xFF7FFFFF, fp32.FP32_MAX)

    # Normal limit of the result and the |y| = 256 boundary
    for limit_target in (-126 * 65536, -127 * 65536):
        for offset in (-2, -1, 0, 1, 2):
            difference = difference_for_argument(limit_target + offset)
            if difference is not None:
                add(difference, fp32.ZERO)
    below, above = boundary_differences(256)
    add(below, fp32.ZERO)
    add(above, fp32.ZERO)

    # Table ends
    for n in (-1, -3, -20, -126):
        for j in (0, 127):
            for r in (0, 511):
                difference = difference_for_argument(n * 65536 + ((j << 9) | r))
                if difference is not None:
                    add(difference, fp32.ZERO)

    # Random pairs
    while len(vectors) < RESCALE_LINES:
        mprime = random_canonical(rng)
        scale_exponent = rng.choice((-20, -8, -2, 0, 2, 4, 6, 8))
        scale_exponent += max(0, ((mprime >> 23) & 0xFF) - 127 - 20)
        add(score_below(rng, mprime, scale_exponent), mprime)

    return vectors[:RESCALE_LINES]


# ----------------------------------------------------------------------------
# Running sum vectors
# ----------------------------------------------------------------------------

def random_scale(rng):
    y_target = -rng.randrange(0, 40 * 65536)
    difference = difference_for_argument(y_target)
    if difference is None:
        return fp32.ONE
    return arith.rescale(difference, fp32.ZERO)


def sum_vectors(rng):
    vectors = []

    def add(running, scale, block_sum):
        vectors.append((running, scale, block_sum, arith.running_sum(running, scale, block_sum)))

    # Start values and limits
    for block_sum in (0, 1, 511, 512, 32767, 32768):
        add(fp32.ZERO, fp32.ONE, block_sum)
        add(fp32.ZERO, fp32.ZERO, block_sum)
        add(fp32.FP32_MAX, fp32.ONE, block_sum)
        add(0x42800000, fp32.ZERO, block_sum)
        add(0x0C800000, 0x00800000, block_sum)
    add(0x00800000, fp32.ONE, 0)
    add(0x3F800001, 0x3F7FFF80, 0)

    # Ties of the add, to even and away
    for exponent in range(17, 31):
        half_ulp_units = 1 << (exponent - 15)
        if half_ulp_units > 32768:
            break
        for mantissa in (0, 1, 2, 3, 0x7FFFFE, 0x7FFFFF):
            running = ((exponent + 127) << 23) | mantissa
            add(running, fp32.ONE, half_ulp_units)
            add(running, fp32.ONE, 3 * half_ulp_units if 3 * half_ulp_units <= 32768 else 1)

    # Random values in the range a row reaches
    while len(vectors) < SUM_LINES:
        running = fp32.round_fp32(Fraction(rng.getrandbits(30), 1 << rng.randint(9, 30)))
        add(running, random_scale(rng), rng.randint(0, 32768))

    return vectors[:SUM_LINES]


# ----------------------------------------------------------------------------
# Block stream
# ----------------------------------------------------------------------------

def block_scores(rng, level, masked_share):
    """64 x 64 raw scores around a per-row level with some masked entries."""
    scores = []
    for row in range(formats.ROWS):
        top = level[row]
        row_scores = []
        for _ in range(formats.COLUMNS):
            if rng.random() < masked_share:
                row_scores.append(fp32.NEG_INF)
            else:
                spread = rng.choice((0.25, 1.0, 3.0, 8.0))
                row_scores.append(fp32.round_fp32(Fraction(top) - Fraction(abs(rng.gauss(0, spread)))))
        scores.append(row_scores)
    return scores


def stream_blocks(rng):
    base = [rng.uniform(-6.0, 6.0) for _ in range(formats.ROWS)]
    all_rows = (1 << 64) - 1
    slice_2 = 0xFF << 16
    slice_5 = 0xFF << 40
    blocks = []

    for number in range(STREAM_BLOCKS):
        rise = 0.75 * min(number, 2)
        level = [value + rise for value in base]
        scores = block_scores(rng, level, 0.08)
        rows = all_rows
        start = number in (0, 5)

        if number == 0:
            scores[9] = [fp32.NEG_INF] * formats.COLUMNS
        if number == 1:
            scores[13] = [fp32.NEG_INF] * formats.COLUMNS
            scores[14][5] = fp32.round_fp32(Fraction(level[14]) + 2)
        if number == 2:
            scores[14][60] = fp32.round_fp32(Fraction(level[14]) + 3)
        if number == 3:
            rows = all_rows & ~slice_2
        if number == 4:
            scores[20][0:6] = list(SUBNORMAL_PATTERNS)
            scores[21][3] = fp32.POS_INF
            scores[22][7] = NAN_PATTERNS[0]
            scores[22][8] = NAN_PATTERNS[2]
            scores[23] = [NAN_PATTERNS[number % 4]] * formats.COLUMNS
            scores[24] = [fp32.ZERO] * formats.COLUMNS
        if number == 5:
            rows = all_rows & ~slice_5 & ~(1 << 3)
        if number == 7:
            scores[33] = [fp32.NEG_INF] * formats.COLUMNS
            scores[40][0:32] = [fp32.NEG_INF] * 32

        blocks.append(Block(formats.block_to_beats(scores), rows, start))
    return blocks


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
    exp2.check_all_f()

    lanes = lane_vectors(random.Random(1))
    write_hex(directory / "lane_vectors.hex",
              [(x << 40) | (mprime << 8) | p for x, mprime, p in lanes], 18)

    rescales = rescale_vectors(random.Random(2))
    write_hex(directory / "rescale_vectors.hex",
              [(m_eff << 64) | (mprime << 32) | scale for m_eff, mprime, scale in rescales], 24)

    sums = sum_vectors(random.Random(3))
    write_hex(directory / "sum_vectors.hex",
              [(running << 80) | (scale << 48) | (block_sum << 32) | new
               for running, scale, block_sum, new in sums], 28)

    blocks = stream_blocks(random.Random(4))
    a_beats, stats = StreamModel().run(blocks)
    write_hex(directory / "block_in.hex", [beat for block in blocks for beat in block.beats], 512)
    write_hex(directory / "block_cfg.hex",
              [formats.block_tag(block.start, block.rows) for block in blocks], 18)
    write_hex(directory / "block_a.hex", a_beats, 128)
    write_hex(directory / "block_st.hex", stats + [0] * (STATS_LINES - len(stats)), 18)
    write_hex(directory / "block_st_count.hex", [len(stats)], 8)

    return {"lane": len(lanes), "rescale": len(rescales), "sum": len(sums),
            "blocks": len(blocks), "a_beats": len(a_beats), "stats": len(stats)}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parents[2] / "tests" / "cases"))
    arguments = parser.parse_args()
    counts = generate(arguments.out)
    for name, count in counts.items():
        print(f"{name:8s} {count}")


if __name__ == "__main__":
    main()
