#!/usr/bin/env python3
"""Quick self-checks of the reference model and the committed test vectors."""

import os
import random
import sys
from fractions import Fraction

import make_cases
import nlm_model as model

RNG = random.Random(7)


def random_window(low=0, high=255):
    return [[RNG.randint(low, high) for _ in range(7)] for _ in range(7)]


def speckle_images():
    return [(make_cases.ultrasound(301, 16, 8), 16, 8),
            (make_cases.ultrasound(302, 24, 10), 24, 10),
            (make_cases.black_and_saturated(113, 32, 12), 32, 12)]


# Reciprocal, weights and widths

def check_reciprocal():
    assert model.reciprocal(0) == model.reciprocal(1) == 1023
    assert model.reciprocal(255) == 4
    for b in range(1, 256):
        half_up = int(Fraction(1023, b) + Fraction(1, 2))
        assert model.reciprocal(b) == half_up, b
        assert 1 <= model.reciprocal(b) < 1 << 10


def check_weight_table():
    table = model.weight_table()
    assert len(table) == 64 and table[0] == 1023 and table[63] == 4
    assert min(table) >= 4 and max(table) < 1 << 10
    assert all(a >= b for a, b in zip(table, table[1:]))
    assert all(table[k + 8] * 2 in range(table[k] - 2, table[k] + 3) for k in range(56))


def check_largest_term_and_distance():
    largest = max(model.term(a, b) for a in range(256) for b in range(256))
    assert largest == model.term(255, 0) == 64961 and largest < 1 << 16
    assert 9 * largest < model.DISTANCE_LIMIT

    # Every candidate shares at least one pixel with the reference block, so a
    # window reaches eight largest terms at most.
    window = [[255 if 2 <= m <= 4 and 2 <= c <= 4 else 0 for c in range(7)] for m in range(7)]
    corner = model.OFFSETS.index((2, 2))
    assert model.distance(window, corner) == 8 * 64961

    saved = model.DISTANCE_LIMIT
    model.DISTANCE_LIMIT = 1000
    try:
        model.distance(window, corner)
    except AssertionError:
        pass
    else:
        raise AssertionError("distance assertion did not fire")
    finally:
        model.DISTANCE_LIMIT = saved


def check_sum_widths():
    widest = [[255] * 7 for _ in range(7)]
    weighted, weight_sum, largest = model.lane_sums(widest, 15, range(24))
    assert weighted == [24 * 1023 * 255] * 9 and weighted[0] < 1 << 23
    assert weight_sum == 24 * 1023 < 1 << 15 and largest == 1023
    assert model.restored_block(widest, 15) == [255] * 9


# Whole images

def check_constant_images():
    for value in (0, 1, 137, 255):
        for width, height in ((8, 8), (16, 10), (256, 8)):
            image = [value] * (width * height)
            for shift in (0, 4, 15):
                assert model.filter_frame(image, width, height, shift, shift, 1, 1) == image


def check_disabled_pass():
    for image, width, height in speckle_images():
        assert model.filter_pass(image, width, height, 4, 0) == image
        assert model.filter_frame(image, width, height, 3, 5, 0, 0) == image
        once = model.filter_pass(image, width, height, 3, 1)
        assert model.filter_frame(image, width, height, 3, 5, 1, 0) == once
        assert model.filter_frame(image, width, height, 5, 3, 0, 1) == once
        assert once != image


def direct_pass(image, width, height, shift):
    """Second reading of the pass: each block adds its restored values to the pixels it covers."""
    totals = [0] * (width * height)
    counts = [0] * (width * height)
    for cy in range(0, height - 1, 2):
        for cx in range(0, width - 1, 2):
            def at(x, y):
                return image[min(max(y, 0), height - 1) * width + min(max(x, 0), width - 1)]

            reference = [at(cx - 1 + k, cy - 1 + i) for i in range(3) for k in range(3)]
            weights, candidates = [], []
            for dx, dy in model.OFFSETS:
                block = [at(cx + dx - 1 + k, cy + dy - 1 + i) for i in range(3) for k in range(3)]
                d = sum(((a - b) ** 2 * model.reciprocal(b)) >> 10 for a, b in zip(reference, block))
                weights.append(model.WEIGHT_TABLE_TYPED[min(63, d >> shift)])
                candidates.append(block)
            largest = max(weights)
            divisor = sum(weights) + largest
            for p in range(9):
                x, y = cx - 1 + p % 3, cy - 1 + p // 3
                if x < 0 or y < 0:
                    continue
                total = sum(w * b[p] for w, b in zip(weights, candidates)) + largest * reference[p]
                totals[y * width + x] += (2 * total + divisor) // (2 * divisor)
                counts[y * width + x] += 1
    assert set(counts) <= {1, 2, 4}
    return [(s + n // 2) // n for s, n in zip(totals, counts)]


def check_second_reading():
    for image, width, height in speckle_images():
        for shift in (0, 4, 9):
            assert model.filter_pass(image, width, height, shift, 1) == \
                direct_pass(image, width, height, shift)


# Tile and column bus

def check_chain_words():
    windows = [random_window() for _ in range(30)] + [random_window(0, 3) for _ in range(5)]
    windows += [window for window, _ in make_cases.tile_blocks()]
    for window in windows:
        for shift in (0, 3, 4, 8, 15):
            words = model.chain_result(window, shift)
            weighted, weight_sum, largest = model.lane_sums(window, shift, range(24))
            assert words == [model.pack_chain_word(n, weight_sum, largest) for n in weighted]
            assert model.restore_from_chain(words, window) == model.restored_block(window, shift)
            for tile_id in range(4):
                for word in model.block_chain_words(window, shift, tile_id):
                    assert word < 1 << 48


def check_column_beats():
    window = random_window()
    beats = model.column_beats(window)
    assert all(beat < 1 << 126 for beat in beats)
    assert model.window_from_beats(beats) == window
    for c in range(7):
        for m in range(7):
            assert (beats[c] >> (18 * m)) & 0xFF == window[m][c]
            assert (beats[c] >> (18 * m + 8)) & 0x3FF == model.reciprocal(window[m][c])


# Comparison code

def check_corruption_detected():
    frames = [make_cases.frame(make_cases.ultrasound(303, 16, 8), 16, 8, 4, 5),
              make_cases.frame(make_cases.ultrasound(304, 8, 10), 8, 10, 3, 3, en2=0)]
    words = make_cases.case_words(frames)
    assert make_cases.compare_case(words) == []
    beats = [16 * 8 // 8, 8 * 10 // 8]
    expected_start = 2 + beats[0]
    for position in (expected_start, expected_start + beats[0] - 1,
                     2 + 2 * beats[0] + 1 + beats[1] + 3, 2 + 5):
        bad = list(words)
        bad[position] ^= 1 << 17
        assert make_cases.compare_case(bad), position
    assert make_cases.compare_case(words[:-1])

    blocks = make_cases.tile_words(make_cases.tile_blocks()[:3])
    assert make_cases.compare_tile_blocks(blocks) == []
    bad = list(blocks)
    bad[1 + 51 + 15 + 20] ^= 1 << 30
    assert make_cases.compare_tile_blocks(bad)


def check_committed_cases():
    folder = make_cases.CASE_DIR
    for name, frames in make_cases.cases().items():
        path = os.path.join(folder, name + ".hex")
        assert os.path.exists(path), "%s missing" % path
        words = make_cases.read_words(path)
        assert make_cases.compare_case(words) == [], name
        assert os.path.getsize(path) < 200000, name
    path = os.path.join(folder, "tile_blocks.hex")
    assert os.path.exists(path), "%s missing" % path
    assert make_cases.compare_tile_blocks(make_cases.read_words(path)) == []


# Row format (release 1.2)

def check_format_rule():
    # The examples of the interface document: width, beat, tuser, tlast, break
    examples = [
        (8, 0, 1, 1, False), (8, 1, 0, 1, False), (8, 7, 0, 1, False), (8, 3, 0, 0, True),
        (8, 5, 1, 1, True), (256, 0, 1, 0, False), (256, 0, 1, 1, True),
        (256, 31, 0, 1, False), (256, 30, 0, 1, True), (256, 31, 0, 0, True),
        (256, 32, 1, 0, True),
    ]
    for width, beat, user, last, broken in examples:
        assert model.breaks_format(width, beat, user, last) == broken, (width, beat, user, last)

    for width in range(8, 257, 8):
        for height in (8, 10):
            marks = make_cases.row_marks(width, height)
            assert not model.frame_breaks_format(width, marks)
            assert sum(last for _, last in marks) == height and marks[0][0] == 1
            for beat in {0, 1, width // 8 - 1, len(marks) - 1, RNG.randrange(len(marks))}:
                user, last = marks[beat]
                flipped = list(marks)
                flipped[beat] = (user, 1 - last)
                assert model.format_breaks(width, flipped) == [beat], (width, beat)
                if beat:
                    flipped[beat] = (1, last)
                    assert model.format_breaks(width, flipped) == [beat], (width, beat)

    # Two breaks merge into one frame flag, and the width decides the row ends
    marks = make_cases.row_marks(256, 8)
    marks[30], marks[31] = (0, 1), (0, 0)
    assert model.format_breaks(256, marks) == [30, 31]
    assert model.format_breaks(8, make_cases.row_marks(16, 8)) == [0, 2, 4, 6, 8, 10, 12, 14]


def check_format_case():
    frames = make_cases.format_case()
    flags = [model.frame_breaks_format(f["width"], f["marks"]) for f in frames]
    widths = {f["width"] for f in frames}
    assert not flags[0] and any(flags) and flags.count(False) >= 3
    assert 8 in widths and 256 in widths and len(widths) >= 6

    words = make_cases.format_words(frames[:3])
    assert make_cases.compare_format_case(words) == []
    first_marks = 1 + 1 + 2 * 8
    bad = list(words)
    bad[first_marks] ^= 1 << 3
    assert make_cases.compare_format_case(bad)
    bad = list(words)
    bad[1] ^= 1 << 48
    assert make_cases.compare_format_case(bad)
    marks = make_cases.unpack_marks(make_cases.pack_marks(frames[15]["marks"]), len(frames[15]["marks"]))
    assert marks == frames[15]["marks"]

    path = os.path.join(make_cases.CASE_DIR, "format.hex")
    assert os.path.exists(path), "%s missing" % path
    assert make_cases.compare_format_case(make_cases.read_words(path)) == []


CHECKS = [
    check_reciprocal, check_weight_table, check_largest_term_and_distance, check_sum_widths,
    check_constant_images, check_disabled_pass, check_second_reading, check_chain_words,
    check_column_beats, check_corruption_detected, check_committed_cases,
    check_format_rule, check_format_case,
]


def main():
    failures = 0
    for check in CHECKS:
        try:
            check()
        except AssertionError as error:
            failures += 1
            print("FAIL %s %s" % (check.__name__, error))
        else:
            print("ok   %s" % check.__name__)
    print("%d of %d checks failed" % (failures, len(CHECKS)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
