"""Bit-exact model of the two-pass NLM speckle filter, its column bus and its tile chain."""

import math

OFFSETS = [(dx, dy) for dy in range(-2, 3) for dx in range(-2, 3) if (dx, dy) != (0, 0)]
LANES_PER_TILE = 6
TILES = 4

WEIGHTED_SUM_BITS = 23
WEIGHT_SUM_BITS = 15
MAX_WEIGHT_BITS = 10
DISTANCE_LIMIT = 1 << 20

# Weight table as written in the specification
WEIGHT_TABLE_TYPED = [
    1023, 938, 860, 789, 723, 663, 608, 558,
    512, 469, 430, 394, 362, 332, 304, 279,
    256, 235, 215, 197, 181, 166, 152, 139,
    128, 117, 108, 99, 90, 83, 76, 70,
    64, 59, 54, 49, 45, 41, 38, 35,
    32, 29, 27, 25, 23, 21, 19, 17,
    16, 15, 13, 12, 11, 10, 10, 9,
    8, 7, 7, 6, 6, 5, 5, 4,
]


def reciprocal(b):
    b = max(b, 1)
    return (2046 + b) // (2 * b)


def weight_table():
    table = [math.floor(1023 * 2.0 ** (-k / 8) + 0.5) for k in range(64)]
    assert table == WEIGHT_TABLE_TYPED, "weight formula and typed table disagree"
    return table


WEIGHTS = weight_table()
RECIPROCALS = [reciprocal(b) for b in range(256)]


def term(a, b):
    return ((a - b) ** 2 * RECIPROCALS[b]) >> 10


def weight(distance, shift):
    return WEIGHTS[min(63, distance >> shift)]


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def pixel(image, width, height, x, y):
    return image[clamp(y, 0, height - 1) * width + clamp(x, 0, width - 1)]


# Window and block arithmetic

def window(image, width, height, cx, cy):
    """7x7 window around (cx, cy) as rows Wn[m][c], clamped at the frame."""
    return [[pixel(image, width, height, cx - 3 + c, cy - 3 + m) for c in range(7)]
            for m in range(7)]


def reference_pixels(window7x7):
    return [window7x7[2 + i][2 + k] for i in range(3) for k in range(3)]


def candidate_pixels(window7x7, j):
    dx, dy = OFFSETS[j]
    return [window7x7[2 + dy + i][2 + dx + k] for i in range(3) for k in range(3)]


def distance(window7x7, j):
    total = sum(term(a, b) for a, b in
                zip(reference_pixels(window7x7), candidate_pixels(window7x7, j)))
    assert total < DISTANCE_LIMIT, "distance reached 2^20"
    return total


def block_weights(window7x7, shift):
    return [weight(distance(window7x7, j), shift) for j in range(len(OFFSETS))]


def lane_sums(window7x7, shift, lanes):
    """Weighted sums per pixel, weight sum and largest weight over the given offsets."""
    weights = block_weights(window7x7, shift)
    weighted = [0] * 9
    for j in lanes:
        for p, b in enumerate(candidate_pixels(window7x7, j)):
            weighted[p] += weights[j] * b
    weight_sum = sum(weights[j] for j in lanes)
    largest = max((weights[j] for j in lanes), default=0)
    return weighted, weight_sum, largest


def restore(weighted, weight_sum, largest, reference):
    """Restored block from the 24-lane sums and the centre term, rounded half up."""
    divisor = weight_sum + largest
    return [(2 * (n + largest * a) + divisor) // (2 * divisor)
            for n, a in zip(weighted, reference)]


def restored_block(window7x7, shift, enable=True):
    reference = reference_pixels(window7x7)
    if not enable:
        return reference
    weighted, weight_sum, largest = lane_sums(window7x7, shift, range(len(OFFSETS)))
    return restore(weighted, weight_sum, largest, reference)


# Chain words

def pack_chain_word(weighted, weight_sum, largest):
    assert weighted < (1 << WEIGHTED_SUM_BITS)
    assert weight_sum < (1 << WEIGHT_SUM_BITS)
    assert largest < (1 << MAX_WEIGHT_BITS)
    return (weighted << 25) | (weight_sum << 10) | largest


def unpack_chain_word(word):
    return word >> 25, (word >> 10) & 0x7FFF, word & 0x3FF


def tile_lanes(tile_id):
    return range(LANES_PER_TILE * tile_id, LANES_PER_TILE * (tile_id + 1))


def block_chain_words(window7x7, shift, tile_id):
    """The nine chain words, pixel 0 first, that one tile alone adds for a block."""
    weighted, weight_sum, largest = lane_sums(window7x7, shift, tile_lanes(tile_id))
    return [pack_chain_word(n, weight_sum, largest) for n in weighted]


def combine_chain_words(west, own):
    """What a tile puts on chain_out_data from chain_in_data and its own lane sum."""
    west_n, west_sum, west_max = unpack_chain_word(west)
    own_n, own_sum, own_max = unpack_chain_word(own)
    return pack_chain_word(west_n + own_n, west_sum + own_sum, max(west_max, own_max))


def chain_result(window7x7, shift):
    """Chain words after u_tile3, as they come back on the return path."""
    words = [0] * 9
    for tile_id in range(TILES):
        own = block_chain_words(window7x7, shift, tile_id)
        words = [combine_chain_words(w, o) for w, o in zip(words, own)]
    return words


def restore_from_chain(words, window7x7):
    reference = reference_pixels(window7x7)
    fields = [unpack_chain_word(w) for w in words]
    weight_sum, largest = fields[0][1], fields[0][2]
    assert all(f[1] == weight_sum and f[2] == largest for f in fields)
    return restore([f[0] for f in fields], weight_sum, largest, reference)


# Column bus

def column_beats(window7x7):
    """The seven 126-bit beats of one block, beat c carrying window column c."""
    beats = []
    for c in range(7):
        beat = 0
        for m in range(7):
            value = window7x7[m][c]
            beat |= (value | (RECIPROCALS[value] << 8)) << (18 * m)
        beats.append(beat)
    return beats


def window_from_beats(beats):
    window7x7 = [[0] * 7 for _ in range(7)]
    for c, beat in enumerate(beats):
        for m in range(7):
            field = (beat >> (18 * m)) & 0x3FFFF
            value = field & 0xFF
            assert field >> 8 == RECIPROCALS[value], "reciprocal does not match pixel"
            window7x7[m][c] = value
    return window7x7


# Passes and frames

def covering(coordinate, size):
    """(block centre, position inside the block) pairs that give this coordinate."""
    if coordinate % 2 == 0:
        return [(coordinate, 1)]
    pairs = [(coordinate - 1, 2)]
    if coordinate + 1 <= size - 2:
        pairs.append((coordinate + 1, 0))
    return pairs


def filter_pass(image, width, height, shift, enable):
    assert width % 8 == 0 and 8 <= width <= 256
    assert height % 2 == 0 and 8 <= height <= 4096
    assert len(image) == width * height

    restored = {}
    for cy in range(0, height - 1, 2):
        for cx in range(0, width - 1, 2):
            block = window(image, width, height, cx, cy)
            restored[cx, cy] = restored_block(block, shift, enable)

    output = []
    for y in range(height):
        rows = covering(y, height)
        for x in range(width):
            values = [restored[cx, cy][3 * i + k]
                      for cy, i in rows for cx, k in covering(x, width)]
            count = len(values)
            output.append((sum(values) + count // 2) >> (count.bit_length() - 1))
    return output


def filter_frame(image, width, height, shift1, shift2, en1, en2):
    first = filter_pass(image, width, height, shift1, en1)
    return filter_pass(first, width, height, shift2, en2)


# Input row format (release 1.2)

def breaks_format(width, beat, user, last):
    """True when beat `beat` of a frame, counted from its tuser beat, breaks the row format."""
    row_beats = width // 8
    row_end = beat % row_beats == row_beats - 1
    return bool(last) != row_end or (bool(user) and beat != 0)


def format_breaks(width, marks):
    """Beats of a frame that break the format; marks holds (tuser, tlast) for each beat."""
    return [beat for beat, (user, last) in enumerate(marks)
            if breaks_format(width, beat, user, last)]


def frame_breaks_format(width, marks):
    """True when a frame with these (tuser, tlast) marks sets FORMAT_ERROR."""
    return bool(format_breaks(width, marks))
