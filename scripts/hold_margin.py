#!/usr/bin/env python3
# Awka-AME hold margin of the post-route stages

import argparse
import math
import sys


def read_slacks(path):
    slacks = {}
    try:
        with open(path) as handle:
            for line in handle:
                name, value = line.rstrip("\n").split("\t")
                slack = float(value)
                if not math.isfinite(slack):
                    raise ValueError(f"{name} has slack {value}")
                slacks[name] = slack
    except (OSError, ValueError) as error:
        sys.exit(f"hold_margin: FAIL, cannot read {path}: {error}")
    if not slacks:
        sys.exit(f"hold_margin: FAIL, {path} holds no endpoint")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, math.ceil(share * len(ordered)) - 1)]


parser = argparse.ArgumentParser()
parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("MODE", "FLOW", "SIGNOFF"),
                    help="a mode and its hold slacks as the flow's stages see them and as sign-off sees them")
parser.add_argument("--margin", type=float, required=True, help="the hold stages' margin (ps)")
parser.add_argument("--allowance", type=float, required=True, help="what the margin keeps over the worst difference (ps)")
parser.add_argument("--ends", type=int, default=5, help="ends listed from the worst")
arguments = parser.parse_args()

# Pair the ends of each mode and take the flow's slack less sign-off's
differences = []
for mode, flow_path, signoff_path in arguments.run:
    flow = read_slacks(flow_path)
    signoff = read_slacks(signoff_path)
    common = flow.keys() & signoff.keys()
    print(f"hold_margin: {mode}, {len(flow)} ends in the flow, {len(signoff)} in sign-off, {len(common)} in both")
    if len(common) < 0.99 * len(signoff):
        sys.exit(f"hold_margin: FAIL, {mode}: {len(signoff) - len(common)} of sign-off's ends are missing from the flow's")
    differences += [(flow[name] - signoff[name], mode, name, flow[name], signoff[name]) for name in common]

# Report the distribution in each mode and in all, and the ends that set it
for mode in sorted({difference[1] for difference in differences}):
    values = [difference[0] for difference in differences if difference[1] == mode]
    print(f"hold_margin: {mode}, flow less sign-off: worst {max(values):+.2f} ps, 99.9th percentile "
          f"{percentile(values, 0.999):+.2f}, mean {sum(values) / len(values):+.2f}")
values = [difference[0] for difference in differences]
worst = max(values)
print(f"hold_margin: {len(values)} ends, flow less sign-off: worst {worst:+.2f} ps, 99.9th percentile "
      f"{percentile(values, 0.999):+.2f}, 99th {percentile(values, 0.99):+.2f}, mean {sum(values) / len(values):+.2f}, "
      f"least {min(values):+.2f}")
for difference, mode, name, flow_slack, signoff_slack in sorted(differences, reverse=True)[:arguments.ends]:
    print(f"hold_margin:   {difference:+.2f} ps {mode} {name} (flow {flow_slack:+.2f}, sign-off {signoff_slack:+.2f})")
for mode in sorted({difference[1] for difference in differences}):
    low = min((difference for difference in differences if difference[1] == mode), key=lambda item: item[4])
    print(f"hold_margin:   {mode} least sign-off slack {low[4]:+.2f} ps at {low[2]} (flow {low[3]:+.2f})")

# The margin must cover the worst difference with the allowance
needed = math.ceil((max(worst, 0.0) + arguments.allowance) * 10) / 10
if arguments.margin < needed:
    sys.exit(f"hold_margin: FAIL, the stages' margin of {arguments.margin} ps is under the {needed} ps that the worst "
             f"difference and an allowance of {arguments.allowance} ps need")
print(f"hold_margin: PASS, the stages' margin of {arguments.margin} ps covers the {needed} ps that the worst difference "
      f"and an allowance of {arguments.allowance} ps need")
