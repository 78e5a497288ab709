#!/usr/bin/env python3
# Netlist with a reset synchroniser cut off from its reset

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with the first flop of a reset synchroniser "
                                                 "fed a constant in place of its reset input")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--synchroniser", default="u_core_reset_sync", help="instance of the synchroniser")
    parser.add_argument("--port", default="rst_n", help="the reset port that feeds it")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Find the synchroniser's first flop and the net on its D pin
    flop = re.search(r"^ \w+ \\" + re.escape(args.synchroniser) + r"\.first\S* +\((.*?)\);", text, re.M | re.S)
    if not flop:
        sys.exit(f"break: no first flop of {args.synchroniser} in {args.netlist}")
    data = re.search(r"\.D\(([^)]+)\)", flop.group(1))
    if not data:
        sys.exit(f"break: the first flop of {args.synchroniser} has no D pin")
    net = data.group(1).strip()

    # Follow buffers back to the port, so that the constant is the port's released level
    path = [net]
    while net != args.port:
        driver = re.search(r"^ BUF\w+ \S+ +\(\.A\(([^)]+)\),\s*\.Y\(" + re.escape(net) + r"\)\);", text, re.M)
        if not driver:
            sys.exit(f"break: {net} is driven neither by {args.port} nor by a buffer, so its released level is unknown")
        net = driver.group(1).strip()
        path.append(net)

    # Tie D to the released level, so that the synchroniser never asserts the domain's reset
    begin = flop.start(1) + data.start(1)
    finish = flop.start(1) + data.end(1)
    text = text[:begin] + "1'b1" + text[finish:]
    with open(args.copy, "w") as copy:
        copy.write(text)
    print(f"break: {args.synchroniser}.first takes 1'b1 in place of {' <- '.join(path)}, in {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
