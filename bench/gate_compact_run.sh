#!/usr/bin/env bash
# Clock gate testbench runs of release 3.0
set -u
cd "$(dirname "$0")/.."

src=${COMPACT_SRC:-build/ame_compact/src}
build=${GATE_BUILD:-build/gate_compact}
include=$build/include
released=bench/ame_gate_tb.sv
bench=bench/ame_gate_compact_tb.sv
mkdir -p "$include"

# check for design sources
if [ -z "${RTL:-}" ] && ! ls "$src"/rtl/*.sv > /dev/null 2>&1; then
  echo "no design sources in $src: run make compact-src, or give the files in RTL"
  exit 1
fi

# Cut the 2.2 bench around its gate list. The part before the list and the
# part after it are the same in 3.0, and the 3.0 bench includes both.
list_start="  // Gates under test, the macro gates first. The checks read each macro's"
list_end="  // Count rising edges of every gate output and macro clock pin, and those"
for marker in "module ame_gate_tb;" "$list_start" "$list_end" "endmodule"; do
  if [ "$(grep -cxF -e "$marker" "$released")" != 1 ]; then
    echo "cannot cut $released: the line '$marker' is not there exactly once"
    exit 1
  fi
done
awk -v start="$list_start" -v end="$list_end" -v head="$include/gate_tb_head.svh" -v tail="$include/gate_tb_tail.svh" '
  BEGIN {
    part = "none"
    print "// cut from bench/ame_gate_tb.sv by bench/gate_compact_run.sh" > head
    print "// cut from bench/ame_gate_tb.sv by bench/gate_compact_run.sh" > tail
  }
  $0 == "module ame_gate_tb;" { part = "head"; next }
  $0 == start { part = "list" }
  $0 == end { part = "tail" }
  $0 == "endmodule" { part = "none" }
  part == "head" { print > head }
  part == "tail" { print > tail }
' "$released"

# Count the loader's accesses that wait on a SAD read through the 3.0
# bench's own term, since the 2.2 term names the loader's write signal
sed -i \
  -e "s/^    if (dut\.u_cu_loader\.write_valid === 1'b1 && dut\.u_cu_loader\.cu_read === 1'b1)\$/    if (loader_waits === 1'b1)/" \
  -e 's/a CU buffer write waited on a read/a loader access of the CU buffer waited on a read/' \
  -e 's/a CU buffer write waiting on a read/a loader access waiting on a read/' \
  -e 's/CU buffer writes waited on a read/loader accesses of the CU buffer waited on a read/' \
  "$include/gate_tb_tail.svh"
if [ "$(grep -c 'loader_waits\|loader access' "$include/gate_tb_tail.svh")" != 4 ] ||
   grep -q 'u_cu_loader\.\|CU buffer write' "$include/gate_tb_tail.svh"; then
  echo "cannot cut $released: the collision count of 2.2 was not replaced"
  exit 1
fi
echo "cut $released into $include: $(wc -l < "$include/gate_tb_head.svh") and $(wc -l < "$include/gate_tb_tail.svh") lines"

# Take the gate count from the 3.0 bench
gates=$(sed -n 's/^  localparam int GATES = \([0-9][0-9]*\);$/\1/p' "$bench")
if [ -z "$gates" ]; then
  echo "no gate count in $bench"
  exit 1
fi

# Run the list of 2.2 on the 3.0 bench, with the checks bound into the loader
GATE_TB=$bench GATE_CHECKS=bench/ame_loader_check.sv GATE_TOP=ame_gate_compact_tb GATE_COUNT=$gates GATE_INCLUDE=$include GATE_BUILD=$build LP_SRC=$src \
  exec bench/gate_run.sh "$@"
