#!/usr/bin/env python3
# Awka-AME pins of a layout against the released abstract

import argparse
import re
import sys

DEF_PIN = re.compile(r"- (\S+) \+ NET .*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+"
                     r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) N ;", re.S)
LEF_PORT = re.compile(r"^\s*PORT\s+LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;\s+END\s*$")


def read_def_pins(path):
    text = open(path).read()
    units = re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", text)
    section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    if not units or not section:
        sys.exit(f"compare_pins: FAIL, {path} has no units or no pins section")
    pins = {}
    for entry in re.findall(r"- \S+ \+ NET [^;]*;", section.group(2)):
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        match = DEF_PIN.match(entry)
        if not match:
            sys.exit(f"compare_pins: FAIL, cannot read the pin entry '{entry[:80]}' of {path}")
        name, layer, x0, y0, x1, y1, x, y = match.groups()
        pins[name] = (layer, int(x) + int(x0), int(y) + int(y0), int(x) + int(x1), int(y) + int(y1))
    return pins, int(units.group(1))


def read_lef_pins(path, units):
    pins = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", open(path).read(), re.S):
        if re.search(r"USE (POWER|GROUND) ;", body):
            continue
        match = LEF_PORT.match(body[body.find("PORT"):])
        if not match:
            sys.exit(f"compare_pins: FAIL, cannot read the shape of pin {name} in {path}")
        layer, *box = match.groups()
        pins[name] = (layer, *(round(float(value) * units) for value in box))
    if not pins:
        sys.exit(f"compare_pins: FAIL, {path} has no signal pin")
    return pins


def main():
    parser = argparse.ArgumentParser(description="require every signal pin of a layout to equal the released abstract's")
    parser.add_argument("layout", help="the layout's DEF")
    parser.add_argument("released", help="the released LEF abstract")
    args = parser.parse_args()
    print(f"compare_pins: {args.layout} against {args.released}")
    layout, units = read_def_pins(args.layout)
    released = read_lef_pins(args.released, units)
    missing = sorted(set(released) - set(layout))
    extra = sorted(set(layout) - set(released))
    moved = sorted(name for name in set(layout) & set(released) if layout[name] != released[name])
    for name in moved[:20]:
        print(f"compare_pins: FAIL, {name} is {layout[name]}, released {released[name]}")
    if missing or extra or moved:
        sys.exit(f"compare_pins: FAIL, {len(moved)} pins moved, {len(missing)} missing, {len(extra)} added "
                 f"{(missing + extra)[:5]}")
    print(f"compare_pins: PASS, all {len(layout)} signal pins have the released layer and shape")


if __name__ == "__main__":
    main()
