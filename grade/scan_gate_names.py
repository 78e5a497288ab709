#!/usr/bin/env python3
# Awka-AME 1.2 GHz grade: give each scan chain's output gate its stitched name in a copy of a netlist
#
# The stitch names the AND gate that ends chain N scan_out_gate_N, and the scan check's fault script
# (tests/cases/break_scan.py, as released in 1.0) finds the chain ends by those names. Placement
# repair in the grade remapped one of them under a new name. This script traces each scan_out port
# back through its buffers to the first other cell, and gives that cell the stitched name where no
# cell has it, so that the released fault script runs on the grade's netlist unchanged.

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: scan_gate_names.py NETLIST NAMED_NETLIST")
source, target = sys.argv[1:3]
text = open(source).read()

# Each instance statement: master, name, and the net on its Y pin
instances = {}
drivers = {}
for match in re.finditer(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", text, re.M | re.S):
    master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
    instances[name] = (master, pins, match)
    output = re.search(r"\.Y\(([^)]+)\)", pins)
    if output:
        drivers.setdefault(output.group(1).strip(), []).append(name)

renames = {}
for chain in range(8):
    stitched = f"scan_out_gate_{chain}"
    if stitched in instances:
        continue
    net = f"scan_out[{chain}]"
    gate = None
    for _ in range(16):
        found = drivers.get(net, [])
        if len(found) != 1:
            sys.exit(f"scan_gate_names: FAIL, {len(found)} cells drive {net}, not one")
        master, pins, _ = instances[found[0]]
        if not re.match(r"(BUF|HB)", master):
            gate = found[0]
            break
        net = re.search(r"\.A\(([^)]+)\)", pins).group(1).strip()
    if gate is None or not instances[gate][0].startswith("AND2"):
        sys.exit(f"scan_gate_names: FAIL, no AND gate behind the buffers of scan_out[{chain}]")
    renames[gate] = stitched
    print(f"scan_gate_names: chain {chain} ends on {gate} ({instances[gate][0]}), named {stitched} in the copy")

# Rename from the end of the text, so that earlier positions stay valid
for gate, stitched in sorted(renames.items(), key=lambda item: instances[item[0]][2].start(2), reverse=True):
    match = instances[gate][2]
    spacing = " " if match.group(2).endswith(" ") else ""
    text = text[:match.start(2)] + stitched + spacing + text[match.end(2):]
open(target, "w").write(text)
print(f"scan_gate_names: {len(renames)} gates renamed, {8 - len(renames)} kept their stitched names")
