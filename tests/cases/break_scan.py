#!/usr/bin/env python3
# Netlist with scan chain faults

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: break_scan.py NETLIST CHAIN_RECORD BROKEN_NETLIST")
source, record, target = sys.argv[1:4]
text = open(source).read()

# Read the flops of each chain from the stitching record
chains = {}
chain = None
for line in open(record):
    words = line.split()
    if words and words[0] == "chain":
        chain = int(words[1])
        chains[chain] = []
    elif words:
        chains[chain].append(words[0].replace("\\", ""))


def instance_span(name):
    """Start and end of an instance statement, found by its escaped Verilog name."""
    match = re.search(r"^ \w+ " + re.escape("\\" + name) + r" +\(.*?\);", text, re.M | re.S)
    if not match:
        sys.exit(f"break_scan: instance {name} not found in {source}")
    return match.start(), match.end()


# Tie the scan input of a flop in the middle of chain 2 low, which cuts the chain there
flop = chains[2][len(chains[2]) // 2]
start, end = instance_span(flop)
statement, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"break_scan: {flop} has no SI pin")
text = text[:start] + statement + text[end:]
print(f"fault: chain 2 cut at {flop}, flop {len(chains[2]) // 2 + 1} of {len(chains[2])}")

# Swap the outputs of the scan_out gates of chains 5 and 6
gates = {}
for chain in (5, 6):
    match = re.search(rf"^ \w+ scan_out_gate_{chain} \(.*?\.Y\(([^)]*)\)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"break_scan: scan_out_gate_{chain} not found in {source}")
    gates[chain] = match
(first, second) = (gates[5], gates[6])
edits = sorted([(first.start(1), first.end(1), second.group(1)), (second.start(1), second.end(1), first.group(1))],
               reverse=True)
for begin, finish, net in edits:
    text = text[:begin] + net + text[finish:]
print("fault: the ends of chains 5 and 6 cross to scan_out[6] and scan_out[5]")

open(target, "w").write(text)
