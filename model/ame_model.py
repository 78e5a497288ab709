#!/usr/bin/env python3
# Awka-AME search model

import argparse
import os
import sys
from dataclasses import dataclass

LEVEL_NAMES = ("quarter", "half", "full")
WINDOW_SIZE = (32, 64, 128)
WINDOW_BEATS = 2048
# The rate (at most 65535) and the SAD (at most 1024 x 255) keep every cost at or below
# 326655, so the saturation at COST_MAX never acts in a real search.
COST_MAX = (1 << 20) - 1
RESULT_MIN = -(1 << 13)
RESULT_MAX = (1 << 13) - 1
RELATIVE_MIN = -(1 << 15)
RELATIVE_MAX = (1 << 15) - 1
ZERO_PAIR = (0, 0, 0, 0)

# luma 6-tap filter for 4x4 affine subblocks, phases 0 to 8
LUMA_TAPS = (
    (0, 0, 64, 0, 0, 0),
    (1, -3, 63, 4, -2, 1),
    (1, -5, 62, 8, -3, 1),
    (2, -8, 60, 13, -4, 1),
    (3, -10, 58, 17, -5, 1),
    (3, -11, 52, 26, -8, 2),
    (2, -9, 47, 31, -10, 3),
    (3, -11, 45, 34, -10, 3),
    (3, -11, 40, 40, -11, 3),
)


def filter_taps(phase):
    if phase <= 8:
        return LUMA_TAPS[phase]
    return tuple(reversed(LUMA_TAPS[16 - phase]))


FILTER = tuple(filter_taps(phase) for phase in range(16))

# rotation-zoom entries as two shift-add micro-operations each
RZ_TABLE = (
    (("rotate", 4), ("rotate", 5)),
    (("rotate", -4), ("rotate", -5)),
    (("rotate", 5), ("rotate", 6)),
    (("rotate", -5), ("rotate", -6)),
    (("zoom", 4), ("zoom", 5)),
    (("zoom", -4), ("zoom", -5)),
    (("zoom", 5), ("zoom", 6)),
    (("zoom", -5), ("zoom", -6)),
)

# registers
REG_SEARCH = 0x04
REG_RATE0 = 0x10
SEARCH_DEFAULT = 0x00003312


def decode_search(word):
    return {
        "quarter_range": word & 7,
        "half_range": (word >> 4) & 7,
        "full_step": (word >> 8) & 3,
        "quarter_rz": (word >> 12) & 1,
        "half_rz": (word >> 13) & 1,
    }


def encode_search(config):
    return (
        (config["quarter_range"] & 7)
        | (config["half_range"] & 7) << 4
        | (config["full_step"] & 3) << 8
        | (config["quarter_rz"] & 1) << 12
        | (config["half_rz"] & 1) << 13
    )


def default_config():
    config = decode_search(SEARCH_DEFAULT)
    config["rate"] = [8 * k for k in range(16)]
    return config


def apply_register_writes(writes, config=None):
    config = default_config() if config is None else dict(config, rate=list(config["rate"]))
    for address, data in writes:
        if address == REG_SEARCH:
            config.update(decode_search(data))
        elif REG_RATE0 <= address < REG_RATE0 + 16:
            config["rate"][address - REG_RATE0] = data & 0xFFFF
    return config


# derive the window offset and level seeds

def window_offset(seed):
    return seed[0] >> 4, seed[1] >> 4


def relative_seed(seed, offset):
    bx, by = offset
    return (seed[0] - 16 * bx, seed[1] - 16 * by, seed[2] - 16 * bx, seed[3] - 16 * by)


def level_seed(relative, level):
    if level == 2:
        return tuple(relative)
    shift = 2 - level
    return tuple((c + (1 << (shift - 1))) >> shift for c in relative)


def saturate_result(value):
    return max(RESULT_MIN, min(RESULT_MAX, value))


# decimate 2:1

def decimate(plane):
    height = len(plane) // 2
    width = len(plane[0]) // 2
    out = []
    for y in range(height):
        top = plane[2 * y]
        bottom = plane[2 * y + 1]
        out.append([(top[2 * x] + top[2 * x + 1] + bottom[2 * x] + bottom[2 * x + 1] + 2) >> 2
                    for x in range(width)])
    return out


def pyramid(plane):
    half = decimate(plane)
    return [decimate(half), half, plane]


# size the CU and window of a level

@dataclass(frozen=True)
class Geometry:
    level: int
    size: int
    width: int
    height: int
    log2_width: int
    columns: int
    rows: int
    origin_x: int
    origin_y: int

    @property
    def subblocks(self):
        return self.columns * self.rows


def level_geometry(level, width_full, height_full):
    width = width_full >> (2 - level)
    height = height_full >> (2 - level)
    size = WINDOW_SIZE[level]
    return Geometry(level, size, width, height, width.bit_length() - 1,
                    width // 4, height // 4, size // 2 - width // 2, size // 2 - height // 2)


# derive subblock vectors and block positions

def round_vector(m):
    return (m + 64 - (1 if m >= 0 else 0)) >> 7


def subblock_vector(pair, i, j, log2_width):
    v0x, v0y, v1x, v1y = pair
    d_hor_x = (v1x - v0x) << (7 - log2_width)
    d_ver_x = (v1y - v0y) << (7 - log2_width)
    d_hor_y = -d_ver_x
    d_ver_y = d_hor_x
    x_pos = 2 + 4 * i
    y_pos = 2 + 4 * j
    mx = (v0x << 7) + d_hor_x * x_pos + d_hor_y * y_pos
    my = (v0y << 7) + d_ver_x * x_pos + d_ver_y * y_pos
    return round_vector(mx), round_vector(my)


def block_position(geometry, pair, i, j):
    mx, my = subblock_vector(pair, i, j, geometry.log2_width)
    x0 = geometry.origin_x + 4 * i + (mx >> 4) - 2
    y0 = geometry.origin_y + 4 * j + (my >> 4) - 2
    return x0, y0, mx & 15, my & 15


def block_inside(geometry, x0, y0):
    limit = geometry.size - 1
    return 0 <= x0 and x0 + 8 <= limit and 0 <= y0 and y0 + 8 <= limit


def candidate_valid(geometry, pair):
    for j in range(geometry.rows):
        for i in range(geometry.columns):
            x0, y0, _, _ = block_position(geometry, pair, i, j)
            if not block_inside(geometry, x0, y0):
                return False
    return True


def corners_valid(geometry, pair):
    for j in (0, geometry.rows - 1):
        for i in (0, geometry.columns - 1):
            x0, y0, _, _ = block_position(geometry, pair, i, j)
            if not block_inside(geometry, x0, y0):
                return False
    return True


# interpolate

def predict_subblock(window, x0, y0, fx, fy):
    taps_h = FILTER[fx]
    taps_v = FILTER[fy]
    columns = []
    for y in range(9):
        row = window[y0 + y]
        columns.append([taps_h[0] * row[x0 + x] + taps_h[1] * row[x0 + x + 1]
                        + taps_h[2] * row[x0 + x + 2] + taps_h[3] * row[x0 + x + 3]
                        + taps_h[4] * row[x0 + x + 4] + taps_h[5] * row[x0 + x + 5]
                        for x in range(4)])
    prediction = []
    for y in range(4):
        out = []
        for x in range(4):
            u = (taps_v[0] * columns[y][x] + taps_v[1] * columns[y + 1][x]
                 + taps_v[2] * columns[y + 2][x] + taps_v[3] * columns[y + 3][x]
                 + taps_v[4] * columns[y + 4][x] + taps_v[5] * columns[y + 5][x]) >> 6
            out.append(min(255, max(0, (u + 32) >> 6)))
        prediction.append(out)
    return prediction


def predict_candidate(geometry, window, pair):
    plane = [[0] * geometry.width for _ in range(geometry.height)]
    for j in range(geometry.rows):
        for i in range(geometry.columns):
            block = predict_subblock(window, *block_position(geometry, pair, i, j))
            for y in range(4):
                plane[4 * j + y][4 * i:4 * i + 4] = block[y]
    return plane


# cost a candidate row by row

def rate_class(pair, seed):
    distance = sum(abs(a - b) for a, b in zip(pair, seed))
    return min(15, distance.bit_length())


def accumulate_rows(rate, row_sads, best_cost=None):
    """Return (completed, cost, row) with row the index of the abandoning row.

    The exit compare follows every row, so a candidate whose rate alone reaches the best
    is abandoned after its first row, not before it.
    """
    running = rate
    for row, sad in enumerate(row_sads):
        running = min(COST_MAX, running + sad)
        if best_cost is not None and running >= best_cost:
            return False, running, row
    return True, running, None


def row_sads(geometry, window, cu, pair, cache):
    for j in range(geometry.rows):
        for i in range(geometry.columns):
            key = block_position(geometry, pair, i, j)
            block = cache.get(key)
            if block is None:
                block = predict_subblock(window, *key)
                cache[key] = block
            for y in range(4):
                target = cu[4 * j + y]
                predicted = block[y]
                yield sum(abs(predicted[x] - target[4 * i + x]) for x in range(4))


# apply a rotation-zoom entry

def rz_operation(operation, x, y):
    kind, shift = operation
    k = abs(shift)
    if kind == "rotate":
        if shift > 0:
            return x - (y >> k), y + (x >> k)
        return x + (y >> k), y - (x >> k)
    if shift > 0:
        return x + (x >> k), y + (y >> k)
    return x - (x >> k), y - (y >> k)


def rz_rotate(pair, entry, width, height):
    v0x, v0y, v1x, v1y = pair
    dx = v1x - v0x
    dy = v1y - v0y

    # turn the top-right corner about the top-left one
    px = 16 * width + dx
    py = dy
    for operation in RZ_TABLE[entry]:
        px, py = rz_operation(operation, px, py)
    new_dx = px - 16 * width
    new_dy = py

    # move both points back so that the centre vector stays
    ex = new_dx - dx
    ey = new_dy - dy
    if height > width:
        tx, ty = ex << 1, ey << 1
    elif height < width:
        tx, ty = ex >> 1, ey >> 1
    else:
        tx, ty = ex, ey
    n0x = v0x - ((ex - ty) >> 1)
    n0y = v0y - ((ey + tx) >> 1)
    return n0x, n0y, n0x + new_dx, n0y + new_dy


# form the candidates of a round

def translation_round(best, search_range):
    candidates = []
    for dy in range(-search_range, search_range + 1):
        for dx in range(-search_range, search_range + 1):
            if dx or dy:
                step_x = 16 * dx
                step_y = 16 * dy
                candidates.append((best[0] + step_x, best[1] + step_y,
                                   best[2] + step_x, best[3] + step_y))
    return candidates


def rz_round(best, geometry):
    return [rz_rotate(best, entry, geometry.width, geometry.height)
            for entry in range(len(RZ_TABLE))]


def refinement_round(best, step):
    candidates = []
    for component in range(4):
        for sign in (1, -1):
            candidate = list(best)
            candidate[component] += sign * step
            candidates.append(tuple(candidate))
    return candidates


def level_rounds(level, geometry, config):
    """Return (round number, maker) pairs after round 0, makers taking the best pair."""
    if level < 2:
        search_range = config["quarter_range"] if level == 0 else config["half_range"]
        rz_enable = config["quarter_rz"] if level == 0 else config["half_rz"]
        rounds = [(1, lambda best: translation_round(best, search_range))]
        if rz_enable and geometry.subblocks > 1:
            rounds.append((2, lambda best: rz_round(best, geometry)))
        return rounds
    full_step = config["full_step"]
    return [(number, lambda best, step=1 << (full_step + 1 - number): refinement_round(best, step))
            for number in range(1, full_step + 2)]


# search one level

@dataclass
class Candidate:
    level: int
    round: int
    index: int
    pair: tuple
    status: str
    rate: int = 0
    cost: int = 0
    subblock: int = -1
    row: int = -1
    best: bool = False


@dataclass
class LevelResult:
    level: int
    seed: tuple
    start: tuple
    start_valid: bool
    best: tuple
    best_cost: int
    best_round: int
    best_index: int


# Raise instead of wrapping: the search keeps every valid pair well inside 16 bits, so a
# wider value is a fault of the model or of its caller.
def check_relative(pair):
    for component in pair:
        if not RELATIVE_MIN <= component <= RELATIVE_MAX:
            raise ValueError("relative vector %d does not fit 16 bits" % component)


def search_level(level, geometry, window, cu, config, seed, start, trace):
    cache = {}
    best_pair = None
    best_cost = None
    best_from = None

    def evaluate(pair, round_number, index):
        nonlocal best_pair, best_cost, best_from
        check_relative(pair)
        if not candidate_valid(geometry, pair):
            trace.append(Candidate(level, round_number, index, pair, "skipped"))
            return
        rate = config["rate"][rate_class(pair, seed)]
        completed, cost, row = accumulate_rows(
            rate, row_sads(geometry, window, cu, pair, cache), best_cost)
        if completed:
            best_pair = pair
            best_cost = cost
            best_from = (round_number, index)
            trace.append(Candidate(level, round_number, index, pair, "completed", rate, cost,
                                   best=True))
        else:
            trace.append(Candidate(level, round_number, index, pair, "abandoned", rate, cost,
                                   row // 4, row % 4))

    # cost round 0, falling back to the nominal position
    check_relative(start)
    start_valid = candidate_valid(geometry, start)
    first = start
    if not start_valid:
        trace.append(Candidate(level, 0, 0, start, "replaced"))
        first = ZERO_PAIR
    evaluate(first, 0, 0)

    # cost the level's own seed too, which a doubled coarse vector can miss
    if level > 0:
        evaluate(seed, 0, 1)

    for round_number, make in level_rounds(level, geometry, config):
        for index, pair in enumerate(make(best_pair)):
            evaluate(pair, round_number, index)

    return LevelResult(level, seed, start, start_valid, best_pair, best_cost, *best_from)


# search one CU

@dataclass
class SearchResult:
    beats: tuple
    vectors: tuple
    cost: int
    offset: tuple
    levels: list
    trace: list
    cand_count: int
    cand_subblocks: int


def header_seed(header):
    return (header["seed_v0x"], header["seed_v0y"], header["seed_v1x"], header["seed_v1y"])


def search_cu(config, cu_header_fields, cu_samples, window_samples):
    """Search one CU. Samples are 8-bit, rows top to bottom; the window is 128x128."""
    header = cu_header_fields
    width = 32 if header["width32"] else 16
    height = 32 if header["height32"] else 16
    if len(cu_samples) != height or any(len(row) != width for row in cu_samples):
        raise ValueError("CU samples do not match the header's size")
    if len(window_samples) != 128 or any(len(row) != 128 for row in window_samples):
        raise ValueError("the window must be 128x128")

    seed = header_seed(header)
    offset = window_offset(seed)
    relative = relative_seed(seed, offset)
    windows = pyramid(window_samples)
    cus = pyramid(cu_samples)

    trace = []
    levels = []
    start = level_seed(relative, 0)
    for level in range(3):
        geometry = level_geometry(level, width, height)
        result = search_level(level, geometry, windows[level], cus[level], config,
                              level_seed(relative, level), start, trace)
        levels.append(result)
        start = tuple(2 * c for c in result.best)

    full = levels[2]
    bx, by = offset
    vectors = tuple(saturate_result(c + 16 * b)
                    for c, b in zip(full.best, (bx, by, bx, by)))
    seq = header["cu_seq"]
    beats = (vectors_beat(seq, vectors),
             cost_beat(seq, header["pos_x"], header["pos_y"], full.best_cost))
    completed = sum(1 for c in trace if c.level == 2 and c.status == "completed")
    subblocks = level_geometry(2, width, height).subblocks
    return SearchResult(beats, vectors, full.best_cost, offset, levels, trace,
                        completed, completed * subblocks)


# pack and unpack beats

def vectors_beat(seq, vectors):
    word = (seq & 15) << 59
    for n, component in enumerate(vectors):
        word |= (component & 0x3FFF) << (42 - 14 * n)
    return word


def cost_beat(seq, pos_x, pos_y, cost):
    return (1 << 63) | (seq & 15) << 59 | (pos_x & 0xFFFF) << 36 | (pos_y & 0xFFFF) << 20 \
        | (cost & 0xFFFFF)


def signed14(value):
    value &= 0x3FFF
    return value - 0x4000 if value & 0x2000 else value


def encode_header(header, junk=0):
    word = 1 << 127 | (header["cu_seq"] & 15) << 123
    word |= (header["width32"] & 1) << 122 | (header["height32"] & 1) << 121
    word |= (header["pos_y"] & 0xFFFF) << 96 | (header["pos_x"] & 0xFFFF) << 80
    for n, component in enumerate(header_seed(header)):
        word |= (component & 0x3FFF) << (42 - 14 * n)
    ignored = (0x1FF << 112) | (0xFFFFFF << 56)
    return word | (junk & ignored)


def decode_header(word):
    if not word >> 127 & 1:
        raise ValueError("not a header beat")
    return {
        "cu_seq": word >> 123 & 15,
        "width32": word >> 122 & 1,
        "height32": word >> 121 & 1,
        "pos_y": word >> 96 & 0xFFFF,
        "pos_x": word >> 80 & 0xFFFF,
        "seed_v0x": signed14(word >> 42),
        "seed_v0y": signed14(word >> 28),
        "seed_v1x": signed14(word >> 14),
        "seed_v1y": signed14(word),
    }


def lanes_beat(lanes):
    word = 0
    for i, lane in enumerate(lanes):
        word |= (lane & 0xFFFF) << (16 * i)
    return word


def beat_samples(word):
    return [(word >> (16 * i + 2)) & 0xFF for i in range(8)]


def decode_cu_samples(beats, width, height):
    per_row = width // 8
    if len(beats) != per_row * height:
        raise ValueError("expected %d sample beats, got %d" % (per_row * height, len(beats)))
    rows = []
    for y in range(height):
        row = []
        for b in range(per_row):
            word = beats[y * per_row + b]
            if word >> 127 & 1:
                raise ValueError("header bit set on a sample beat")
            row += beat_samples(word)
        rows.append(row)
    return rows


def decode_window(beats):
    if len(beats) != WINDOW_BEATS:
        raise ValueError("a window is %d beats" % WINDOW_BEATS)
    first = beats[0]
    if not first >> 15 & 1:
        raise ValueError("first beat of a window has no first mark")
    if any(word >> 15 & 1 for word in beats[1:]):
        raise ValueError("first mark inside a window")
    rows = []
    for y in range(128):
        row = []
        for b in range(16):
            row += beat_samples(beats[16 * y + b])
        rows.append(row)
    return first >> 11 & 15, rows


def decode_result(beats):
    vectors, cost = beats
    return {
        "vectors": tuple(signed14(vectors >> (42 - 14 * n)) for n in range(4)),
        "cu_seq": cost >> 59 & 15,
        "pos_x": cost >> 36 & 0xFFFF,
        "pos_y": cost >> 20 & 0xFFFF,
        "cost": cost & 0xFFFFF,
    }


# read case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def load_case(folder):
    config_words = read_hex(os.path.join(folder, "config.hex"))
    writes = [(word >> 32 & 0xFF, word & 0xFFFFFFFF) for word in config_words]
    cu_beats = read_hex(os.path.join(folder, "cu.hex"))
    ref_beats = read_hex(os.path.join(folder, "ref.hex"))
    results = read_hex(os.path.join(folder, "res.hex"))
    meta = read_hex(os.path.join(folder, "meta.hex"))

    count = meta[1]
    cus = []
    position = 0
    for k in range(count):
        beats = meta[2 + 3 * k]
        header = decode_header(cu_beats[position])
        width = 32 if header["width32"] else 16
        height = 32 if header["height32"] else 16
        samples = decode_cu_samples(cu_beats[position + 1:position + beats], width, height)
        window_seq, window = decode_window(ref_beats[WINDOW_BEATS * k:WINDOW_BEATS * (k + 1)])
        if window_seq != header["cu_seq"]:
            raise ValueError("CU %d: window_seq %d, cu_seq %d" % (k, window_seq, header["cu_seq"]))
        cus.append({
            "header": header,
            "samples": samples,
            "window": window,
            "result": (results[2 * k], results[2 * k + 1]),
            "cand_count": meta[3 + 3 * k],
            "cand_subblocks": meta[4 + 3 * k],
        })
        position += beats
    return apply_register_writes(writes), writes, cus


# print the trace

def format_pair(pair):
    return "(%5d %5d %5d %5d)" % pair


def format_candidate(candidate):
    text = "  r%d #%-3d %s " % (candidate.round, candidate.index, format_pair(candidate.pair))
    if candidate.status == "skipped":
        return text + "skipped, outside the window"
    if candidate.status == "replaced":
        return text + "invalid, replaced by the zero pair"
    text += "rate %5d " % candidate.rate
    if candidate.status == "abandoned":
        return text + "abandoned at subblock %2d row %d, running %7d" % (
            candidate.subblock, candidate.row, candidate.cost)
    return text + "completed, cost %7d, new best" % candidate.cost


def level_counts(trace, level):
    counts = {"completed": 0, "abandoned": 0, "skipped": 0, "replaced": 0}
    for candidate in trace:
        if candidate.level == level:
            counts[candidate.status] += 1
    return counts


def print_trace(result, header, out=sys.stdout):
    width = 32 if header["width32"] else 16
    height = 32 if header["height32"] else 16
    seed = header_seed(header)
    out.write("CU seq %d, %dx%d at (%d, %d), seed %s, window offset (%d, %d)\n" % (
        header["cu_seq"], width, height, header["pos_x"], header["pos_y"],
        format_pair(seed), *result.offset))
    for level_result in result.levels:
        level = level_result.level
        out.write("%s level: seed %s, start %s%s\n" % (
            LEVEL_NAMES[level], format_pair(level_result.seed), format_pair(level_result.start),
            "" if level_result.start_valid else " (invalid)"))
        for candidate in result.trace:
            if candidate.level == level:
                out.write(format_candidate(candidate) + "\n")
        counts = level_counts(result.trace, level)
        out.write("  best %s cost %d from r%d #%d; %d completed, %d abandoned, %d skipped\n" % (
            format_pair(level_result.best), level_result.best_cost, level_result.best_round,
            level_result.best_index, counts["completed"], counts["abandoned"], counts["skipped"]))
    out.write("result %s cost %d, beats %016x %016x, CAND_COUNT +%d, CAND_SUBBLOCKS +%d\n" % (
        format_pair(result.vectors), result.cost, result.beats[0], result.beats[1],
        result.cand_count, result.cand_subblocks))


def run_case(folder, trace=False, only=None, out=sys.stdout):
    config, _, cus = load_case(folder)
    if trace:
        out.write("SEARCH 0x%04x, rates %s\n" % (encode_search(config), config["rate"]))
    failures = 0
    for k, cu in enumerate(cus):
        if only is not None and k != only:
            continue
        result = search_cu(config, cu["header"], cu["samples"], cu["window"])
        if trace:
            out.write("== CU %d\n" % k)
            print_trace(result, cu["header"], out)
        expected = (cu["result"], cu["cand_count"], cu["cand_subblocks"])
        found = (result.beats, result.cand_count, result.cand_subblocks)
        if found != expected:
            failures += 1
            out.write("CU %d: MISMATCH, model %s, case files %s\n" % (k, found, expected))
        elif not trace:
            out.write("CU %d: ok\n" % k)
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Awka-AME search model")
    parser.add_argument("--trace", metavar="CASE", help="print the candidate trace of a case")
    parser.add_argument("--check", metavar="CASE", nargs="+",
                        help="check the results of cases against the model")
    parser.add_argument("--cu", type=int, help="only this CU of the case")
    args = parser.parse_args(argv)
    if args.trace:
        return 1 if run_case(args.trace, trace=True, only=args.cu) else 0
    if args.check:
        failures = 0
        for folder in args.check:
            if not os.path.isdir(folder):
                continue
            print("case %s" % folder)
            failures += run_case(folder, only=args.cu)
        print("%d CU mismatches" % failures)
        return 1 if failures else 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
