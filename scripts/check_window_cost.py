#!/usr/bin/env python3
# Awka-AME window-to-cost times against release 2.2

import argparse
import re
import sys

CU_LINE = re.compile(r"^WINDOW_COST cu (\d+) seq (\d+) window (\d+) cost (\d+)$")
END_LINE = re.compile(r"^WINDOW_COST end: (\d+) CUs timed, (\d+) cost beats unpaired, (\d+) windows open$")
HEADER_LINE = re.compile(r"\] \S+ CU (\d+) seq (\d+) matches the model: cost \d+, (-?\d+) cycles from header$")
FIGURE_LINE = re.compile(r"^FIGURE cu_cycles (\d+)$")


def read_log(path, name):
    """Return the CUs of one workload log as (seq, window, cost, header-to-cost), and its cu_cycles."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"window-cost: FAIL, cannot read the {name} log {path}: {error}")

    # The released testbench's verdict comes first
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if verdicts != ["BENCH PASS"] or any("%Error" in line for line in lines):
        sys.exit(f"window-cost: FAIL, the {name} workload did not pass: "
                 f"{verdicts[-1] if verdicts else 'no verdict'} in {path}")

    cus = []
    headers = []
    end = None
    figure = None
    for line in lines:
        if line.startswith("WINDOW_COST"):
            found = CU_LINE.match(line)
            if found:
                index, seq, window, cost = (int(field) for field in found.groups())
                if index != len(cus) or cost <= window:
                    sys.exit(f"window-cost: FAIL, out of order or reversed in {path}: '{line}'")
                cus.append((seq, window, cost))
                continue
            if line.startswith("WINDOW_COST unpaired"):
                sys.exit(f"window-cost: FAIL, {path}: {line[len('WINDOW_COST '):]}")
            found = END_LINE.match(line)
            if found and end is None:
                end = tuple(int(field) for field in found.groups())
                continue
            sys.exit(f"window-cost: FAIL, unparsed line in {path}: '{line}'")
        found = HEADER_LINE.search(line)
        if found:
            headers.append(int(found.group(3)))
        found = FIGURE_LINE.match(line)
        if found:
            figure = int(found.group(1))

    # Every cost beat must have been paired with its window, and every window with a cost beat
    if end is None:
        sys.exit(f"window-cost: FAIL, no end line in {path}")
    if end != (len(cus), 0, 0) or not cus:
        sys.exit(f"window-cost: FAIL, {path} timed {end[0]} CUs in {len(cus)} lines, with {end[1]} unpaired cost "
                 f"beats and {end[2]} windows open")
    if len(headers) != len(cus):
        sys.exit(f"window-cost: FAIL, {path} has {len(headers)} header-to-cost times for {len(cus)} CUs")
    return [cu + (header,) for cu, header in zip(cus, headers)], figure


parser = argparse.ArgumentParser(description="hold each workload CU's time from its window's first beat to its "
                                             "cost beat to that of release 2.2")
parser.add_argument("reference", help="workload log of the window-to-cost bench on release 2.2")
parser.add_argument("candidate", help="workload log of the same bench on release 3.0")
arguments = parser.parse_args()

reference, reference_figure = read_log(arguments.reference, "2.2")
candidate, candidate_figure = read_log(arguments.candidate, "3.0")
if len(reference) != len(candidate):
    sys.exit(f"window-cost: FAIL, 2.2 timed {len(reference)} CUs and 3.0 {len(candidate)}")

# Compare CU by CU, in order and by sequence number
print(f"{'CU':>3}{'seq':>5}{'window to cost 2.2':>20}{'3.0':>8}{'header to cost 2.2':>20}{'3.0':>8}")
failures = []
for index, (old, new) in enumerate(zip(reference, candidate)):
    old_time = old[2] - old[1]
    new_time = new[2] - new[1]
    print(f"{index:>3}{new[0]:>5}{old_time:>20}{new_time:>8}{old[3]:>20}{new[3]:>8}")
    if old[0] != new[0]:
        failures.append(f"CU {index} has seq {old[0]} in 2.2 and {new[0]} in 3.0")
    elif old_time != new_time:
        failures.append(f"CU {index} seq {new[0]} takes {new_time} cycles from window to cost beat, 2.2 took {old_time}")

mean_old = sum(cu[3] for cu in reference) / len(reference)
mean_new = sum(cu[3] for cu in candidate) / len(candidate)
print(f"mean header to cost: 2.2 {mean_old:.1f} (cu_cycles {reference_figure}), "
      f"3.0 {mean_new:.1f} (cu_cycles {candidate_figure})")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(f"window-cost: FAIL, {len(failures)} of {len(candidate)} CUs differ from 2.2")
print(f"window-cost: PASS, all {len(candidate)} CUs take the window-to-cost time of 2.2")
