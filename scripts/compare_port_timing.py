#!/usr/bin/env python3
"""Awka-AME port timing through the views against the flat timing."""

import argparse
import sys

# Port groups, and whether the limit holds them. The resets are bounded by a delay that ignores
# clock latency, which a view can't follow: its reset checks count from the block's clock pin,
# so through the view they gain the clock arrival at the synchronisers.
GROUPS = [
    ("ref_data", True, lambda port: port.startswith("ref_data")),
    ("ref_valid", True, lambda port: port == "ref_valid"),
    ("ref_ready", True, lambda port: port == "ref_ready"),
    ("cu_*", True, lambda port: port.startswith("cu_")),
    ("res_*", True, lambda port: port.startswith("res_")),
    ("reg_*", True, lambda port: port.startswith("reg_") and port != "reg_rst_n"),
    ("scan_*", True, lambda port: port.startswith("scan_")),
    ("resets", False, lambda port: port in ("rst_n", "reg_rst_n")),
    ("other", True, lambda port: True),
]


def group_of(port):
    for name, held, member in GROUPS:
        if member(port):
            return name, held


def number(text):
    return None if text == "-" else float(text)


def read_slacks(path):
    slacks = {}
    with open(path) as lines:
        next(lines)
        for line in lines:
            port, _, _, _, setup, hold, setup_crpr, hold_crpr = line.split()
            slacks[port] = {"setup": number(setup), "hold": number(hold),
                            "setup_crpr": float(setup_crpr), "hold_crpr": float(hold_crpr)}
    return slacks


def compare(flat, view, name, limit, pessimism, faults):
    """Compare port by port, and give each group's worst differences and the worst held one."""
    for port in sorted(set(flat) ^ set(view)):
        faults.append(f"{name}: {port} is timed {'flat only' if port in flat else 'through the view only'}")
    if not set(flat) & set(view):
        faults.append(f"{name}: no port is timed on both sides")
    table = {}
    worst = (0.0, "")
    for port in sorted(set(flat) & set(view), key=lambda port: (len(port), port)):
        group, held = group_of(port)
        entry = table.setdefault(group, {"ports": 0, "setup": None, "hold": None, "crpr": 0.0})
        entry["ports"] += 1
        for check in ("setup", "hold"):
            if (flat[port][check] is None) != (view[port][check] is None):
                faults.append(f"{name}: {port} has {check} slack {flat[port][check]} flat and {view[port][check]} through the view")
                continue
            if flat[port][check] is None:
                continue
            credit = flat[port][f"{check}_crpr"] - view[port][f"{check}_crpr"]
            difference = view[port][check] - (flat[port][check] - credit)
            entry["crpr"] = max(entry["crpr"], credit)
            if entry[check] is None or abs(difference) > abs(entry[check][0]):
                entry[check] = (difference, port)
            if not held:
                continue
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {check}")
            # A view that reads less slack than the flat timing may lie further off than one that reads more
            if difference > limit or -difference > pessimism:
                faults.append(f"{name}: {port} {check} slack {view[port][check]:.2f} through the view, "
                              f"{flat[port][check]:.2f} flat with {credit:.2f} of common clock path")
    return table, worst


def cell(entry, check):
    return ("-", "-") if entry is None or entry[check] is None else (f"{entry[check][0]:+.2f}", entry[check][1])


parser = argparse.ArgumentParser()
parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "FLAT", "VIEW"),
                    help="a corner's name and its port slacks, flat and through the view")
parser.add_argument("--limit", type=float, required=True, help="largest difference allowed, in ps")
parser.add_argument("--pessimism-limit", type=float,
                    help="largest difference allowed where the view reads less slack, in ps; default the limit")
arguments = parser.parse_args()
pessimism_limit = arguments.limit if arguments.pessimism_limit is None else arguments.pessimism_limit

faults = []
for name, flat_file, view_file in arguments.corner:
    table, worst = compare(read_slacks(flat_file), read_slacks(view_file), name, arguments.limit, pessimism_limit, faults)
    print(f"compare: {name}, slack through the view minus flat slack, in ps ({view_file} against {flat_file})")
    print("compare: an output's flat slack is taken less the clock path that its worst path shares with the")
    print("compare: reference register of its budget (crpr), which flat timing credits and a view can't")
    print(f"compare: {'group':<10} {'ports':>5} {'setup':>8}  {'worst setup':<13} {'hold':>8}  {'worst hold':<13} {'crpr':>5}")
    for group, held, _ in GROUPS:
        if group not in table:
            continue
        entry = table[group]
        setup, setup_port = cell(entry, "setup")
        hold, hold_port = cell(entry, "hold")
        note = "" if held else "  not held, bounded ignoring clock latency"
        print(f"compare: {group:<10} {entry['ports']:>5} {setup:>8}  {setup_port:<13} {hold:>8}  {hold_port:<13} "
              f"{entry['crpr']:>5.1f}{note}")
    print(f"compare: {name} worst difference {worst[0]:+.2f} ps ({worst[1]})")

for fault in faults[:20]:
    print(f"compare: FAIL, {fault}")
if faults:
    print(f"compare: FAIL, {len(faults)} port checks over {arguments.limit:g} ps, or {pessimism_limit:g} ps "
          f"where the view reads less slack, or timed on one side only")
    sys.exit(1)
print(f"compare: PASS, every held port within {arguments.limit:g} ps of the flat timing, "
      f"or {pessimism_limit:g} ps where the view reads less slack")
