#!/usr/bin/env bash
# Scan shift check of one netlist
set -u

netlist=$1
record=$2
work=$3
log=$4

# Take the chain lengths from the stitching record
if ! grep -q '^chain ' "$record" 2>/dev/null; then
  echo "check-scan: FAIL, no chains in $record"
  exit 1
fi
echo "check-scan: chain lengths in $record: $(awk '/^chain/ { printf "%s ", $4 }' "$record")"
lengths=$(awk '/^chain/ { printf "+length%d=%d ", $2, $4 }' "$record")

# Every scan flop of the netlist must be on a chain of the record. A stage built from a plain
# flop and spare gates counts when the record names it and the netlist has it.
flops=$(grep -c -E '^ SDFH\w+ ' "$netlist")
for name in $(awk '/^  / { print $1 }' "$record" | grep -v '\$_'); do
  if ! grep -q -E "^ DFFHQN\w+ $name " "$netlist"; then
    echo "check-scan: FAIL, the record names $name, which is no plain flop of $netlist"
    exit 1
  fi
  clock=$(grep -A1 -E "^ DFFHQN\w+ $name " "$netlist" | grep -o -E '\.CLK\([^)]*\)')
  if [ -z "$clock" ] || echo "$clock" | grep -q '_tie)'; then
    echo "check-scan: FAIL, the record names $name, whose clock is ${clock:-missing}"
    exit 1
  fi
  echo "check-scan: $name is a stage of plain flop and spare gates"
  flops=$((flops + 1))
done
recorded=$(awk '/^chain/ { total += $4 } END { print total }' "$record")
echo "check-scan: $flops scan stages in $netlist, $recorded in the record"
if [ "$flops" != "$recorded" ]; then
  echo "check-scan: FAIL, the netlist and the chain record differ"
  exit 1
fi

# Simulate with the cell models, the macro models and the clock gate's own model
printf '%s\n' "$work/cells.v" $(ls tb/models/*.sv) tb/ICGx1_ASAP7_75t_R.sv "$netlist" tb/scan_shift_tb.sv > "$work/scan.f"
exec scripts/sim_check.sh check-scan "SCAN PASS" "$work/scan.f" scan_shift_tb "$log" $lengths
