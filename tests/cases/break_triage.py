#!/usr/bin/env python3
# Path reports with faults

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: break_triage.py SETUP_REPORT HOLD_REPORT FOLDER")
setup, hold, folder = sys.argv[1:4]


def path_starts(lines):
    starts = [number for number, line in enumerate(lines) if line.startswith("Startpoint:")]
    if len(starts) < 20:
        sys.exit(f"break_triage: {len(starts)} paths in the report, too few to break")
    return starts


# Cut the setup report in the middle of its tenth path
lines = open(setup).read().splitlines()
starts = path_starts(lines)
cut = (starts[9] + starts[10]) // 2
open(f"{folder}/truncated.rpt", "w").write("\n".join(lines[:cut]) + "\n")
print(f"fault: truncated.rpt stops at line {cut} of {len(lines)}, inside the path from line {starts[9] + 1}")

# Run the delay and time columns of a row of the fifth hold path together, as a wide figure would
lines = open(hold).read().splitlines()
starts = path_starts(lines)
for number in range(starts[4], starts[5]):
    merged, count = re.subn(r"^( *-?\d+\.\d+) +(-?\d+\.\d+ [\^v] )", r"\1\2", lines[number])
    if count:
        lines[number] = merged
        break
else:
    sys.exit("break_triage: the fifth hold path has no row with a delay and a time")
open(f"{folder}/merged.rpt", "w").write("\n".join(lines) + "\n")
print(f"fault: merged.rpt line {number + 1} reads '{merged}'")

# Raise the slack of the worst setup path by 40 ps, leaving its times as they are
lines = open(setup).read().splitlines()
for number, line in enumerate(lines):
    match = re.fullmatch(r"( *)(-?\d+\.\d+)(   slack \((?:MET|VIOLATED)\))", line)
    if match:
        figure = f"{float(match.group(2)) + 40:.2f}"
        lines[number] = figure.rjust(len(match.group(1) + match.group(2))) + match.group(3)
        break
else:
    sys.exit("break_triage: no slack line in the setup report")
open(f"{folder}/slack.rpt", "w").write("\n".join(lines) + "\n")
print(f"fault: slack.rpt line {number + 1} reads '{lines[number]}'")
