#!/usr/bin/env python3
# Awka-AME drop at each memory's supply pins

import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="list the power, current and drop of each memory from the IR run")
    parser.add_argument("report", help="ir.rpt, with a line of power for each memory")
    parser.add_argument("folder", help="the folder of ir_VDD.csv and ir_VSS.csv")
    parser.add_argument("--supply", type=float, default=0.7, help="the rail voltage of the run, V")
    parser.add_argument("--limit", type=float, default=2.0, help="the largest drop at a memory, percent")
    args = parser.parse_args()

    memories = {}
    for line in open(args.report):
        match = re.match(r"^ir: (\S+)\s+(\S+)\s+([\d.]+) mW Liberty, ([\d.]+) mW in all$", line.strip())
        if match:
            memories[match.group(1)] = (match.group(2), float(match.group(4)))
    if len(memories) != 9:
        sys.exit(f"ir_memories: FAIL, {args.report} gives the power of {len(memories)} memories, not 9")

    drops = {}
    for rail in ("VDD", "VSS"):
        path = f"{args.folder}/ir_{rail}.csv"
        try:
            rows = list(csv.DictReader(open(path)))
        except OSError as error:
            sys.exit(f"ir_memories: FAIL, cannot read {path}: {error}")
        for row in rows:
            if row["Instance"] in memories:
                voltage = float(row["Voltage"])
                drop = args.supply - voltage if rail == "VDD" else voltage
                drops[(row["Instance"], rail)] = 100 * drop / args.supply

    failed = 0
    print(f"{'memory':28} {'master':18} {'power mW':>9} {'current mA':>11} {'VDD drop %':>11} {'VSS drop %':>11}")
    for name, (master, power) in sorted(memories.items()):
        if (name, "VDD") not in drops or (name, "VSS") not in drops:
            print(f"ir_memories: FAIL, {name} has no node in the drop files")
            failed += 1
            continue
        vdd, vss = drops[(name, "VDD")], drops[(name, "VSS")]
        print(f"{name:28} {master:18} {power:9.2f} {power / args.supply:11.2f} {vdd:11.3f} {vss:11.3f}")
        if max(vdd, vss) > args.limit:
            print(f"ir_memories: FAIL, {name} drops {max(vdd, vss):.3f}% against {args.limit}%")
            failed += 1
    if failed:
        sys.exit(f"ir_memories: FAIL, {failed} of 9 memories")
    print(f"ir_memories: PASS, every memory's supply pins within {args.limit}% at its scaled power")


if __name__ == "__main__":
    main()
