#!/usr/bin/env python3
# Netlist with one gate changed

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with one AND gate made an OR")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--instance", help="the gate to change; default: the first AND2x2 of the logic")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Find an AND2x2 outside the scan output gates, which the check does not compare
    pattern = re.compile(r"^(\s*)AND2x2_ASAP7_75t_(S?L)(\s+)(\S+)(\s*\()", re.M)
    for match in pattern.finditer(text):
        name = match.group(4)
        if args.instance and name != args.instance:
            continue
        if not args.instance and name.startswith("scan_out_gate"):
            continue
        break
    else:
        sys.exit("break: no AND2x2 gate%s in %s" % (" " + args.instance if args.instance else "", args.netlist))

    # Give it the OR cell of the same drive and threshold, whose pins are named alike
    vt = match.group(2)
    changed = "%sOR2x2_ASAP7_75t_%s%s%s%s" % (match.group(1), vt, match.group(3), name, match.group(5))
    text = text[:match.start()] + changed + text[match.end():]
    with open(args.copy, "w") as copy:
        copy.write(text)
    print("break: %s is OR2x2_ASAP7_75t_%s in %s" % (name, vt, args.copy))
    return 0


if __name__ == "__main__":
    sys.exit(main())
