#!/usr/bin/env python3
# Awka-AME threshold voltage mix

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the placed standard cells")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent of cells")
    arguments = parser.parse_args()

    print(f"vt: reading {arguments.def_file}")
    try:
        text = open(arguments.def_file).read()
    except OSError as error:
        print(f"check-vt: FAIL, {error}")
        return 1
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        print("check-vt: FAIL, the DEF has no COMPONENTS section")
        return 1

    # Sort every component by its master's suffix
    flavours = Counter()
    physical = Counter()
    macros = Counter()
    unplaced = 0
    components = 0
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            print(f"check-vt: FAIL, unreadable component statement: {statement.strip()[:80]}")
            return 1
        components += 1
        master = words[2]
        if not any(status in words for status in ("PLACED", "FIXED")):
            unplaced += 1
        match = re.search(r"_ASAP7_75t_(\w+)$", master)
        if not match:
            macros[master] += 1
        elif PHYSICAL.match(master):
            physical[FLAVOURS.get(match.group(1), match.group(1))] += 1
        elif match.group(1) in FLAVOURS:
            flavours[FLAVOURS[match.group(1)]] += 1
        else:
            print(f"check-vt: FAIL, {master} has no known threshold voltage suffix")
            return 1
    if components != int(section.group(1)):
        print(f"check-vt: FAIL, the DEF declares {section.group(1)} components and lists {components}")
        return 1
    if unplaced:
        print(f"check-vt: FAIL, {unplaced} components are not placed")
        return 1

    cells = sum(flavours.values())
    if cells == 0:
        print("check-vt: FAIL, no standard cells found")
        return 1
    print(f"vt: {'flavour':8} {'cells':>8} {'share':>7}")
    for flavour in ("LVT", "SLVT", "RVT", "SRAM"):
        if flavours[flavour] or flavour in ("LVT", "SLVT"):
            print(f"vt: {flavour:8} {flavours[flavour]:8,} {100.0 * flavours[flavour] / cells:6.1f}%")
    print(f"vt: {'total':8} {cells:8,}")
    taps = ", ".join(f"{count:,} {flavour}" for flavour, count in sorted(physical.items()))
    memories = sum(macros.values())
    print(f"vt: not counted: {sum(physical.values()):,} taps, fill and decap cells ({taps or 'none'}), "
          f"{memories} memories")

    share = 100.0 * flavours["SLVT"] / cells
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"check-vt: {verdict}, SLVT {share:.1f}% of {cells:,} cells, limit {arguments.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
