#!/usr/bin/env bash
# Simulation check run
set -u

name=$1
pass_line=$2
files=$3
top=$4
log=$5
shift 5

# Run, showing the testbench's progress lines as they come
start=$(date +%s)
tools/check_sim.sh "$files" "$top" "$@" 2>&1 | tee "$log" | grep --line-buffered -E '^[a-z]+: |^ERROR|^FATAL'
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))

# Pass only on a clean exit that ends on the testbench's own pass line
last=$(grep -v '^\s*$' "$log" | tail -1)
if [ "$status" -eq 0 ] && [ "$last" = "$pass_line" ] && ! grep -q -E '^(ERROR|FATAL)' "$log"; then
  echo "$name: PASS in $seconds s, log in $log"
  exit 0
fi
echo "$name: FAIL in $seconds s (exit $status, last line '$last'), log in $log"
exit 1
