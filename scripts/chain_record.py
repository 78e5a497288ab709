#!/usr/bin/env python3
# Awka-AME chain record, traced through the routed netlist

import argparse
import re
import sys

OUTPUTS = {"Y", "QN", "Q"}
PASSING = ("BUF", "HB", "INV")


def read_netlist(path):
    text = open(path).read()
    loads = {}
    cells = {}
    for match in re.finditer(r"^\s+(\w+)\s+(\\\S+|\S+)\s+\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin not in OUTPUTS and net:
                loads.setdefault(net, []).append((name, pin))
    return cells, loads


def next_stage(cells, loads, net, shift_terms):
    # Follow buffers, inverters and delay cells to a scan input, or into a spare stage's shift term
    frontier = [net]
    for _ in range(8):
        found = []
        following = []
        for current in frontier:
            for name, pin in loads.get(current, []):
                cell, pins = cells[name]
                if cell.startswith("SDFH") and pin == "SI":
                    found.append(name)
                elif name in shift_terms and pin == "B":
                    found.append(shift_terms[name])
                elif cell.startswith(PASSING) and not name.startswith("spare_"):
                    following.append(pins["Y"])
        if len(found) > 1:
            sys.exit("chains: FAIL, %s feeds %d scan stages" % (net, len(found)))
        if found:
            return found[0]
        frontier = following
    return None


def main():
    parser = argparse.ArgumentParser(description="write the chain record of a netlist by tracing each chain")
    parser.add_argument("netlist")
    parser.add_argument("record", help="the flow's record of the 1.0 layout, for the clocks and lengths")
    parser.add_argument("output")
    parser.add_argument("--stages", help="lines of 'new_flop next_stage' of the 1.1 ECO")
    args = parser.parse_args()

    released = [re.match(r"^chain (\d+) (\S+) (\d+)$", line.rstrip()) for line in open(args.record)]
    released = [(int(m.group(1)), m.group(2), int(m.group(3))) for m in released if m]
    if not released:
        sys.exit("chains: FAIL, %s names no chain" % args.record)
    new_stages = {}
    if args.stages:
        new_stages = dict(line.split() for line in open(args.stages) if line.strip())
    new_stages = {flop: following.replace("\\", "") for flop, following in new_stages.items()}
    cells, loads = read_netlist(args.netlist)

    # A spare stage is entered through the NAND2 whose output drives the scan multiplexer into its D
    shift_terms = {}
    for flop in new_stages:
        mux = [name for name, (cell, pins) in cells.items() if pins.get("Y") == cells[flop][1]["D"]]
        if len(mux) != 1:
            sys.exit("chains: FAIL, no single driver of %s/D" % flop)
        for pin in ("A", "B"):
            term = [name for name, (cell, pins) in cells.items() if pins.get("Y") == cells[mux[0]][1][pin]]
            if term and "shift" in cells[term[0]][1]["Y"]:
                shift_terms[term[0]] = flop
    if len(shift_terms) != len(new_stages):
        sys.exit("chains: FAIL, found the shift terms of %d of %d new stages" % (len(shift_terms), len(new_stages)))

    with open(args.output, "w") as file:
        for number, clock, length in released:
            members = []
            net = "scan_in[%d]" % number
            while True:
                stage = next_stage(cells, loads, net, shift_terms)
                if stage is None:
                    break
                if stage in members or len(members) > 4 * length:
                    sys.exit("chains: FAIL, chain %d loops at %s" % (number, stage))
                members.append(stage)
                net = cells[stage][1]["QN"]
            added = [flop for flop in new_stages if flop in members]
            for flop in added:
                position = members.index(flop)
                if position + 1 >= len(members) or members[position + 1] != new_stages[flop]:
                    sys.exit("chains: FAIL, %s is not just before %s" % (flop, new_stages[flop]))
            print("chains: chain %d (%s) has %d stages, %d in 1.0%s" % (
                number, clock, len(members), length, "".join(", with %s" % flop for flop in added)))
            if len(members) != length + len(added):
                sys.exit("chains: FAIL, chain %d has %d stages where %d are expected" % (
                    number, len(members), length + len(added)))
            file.write("chain %d %s %d\n" % (number, clock, len(members)))
            for member in members:
                file.write("  %s\n" % member.replace("[", "\\[").replace("]", "\\]"))
    placed = sum(1 for flop in new_stages if any(flop in line for line in open(args.output)))
    if placed != len(new_stages):
        sys.exit("chains: FAIL, %d of %d new stages are on no chain" % (len(new_stages) - placed, len(new_stages)))


if __name__ == "__main__":
    main()
