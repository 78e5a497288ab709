#!/usr/bin/env python3
# Release 1.1: differences between two timing models, pin by pin

import argparse
import re
import sys


def tables(path):
    # Collect every table of every pin, keyed by pin, related pin, arc type and table name
    text = open(path).read().replace("\\\n", "")
    found = {}
    for pin_match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        pin = pin_match.group(1)
        depth = 0
        index = pin_match.end() - 1
        start = index
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        body = text[start:index]
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s{6}\}", body, re.S):
            arc = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', arc)
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            key_base = (pin, related.group(1) if related else "", kind.group(1) if kind else "combinational")
            for table in re.finditer(r"(\w+)\s*\([^)]*\)\s*\{[^{}]*?values\s*\(([^)]*)\)", arc, re.S):
                values = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", table.group(2))]
                found[key_base + (table.group(1),)] = values
    return found


def main():
    parser = argparse.ArgumentParser(description="compare the timing tables of two Liberty models")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--show", type=int, default=10, help="pins to list")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps below which a change is only counted")
    args = parser.parse_args()

    before = tables(args.before)
    after = tables(args.after)
    if not before or set(before) != set(after):
        sys.exit("liberty: FAIL, the models hold different arcs (%d and %d tables)" % (len(before), len(after)))
    worst = {}
    for key, values in before.items():
        other = after[key]
        if len(values) != len(other):
            sys.exit("liberty: FAIL, table %s has another size" % (key,))
        change = max(abs(a - b) for a, b in zip(values, other))
        pin = key[0]
        if change > worst.get(pin, (0.0, None))[0]:
            worst[pin] = (change, key)
    changed = sorted(((change, key) for change, key in worst.values() if change > args.tolerance), reverse=True)
    small = sum(1 for change, key in worst.values() if 0 < change <= args.tolerance)
    print("liberty: %d tables on %d pins; %d pins differ by more than %.1f ps, %d by less" % (
        len(before), len({key[0] for key in before}), len(changed), args.tolerance, small))
    for change, key in changed[:args.show]:
        print("liberty: %-16s %-10s %-22s %-18s largest change %.2f ps" % (key[0], key[1], key[2], key[3], change))


if __name__ == "__main__":
    main()
