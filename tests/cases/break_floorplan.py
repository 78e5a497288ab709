#!/usr/bin/env python3
# Placed DEF with floorplan and scan faults

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: break_floorplan.py PLACED_DEF BROKEN_DEF")
source, target = sys.argv[1:3]
text = open(source).read()
die_y0 = int(re.search(r"DIEAREA \( -?\d+ (-?\d+) \)", text).group(1))

# Turn the first 256x128 memory to R180
memory = re.search(r"^(\s*- (\S+) fakeram_256x128 \+ FIXED \( -?\d+ -?\d+ \)) (\w+)", text, re.M)
text = text[:memory.start(3)] + "S" + text[memory.end(3):]
print(f"fault: {memory.group(2)} turned to R180")

# Move ref_valid to the south edge
pin = re.search(r"^\s*- ref_valid .*?\+ PLACED \( (-?\d+) (-?\d+) \) (\w+)", text, re.M | re.S)
text = text[:pin.start(2)] + str(die_y0) + text[pin.end(2):pin.start(3)] + "N" + text[pin.end(3):]
print("fault: ref_valid moved to the south edge")

# Put a cell just under the first 256x128 memory, inside its halo
x, y = (int(v) for v in re.search(r"FIXED \( (-?\d+) (-?\d+) \)", memory.group(1)).groups())
cell = re.search(r"^(\s*- (\S+) (?!TAPCELL)[A-Z]\w+_ASAP7_75t_S?L \+ PLACED \( )(-?\d+) (-?\d+)( \) \w+)", text, re.M)
text = text[:cell.start(3)] + f"{x + 2000} {y - 1000}" + text[cell.end(4):]
print(f"fault: {cell.group(2)} placed in the halo of {memory.group(2)}")

# Cut a scan chain by dropping the first SI pin from the net that feeds it
nets = text.index("\nNETS ")
link = re.compile(r"\( (\S+) SI \) ?").search(text, nets)
text = text[:link.start()] + text[link.end():]
print(f"fault: scan chain cut before {link.group(1)}")

# Untie the first spare input, and hang a spare output on another group's tie net ahead of its tie
tie_nets = re.findall(r"^\s*- (spare_\S+_tie) \( (\S+) (\S+) \)", text[nets:], re.M)
if len(tie_nets) < 2:
    sys.exit("fault: the placed design has fewer than two groups of spare cells")
net, inst, pin = tie_nets[0]
link = re.compile(rf"(^\s*- {net} )\( {re.escape(inst)} {pin} \) ", re.M).search(text, nets)
text = text[:link.start()] + link.group(1) + text[link.end():]
print(f"fault: {inst}/{pin} untied from {net}")
net = tie_nets[1][0]
group = net[:-len("_tie")]
link = re.compile(rf"^\s*- {net} ", re.M).search(text, nets)
text = text[:link.end()] + f"( {group}_inv0 Y ) " + text[link.end():]
print(f"fault: {group}_inv0/Y drives {net}")

open(target, "w").write(text)
print(f"fault: written {target}")
