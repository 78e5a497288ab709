#!/usr/bin/env python3
# Parasitics with one net's capacitance scaled

import sys

if len(sys.argv) != 5:
    sys.exit("usage: break_spef.py SPEF NET FACTOR OUTPUT")
source, net, factor, output = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]

# Find the net's index in the name map
index = None
scaled = 0
with open(source) as lines, open(output, "w") as result:
    section = None
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[1] == net and index is None:
            index = fields[0]
        if line.startswith("*D_NET"):
            section = "net" if fields[1] == index else None
        elif section and line.startswith("*CAP"):
            section = "cap"
        elif section and line.startswith("*RES"):
            section = "net"

        # Scale each ground and coupling capacitance of the net
        if section == "cap" and fields and fields[0].isdigit():
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        result.write(line)
if not scaled:
    sys.exit(f"break_spef: {net} has no capacitance in {source}")
print(f"fault: {scaled} capacitances of {net} scaled by {factor} in {output}")
