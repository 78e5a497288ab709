#!/usr/bin/env python3
# Awka-AME pin edges, order and layers against the released abstract

import argparse
import re
import sys

sys.path.insert(0, "grade")
from compare_pins import read_def_pins, read_lef_pins  # noqa: E402

PITCH_NM = 48


def die_size(path, pattern, scale):
    match = re.search(pattern, open(path).read())
    if not match:
        sys.exit(f"pin_order: FAIL, no outline in {path}")
    return tuple(round(float(value) * scale) for value in match.groups())


def edge_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    if x0 == 0:
        return "west", (y0 + y1) // 2
    if x1 == width:
        return "east", (y0 + y1) // 2
    if y0 == 0:
        return "south", (x0 + x1) // 2
    if y1 == height:
        return "north", (x0 + x1) // 2
    return None, None


def main():
    parser = argparse.ArgumentParser(description="require every signal pin of a layout to keep the released "
                                                 "abstract's edge, place in order along it, layer and shape size")
    parser.add_argument("layout", help="the layout's DEF")
    parser.add_argument("released", help="the released LEF abstract")
    args = parser.parse_args()
    print(f"pin_order: {args.layout} against {args.released}")
    layout, units = read_def_pins(args.layout)
    released = read_lef_pins(args.released, units)
    width, height = die_size(args.layout, r"\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", 1)
    released_width, released_height = die_size(args.released, r"\n  SIZE (\S+) BY (\S+) ;", units)

    failures = []
    missing = sorted(set(released) ^ set(layout))
    if missing:
        failures.append(f"pins not in both: {missing[:5]}")
    edges = {}
    released_edges = {}
    for name in sorted(set(released) & set(layout)):
        shape = layout[name]
        old = released[name]
        side, along = edge_of(shape, width, height)
        old_side, old_along = edge_of(old, released_width, released_height)
        if side is None or side != old_side:
            failures.append(f"{name} is on the {side} edge, released on the {old_side}")
            continue
        if shape[0] != old[0]:
            failures.append(f"{name} is on {shape[0]}, released on {old[0]}")
        if (shape[3] - shape[1], shape[4] - shape[2]) != (old[3] - old[1], old[4] - old[2]):
            failures.append(f"{name} is {shape[3] - shape[1]} by {shape[4] - shape[2]}, released "
                            f"{old[3] - old[1]} by {old[4] - old[2]}")
        edges.setdefault(side, []).append((along, name))
        released_edges.setdefault(side, []).append((old_along, name))

    # Compare the order along each edge, and the spacing of neighbours
    for side in sorted(edges):
        order = [name for _, name in sorted(edges[side])]
        released_order = [name for _, name in sorted(released_edges[side])]
        if order != released_order:
            first = next(index for index, pair in enumerate(zip(order, released_order)) if pair[0] != pair[1])
            failures.append(f"the {side} edge's order differs at place {first}: {order[first]}, "
                            f"released {released_order[first]}")
        places = sorted(along for along, _ in edges[side])
        close = [pair for pair in zip(places, places[1:]) if pair[1] - pair[0] < PITCH_NM * units // 1000]
        if close:
            failures.append(f"{len(close)} neighbours on the {side} edge lie closer than {PITCH_NM} nm")
        print(f"pin_order: {side} edge, {len(order)} pins from {places[0] / units:.3f} to {places[-1] / units:.3f} um")

    for failure in failures[:20]:
        print(f"pin_order: FAIL, {failure}")
    if failures:
        sys.exit(f"pin_order: FAIL, {len(failures)} faults")
    print(f"pin_order: PASS, all {len(layout)} signal pins keep the released edge, order, layer and shape")


if __name__ == "__main__":
    main()
