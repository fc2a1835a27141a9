# ============================================================================
# formats.py
# Score beats, row-major words, A beats, statistics words
# ============================================================================

TILES = 8
TILE_ROWS = 8
ROWS = 64
COLUMNS = 64
BEATS = 64
BEAT_BITS = 2048
WORD_BITS = 256
A_BITS = 512
STATS_BITS = 72


# ----------------------------------------------------------------------------
# Indices
# ----------------------------------------------------------------------------

def beat_index(i, c):
    return 8 * i + c


def lane_of(t, u):
    """32-bit lane of score (t, u) in a beat in accumulator order."""
    return 16 * (t // 2) + 4 * (u // 2) + 2 * (t % 2) + (u % 2)


def a_byte_offset(t, u):
    """Bit offset of P(8t+i, 8c+u) in its A beat."""
    return 32 * (8 * (u // 4) + t) + 8 * (u % 4)


# ----------------------------------------------------------------------------
# Score beats
# ----------------------------------------------------------------------------

def block_to_beats(scores):
    """scores[row][column] (raw 32-bit) to 64 beats in accumulator order."""
    beats = []
    for b in range(BEATS):
        i, c = divmod(b, 8)
        beat = 0
        for t in range(TILES):
            for u in range(8):
                beat |= (scores[8 * t + i][8 * c + u] & 0xFFFFFFFF) << (32 * lane_of(t, u))
        beats.append(beat)
    return beats


def beats_to_block(beats):
    if len(beats) != BEATS:
        raise ValueError("a block has 64 beats")
    scores = [[0] * COLUMNS for _ in range(ROWS)]
    for b, beat in enumerate(beats):
        i, c = divmod(b, 8)
        for t in range(TILES):
            for u in range(8):
                scores[8 * t + i][8 * c + u] = (beat >> (32 * lane_of(t, u))) & 0xFFFFFFFF
    return scores


def beat_to_words(beat, b):
    """One 256-bit row-major word per tile for beat b."""
    words = []
    for t in range(TILES):
        word = 0
        for u in range(8):
            word |= ((beat >> (32 * lane_of(t, u))) & 0xFFFFFFFF) << (32 * u)
        words.append(word)
    return words


# ----------------------------------------------------------------------------
# A beats
# ----------------------------------------------------------------------------

def a_beat(numerators, b):
    """A beat of word (i, c) from numerators[row][column] (E4M3 bytes)."""
    i, c = divmod(b, 8)
    beat = 0
    for t in range(TILES):
        for u in range(8):
            beat |= (numerators[8 * t + i][8 * c + u] & 0xFF) << a_byte_offset(t, u)
    return beat


def a_beat_bytes(beat, b):
    """Inverse of a_beat: {(row, column): byte} for word (i, c)."""
    i, c = divmod(b, 8)
    result = {}
    for t in range(TILES):
        for u in range(8):
            result[(8 * t + i, 8 * c + u)] = (beat >> a_byte_offset(t, u)) & 0xFF
    return result


# ----------------------------------------------------------------------------
# Statistics words
# ----------------------------------------------------------------------------

def stats_word(start, masked, row, scale, running):
    return ((start & 1) << 71) | ((masked & 1) << 70) | ((row & 0x3F) << 64) \
        | ((scale & 0xFFFFFFFF) << 32) | (running & 0xFFFFFFFF)


def stats_fields(word):
    return {
        "start": (word >> 71) & 1,
        "masked": (word >> 70) & 1,
        "row": (word >> 64) & 0x3F,
        "scale": (word >> 32) & 0xFFFFFFFF,
        "running": word & 0xFFFFFFFF,
    }


def stats_order():
    """Rows in statistics order: i outer, t inner."""
    return [8 * t + i for i in range(TILE_ROWS) for t in range(TILES)]


def block_tag(start, rows):
    return ((start & 1) << 64) | (rows & ((1 << 64) - 1))
