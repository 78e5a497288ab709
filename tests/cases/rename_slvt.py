#!/usr/bin/env python3
# Layout with too many SLVT cells

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: rename_slvt.py LAYOUT_DEF SLVT_DEF")
source, target = sys.argv[1:3]
text = open(source).read()

# Turn every other LVT logic cell to its SLVT twin, taps, fill and decap aside
count = 0


def rename(match):
    global count
    count += 1
    return match.group(1) + ("_SL" if count % 2 else "_L")


text = re.sub(r"^(\s*- \S+ (?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t)_L\b", rename, text, flags=re.M)
print(f"fault: {(count + 1) // 2} of {count} LVT cells renamed to SLVT")
open(target, "w").write(text)
