#!/usr/bin/env python3
# Awka-AME port-register arrival against release 1.x

import argparse
import sys


def read_mean(path, clock):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"arrival: FAIL, cannot read {path}: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) == 5 and fields[0] == clock:
            try:
                return float(fields[1])
            except ValueError:
                break
    sys.exit(f"arrival: FAIL, no mean arrival of {clock} in {path}")


parser = argparse.ArgumentParser(description="hold the mean clock arrival at the port registers to that of 1.x")
parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "BUILT", "RELEASED"),
                    help="a corner's name, the arrival record of the layout and that of release 1.0")
parser.add_argument("--clock", default="clk")
parser.add_argument("--limit", type=float, default=5.0, help="largest difference in ps")
arguments = parser.parse_args()

# Compare the means corner by corner
failed = 0
for name, built, released in arguments.corner:
    mean = read_mean(built, arguments.clock)
    reference = read_mean(released, arguments.clock)
    difference = mean - reference
    verdict = "pass" if abs(difference) <= arguments.limit else "FAIL"
    print(f"arrival: {name} {arguments.clock} at the port registers {mean:.1f} ps, 1.x {reference:.1f} ps, "
          f"difference {difference:+.1f} ps, limit {arguments.limit:.1f}: {verdict}")
    failed += verdict == "FAIL"
if failed:
    sys.exit(f"arrival: FAIL, {failed} of {len(arguments.corner)} corners more than {arguments.limit:.1f} ps from 1.x")
print(f"arrival: PASS, every corner within {arguments.limit:.1f} ps of 1.x")
