#!/usr/bin/env python3
# Awka-AME model unit tests

import io
import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ame_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
NOMINAL_ANGLE = (0.094, -0.094, 0.047, -0.047, 0.0, 0.0, 0.0, 0.0)
NOMINAL_SCALE = (1.0, 1.0, 1.0, 1.0, 1.096, 0.908, 1.048, 0.954)


# window offset and seeds

def test_window_offset_and_level_seeds():
    assert model.window_offset((-17, 31, 0, 0)) == (-2, 1)
    assert model.window_offset((-16, 15, 0, 0)) == (-1, 0)
    assert model.relative_seed((-17, 31, 40, -5), (-2, 1)) == (15, 15, 72, -21)
    assert model.level_seed((-7, 6, 5, -6), 0) == (-2, 2, 1, -1)
    assert model.level_seed((-7, 6, 5, -6), 1) == (-3, 3, 3, -3)
    assert model.level_seed((-7, 6, 5, -6), 2) == (-7, 6, 5, -6)


# subblock vectors

def h266_round(value):
    # round half toward zero, as the standard's rounding does for a right shift of 7
    magnitude = (abs(value.numerator) * 128 // value.denominator + 63) // 128
    return magnitude if value >= 0 else -magnitude


def h266_subblock_vector(pair, i, j, width):
    v0x, v0y, v1x, v1y = pair
    a = Fraction(v1x - v0x, width)
    b = Fraction(v1y - v0y, width)
    x = 2 + 4 * i
    y = 2 + 4 * j
    return h266_round(v0x + a * x - b * y), h266_round(v0y + b * x + a * y)


def test_subblock_vectors_hand_values():
    # worked by hand: mx = 640 + 16*6 - 20*10 = 536, my = -384 + 20*6 + 16*10 = -104
    assert model.subblock_vector((5, -3, 9, 2), 1, 2, 5) == (4, -1)
    for raw, rounded in ((64, 0), (-64, 0), (65, 1), (-65, -1), (192, 1), (-192, -1),
                         (193, 2), (127, 1), (-127, -1), (0, 0)):
        assert model.round_vector(raw) == rounded, raw


def test_subblock_vectors_against_h266():
    rng = random.Random(5)
    for _ in range(400):
        width = rng.choice((4, 8, 16, 32))
        pair = tuple(rng.randint(-3000, 3000) for _ in range(4))
        for j in range(width // 4):
            for i in range(width // 4):
                expected = h266_subblock_vector(pair, i, j, width)
                assert model.subblock_vector(pair, i, j, width.bit_length() - 1) == expected, \
                    (pair, width, i, j)


def test_validity_decided_by_corners():
    rng = random.Random(6)
    seen = {True: 0, False: 0}
    for _ in range(3000):
        level = rng.randrange(3)
        geometry = model.level_geometry(level, rng.choice((16, 32)), rng.choice((16, 32)))
        spread = 16 * geometry.size // 2
        pair = tuple(rng.randint(-spread, spread) for _ in range(4))
        valid = model.candidate_valid(geometry, pair)
        assert model.corners_valid(geometry, pair) == valid, (level, pair)
        seen[valid] += 1
    assert seen[True] > 100 and seen[False] > 100


# interpolation

def test_filter_taps_sum_and_mirror():
    assert len(model.FILTER) == 16
    for phase in range(16):
        assert sum(model.FILTER[phase]) == 64, phase
        assert model.FILTER[(16 - phase) % 16] == tuple(reversed(model.FILTER[phase])) \
            or phase == 0, phase
    assert model.FILTER[0] == (0, 0, 64, 0, 0, 0)
    assert model.FILTER[8] == tuple(reversed(model.FILTER[8]))
    assert model.FILTER[13] == (1, -4, 13, 60, -8, 2)


def test_filter_phase_zero_is_integer_sample():
    rng = random.Random(7)
    window = [[rng.randrange(256) for _ in range(16)] for _ in range(16)]
    for x0, y0 in ((0, 0), (3, 5), (7, 7)):
        block = model.predict_subblock(window, x0, y0, 0, 0)
        assert block == [window[y0 + 2 + y][x0 + 2:x0 + 6] for y in range(4)]


def test_filter_hand_samples():
    # ramp of 10 a sample at phase 8: t = 640x + 1600, p = (t + 32) >> 6
    ramp = [[10 * x for x in range(9)] for _ in range(9)]
    assert model.predict_subblock(ramp, 0, 0, 8, 0)[0] == [25, 35, 45, 55]
    # step at column 4: overshoot clips to 255 and undershoot to 0
    step = [[0] * 4 + [255] * 5 for _ in range(9)]
    assert model.predict_subblock(step, 0, 0, 8, 0)[1] == [0, 128, 255, 243]
    # vertical only equals horizontal only on the transposed block
    rng = random.Random(8)
    block = [[rng.randrange(256) for _ in range(9)] for _ in range(9)]
    transposed = [list(column) for column in zip(*block)]
    for phase in range(16):
        vertical = model.predict_subblock(block, 0, 0, 0, phase)
        horizontal = model.predict_subblock(transposed, 0, 0, phase, 0)
        assert vertical == [list(column) for column in zip(*horizontal)], phase


def test_filter_intermediate_widths():
    low_t, high_t, low_sum, high_sum = 0, 0, 0, 0
    for phase in range(16):
        taps = model.FILTER[phase]
        positive = sum(t for t in taps if t > 0)
        negative = sum(t for t in taps if t < 0)
        low_t = min(low_t, 255 * negative)
        high_t = max(high_t, 255 * positive)
    assert (low_t, high_t) == (-5610, 21930)
    for phase in range(16):
        taps = model.FILTER[phase]
        high_sum = max(high_sum, sum(t * (high_t if t > 0 else low_t) for t in taps))
        low_sum = min(low_sum, sum(t * (low_t if t > 0 else high_t) for t in taps))
    assert -(1 << 21) <= low_sum and high_sum < (1 << 21)


# decimation

def test_decimation_rounding():
    plane = [[1, 2, 1, 1, 0, 0],
             [2, 2, 1, 2, 0, 1],
             [255, 255, 3, 4, 9, 9],
             [255, 254, 5, 6, 9, 8]]
    assert model.decimate(plane) == [[2, 1, 0], [255, 5, 9]]
    full = [[(7 * x + 13 * y) % 256 for x in range(32)] for y in range(32)]
    quarter, half, same = model.pyramid(full)
    assert same is full and len(half) == 16 and len(half[0]) == 16
    assert quarter == model.decimate(model.decimate(full))
    assert half[3][5] == (full[6][10] + full[6][11] + full[7][10] + full[7][11] + 2) >> 2


# cost and early exit

def test_cost_saturation():
    completed, cost, row = model.accumulate_rows(65535, [1020] * 1100)
    assert completed and cost == model.COST_MAX and row is None
    rows_to_saturate = -(-(model.COST_MAX - 65535) // 1020)
    completed, cost, row = model.accumulate_rows(65535, [1020] * 1100, model.COST_MAX)
    assert not completed and cost == model.COST_MAX and row == rows_to_saturate - 1
    completed, cost, _ = model.accumulate_rows(model.COST_MAX - 3, [2, 2, 2])
    assert cost == model.COST_MAX


def test_early_exit_rule():
    assert model.accumulate_rows(10, [5] * 8, None) == (True, 50, None)
    assert model.accumulate_rows(0, [10, 10, 10], 30) == (False, 30, 2)
    assert model.accumulate_rows(0, [10, 10, 10], 31) == (True, 30, None)
    assert model.accumulate_rows(40, [0, 0], 40) == (False, 40, 0)
    assert model.accumulate_rows(0, [0, 50, 0, 0], 20) == (False, 50, 1)


def direct_row_sads(geometry, window, cu, pair):
    plane = model.predict_candidate(geometry, window, pair)
    sads = []
    for j in range(geometry.rows):
        for i in range(geometry.columns):
            for y in range(4):
                sads.append(sum(abs(plane[4 * j + y][4 * i + x] - cu[4 * j + y][4 * i + x])
                                for x in range(4)))
    return sads


def test_search_follows_issue_order():
    rng = random.Random(9)
    window = [[(3 * x + 5 * y + rng.randrange(90)) % 256 for x in range(128)]
              for y in range(128)]
    cu = [[window[47 + y][49 + x] for x in range(32)] for y in range(32)]
    header = {"cu_seq": 2, "width32": 1, "height32": 1, "pos_x": 0, "pos_y": 0,
              "seed_v0x": 9, "seed_v0y": -4, "seed_v1x": 9, "seed_v1y": -4}
    config = model.default_config()
    result = model.search_cu(config, header, cu, window)
    windows = model.pyramid(window)
    cus = model.pyramid(cu)
    statuses = set()
    for level in range(3):
        geometry = model.level_geometry(level, 32, 32)
        seed = result.levels[level].seed
        best = None
        for candidate in result.trace:
            if candidate.level != level or candidate.status in ("skipped", "replaced"):
                continue
            rate = config["rate"][model.rate_class(candidate.pair, seed)]
            running = rate
            expected = ("completed", None)
            for row, sad in enumerate(direct_row_sads(geometry, windows[level], cus[level],
                                                      candidate.pair)):
                running = min(model.COST_MAX, running + sad)
                if best is not None and running >= best:
                    expected = ("abandoned", row)
                    break
            if expected[0] == "completed":
                best = running
                assert candidate.status == "completed" and candidate.cost == running
            else:
                assert candidate.status == "abandoned", candidate
                assert 4 * candidate.subblock + candidate.row == expected[1], candidate
            statuses.add(candidate.status)
        assert best == result.levels[level].best_cost
    assert statuses == {"completed", "abandoned"}
    assert result.cand_count == sum(1 for c in result.trace
                                    if c.level == 2 and c.status == "completed")


# rotation-zoom

def entry_matrix(entry):
    matrix = ((1.0, 0.0), (0.0, 1.0))
    for kind, shift in model.RZ_TABLE[entry]:
        f = 2.0 ** -abs(shift)
        if kind == "rotate":
            step = ((1.0, -f), (f, 1.0)) if shift > 0 else ((1.0, f), (-f, 1.0))
        else:
            g = 1.0 + f if shift > 0 else 1.0 - f
            step = ((g, 0.0), (0.0, g))
        matrix = tuple(tuple(sum(step[r][k] * matrix[k][c] for k in range(2))
                             for c in range(2)) for r in range(2))
    return matrix


def apply(matrix, x, y):
    return matrix[0][0] * x + matrix[0][1] * y, matrix[1][0] * x + matrix[1][1] * y


def centre_vector(pair, width, height):
    v0x, v0y, v1x, v1y = (Fraction(c) for c in pair)
    dx = v1x - v0x
    dy = v1y - v0y
    ratio = Fraction(height, width)
    return v0x + dx / 2 - dy * ratio / 2, v0y + dy / 2 + dx * ratio / 2


SHAPES = ((4, 4), (8, 8), (16, 16), (32, 32), (4, 8), (8, 16), (8, 4), (16, 8))


def test_rotator_against_float():
    for entry in range(8):
        matrix = entry_matrix(entry)
        for width, height in SHAPES:
            for difference in ((0, 0), (37, -21), (-60, 90)):
                v0 = (13, -7)
                pair = (v0[0], v0[1], v0[0] + difference[0], v0[1] + difference[1])
                new = model.rz_rotate(pair, entry, width, height)
                px = 16 * width + difference[0]
                py = difference[1]
                fx, fy = apply(matrix, px, py)
                new_px = new[2] - new[0] + 16 * width
                new_py = new[3] - new[1]
                assert abs(new_px - fx) <= 2 and abs(new_py - fy) <= 2, (entry, width, pair, new)

                # nominal angle and scale of the table
                tolerance = 2.5 / math.hypot(px, py) + 0.004
                angle = math.atan2(new_py, new_px) - math.atan2(py, px)
                scale = math.hypot(new_px, new_py) / math.hypot(px, py)
                assert abs(angle - NOMINAL_ANGLE[entry]) <= tolerance, (entry, width, angle)
                assert abs(scale - NOMINAL_SCALE[entry]) <= tolerance + 0.003, (entry, scale)


def test_rotator_translation_still_turns():
    for entry in range(8):
        for width, height in SHAPES:
            new = model.rz_rotate((5, 9, 5, 9), entry, width, height)
            assert (new[2] - new[0], new[3] - new[1]) != (0, 0), (entry, width)
    assert model.rz_rotate((0, 0, 0, 0), 0, 8, 8) == (6, -6, 6, 6)
    assert model.rz_rotate((0, 0, 0, 0), 0, 4, 8) == (6, -3, 6, 3)


def test_rotator_keeps_centre():
    rng = random.Random(10)
    for _ in range(300):
        width, height = rng.choice(SHAPES)
        pair = tuple(rng.randint(-200, 200) for _ in range(4))
        entry = rng.randrange(8)
        old = centre_vector(pair, width, height)
        new = centre_vector(model.rz_rotate(pair, entry, width, height), width, height)
        assert abs(new[0] - old[0]) <= 1 and abs(new[1] - old[1]) <= 1, (pair, entry, width)


def test_rotator_turns_about_centre():
    # the candidate's subblock vectors follow a rotation about the CU centre, where a turn
    # about the top-left corner would be off by several samples
    for entry in (0, 1, 4, 5):
        matrix = entry_matrix(entry)
        for width, height in ((32, 32), (16, 16), (16, 32), (32, 16), (8, 8), (4, 8)):
            translation = (21, -11)
            pair = translation * 2
            new = model.rz_rotate(pair, entry, width, height)
            corner = (pair[0], pair[1], pair[0] + new[2] - new[0], pair[1] + new[3] - new[1])
            cx, cy = width / 2, height / 2
            worst_centre = 0.0
            worst_corner = 0.0
            for j in range(height // 4):
                for i in range(width // 4):
                    x, y = 2 + 4 * i, 2 + 4 * j
                    rx, ry = apply(matrix, x - cx, y - cy)
                    true_x = translation[0] + 16 * (rx - (x - cx))
                    true_y = translation[1] + 16 * (ry - (y - cy))
                    for candidate, worst in ((new, "centre"), (corner, "corner")):
                        mx, my = model.subblock_vector(candidate, i, j, width.bit_length() - 1)
                        error = max(abs(mx - true_x), abs(my - true_y))
                        if worst == "centre":
                            worst_centre = max(worst_centre, error)
                        else:
                            worst_corner = max(worst_corner, error)
            assert worst_centre <= 2.0, (entry, width, height, worst_centre)
            assert worst_corner >= 0.6 * max(width, height), (entry, width, height, worst_corner)


# rounds

def test_round_patterns():
    translation = model.translation_round((1, 2, 3, 4), 1)
    assert len(translation) == 8
    assert translation[0] == (-15, -14, -13, -12) and translation[3] == (-15, 2, -13, 4)
    assert translation[-1] == (17, 18, 19, 20)
    assert model.refinement_round((0, 0, 0, 0), 4) == [
        (4, 0, 0, 0), (-4, 0, 0, 0), (0, 4, 0, 0), (0, -4, 0, 0),
        (0, 0, 4, 0), (0, 0, -4, 0), (0, 0, 0, 4), (0, 0, 0, -4)]
    config = model.default_config()
    assert [n for n, _ in model.level_rounds(0, model.level_geometry(0, 16, 16), config)] == [1]
    assert [n for n, _ in model.level_rounds(0, model.level_geometry(0, 16, 32), config)] == [1, 2]
    full = model.level_rounds(2, model.level_geometry(2, 32, 32), config)
    assert [make((0, 0, 0, 0))[0][0] for _, make in full] == [8, 4, 2, 1]


# formats

def test_result_beats_and_saturation():
    assert model.saturate_result(8300) == 8191 and model.saturate_result(-9000) == -8192
    beat = model.vectors_beat(11, (-1, 8191, -8192, 5))
    assert beat >> 63 == 0 and beat >> 59 & 15 == 11 and beat >> 56 & 7 == 0
    assert model.decode_result((beat, model.cost_beat(11, 300, 7, 1234)))["vectors"] == \
        (-1, 8191, -8192, 5)
    cost = model.cost_beat(11, 0xABCD, 0x1234, model.COST_MAX)
    assert cost == (1 << 63) | 11 << 59 | 0xABCD << 36 | 0x1234 << 20 | 0xFFFFF
    header = {"cu_seq": 9, "width32": 1, "height32": 0, "pos_x": 640, "pos_y": 65535,
              "seed_v0x": -8192, "seed_v0y": 8191, "seed_v1x": -1, "seed_v1y": 0}
    word = model.encode_header(header, junk=(1 << 128) - 1)
    assert model.decode_header(word) == header
    assert word >> 56 & 0xFFFFFF == 0xFFFFFF and word >> 112 & 0x1FF == 0x1FF


def test_register_writes():
    config = model.apply_register_writes([(0x04, 0x1175), (0x13, 0x12345), (0x30, 1)])
    assert (config["quarter_range"], config["half_range"], config["full_step"]) == (5, 7, 1)
    assert (config["quarter_rz"], config["half_rz"]) == (1, 0)
    assert config["rate"][3] == 0x2345 and config["rate"][4] == 32
    assert model.default_config()["rate"][15] == 120


# committed cases

def test_committed_case_matches_model():
    folder = os.path.join(CASES, "shapes")
    assert os.path.isdir(folder), "tests/cases/shapes is missing: run model/gen_cases.py"
    report = io.StringIO()
    assert model.run_case(folder, out=report) == 0, report.getvalue()


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
        else:
            passed += 1
            print("pass %s" % name)
        sys.stdout.flush()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
