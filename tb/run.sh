#!/usr/bin/env bash
# Awka-AME testbench runs
set -u
cd "$(dirname "$0")/.."

# Read the options: --four-state, and names of runs to keep
simulator=verilator
selected=()
for arg in "$@"; do
  case "$arg" in
    --four-state) simulator=four-state ;;
    *) selected+=("$arg") ;;
  esac
done

# The run list that sign-off takes too
runs=(
  "+test=workload"
  "+test=stalls +seed=1"
  "+test=regs"
  "+test=core_reset"
  "+test=reg_reset"
  "+test=config"
  "+test=shapes"
  "+test=edges"
  "+test=limits"
  "+test=rotation"
  "+test=framing"
  "+test=stalls +seed=2 +case=shapes"
)
period="+period_ns=0.943"

build=build/tb/$simulator
mkdir -p "$build"

# Collect sources: design packages first, then the design, the macro and
# cell models and the testbench
if [ -z "${RTL:-}" ]; then
  RTL="$(ls rtl/*_pkg.sv 2>/dev/null) $(ls rtl/*.sv 2>/dev/null | grep -v '_pkg\.sv$')"
fi
models="$(ls tb/models/*.v tb/models/*.sv 2>/dev/null) tb/ICGx1_ASAP7_75t_R.sv"
printf '%s\n' $RTL $models tb/ame_tb_pkg.sv tb/ame_tb_monitor.sv tb/ame_tb.sv > "$build/files.f"
echo "sources: $(wc -l < "$build/files.f") files, list in $build/files.f"

# Build once for Verilator
if [ "$simulator" = verilator ]; then
  echo "building with Verilator"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
       --top-module ame_tb --Mdir "$build/obj" -o ame_tb -f "$build/files.f" > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "build failed, log in $build/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
fi

# Run each entry and judge it by its last line
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  if [ ${#selected[@]} -gt 0 ]; then
    match=0
    for want in "${selected[@]}"; do
      case "$name" in *"test=$want"*) match=1 ;; esac
    done
    [ $match = 1 ] || continue
  fi
  log="$build/$name.log"
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    "$build/obj/ame_tb" $run $period > "$log" 2>&1
  else
    tools/bench_sim.sh "$build/files.f" ame_tb $run $period > "$log" 2>&1
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if grep -q '^BENCH PASS$' "$log" && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    printf '%-40s PASS %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-40s FAIL %6.1f s  %s\n' "$name" "$seconds" "$(grep -m1 'BENCH FAIL' "$log" || tail -1 "$log")"
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /'
done
printf 'all runs took %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed = 0 ]
