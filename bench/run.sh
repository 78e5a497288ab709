#!/usr/bin/env bash
# Early exit off testbench runs
set -u
cd "$(dirname "$0")/.."

# Names of runs to keep, or none for all
selected=("$@")

# The run list that the sign-off entry takes too
runs=(
  "+test=timed +case=mixed_a"
  "+test=timed +case=mixed_b"
  "+test=timed +case=mixed_c"
  "+test=stalls +case=mixed_a +seed=1 +from=0 +count=8"
  "+test=stalls +case=mixed_b +seed=2 +from=8 +count=8"
  "+test=stalls +case=mixed_a +seed=3 +from=12 +count=8"
  "+test=core_reset +case=mixed_a"
  "+test=reg_reset +case=plain"
  "+test=commit_load +case=plain +seed=1"
  "+test=commit_load +case=plain +seed=2"
)
period="+period_ns=${PERIOD_NS:-0.943}"

build=${EXIT_OFF_BUILD:-build/exit_off}
tb_src=${TB_SRC:-build/eco/src/tb}
mkdir -p "$build"

# Collect sources: the design, the macro and cell models, the released
# testbench's package and port monitor, then this bench
if [ -z "${RTL:-}" ]; then
  RTL="$(ls build/eco/src/rtl/*.sv 2>/dev/null)"
fi
if [ -z "$RTL" ]; then
  echo "no design sources: run make eco-src, or give the files in RTL"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
models="$(ls "$tb_src"/models/*.v "$tb_src"/models/*.sv 2>/dev/null) $tb_src/ICGx1_ASAP7_75t_R.sv"
printf '%s\n' $RTL $models "$tb_src/ame_tb_pkg.sv" "$tb_src/ame_tb_monitor.sv" bench/ame_exit_off_tb.sv \
  > "$build/files.f"
missing=$(while read -r file; do [ -f "$file" ] || echo "$file"; done < "$build/files.f")
if [ -n "$missing" ]; then
  echo "missing sources:" $missing
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "sources: $(wc -l < "$build/files.f") files, list in $build/files.f"

# Build once
echo "building with Verilator into $build"
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
     --top-module ame_exit_off_tb --Mdir "$build/obj" -o ame_exit_off_tb -f "$build/files.f" \
     > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed, log in $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run each entry and judge it by its last line
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  if [ ${#selected[@]} -gt 0 ]; then
    match=0
    for want in "${selected[@]}"; do
      case "$name" in *"$want"*) match=1 ;; esac
    done
    [ $match = 1 ] || continue
  fi
  log="$build/$name.log"
  echo "running $name"
  start=$(date +%s.%N)
  "$build/obj/ame_exit_off_tb" $run $period > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    printf '%-50s PASS %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-50s FAIL %6.1f s  %s\n' "$name" "$seconds" "$(grep -m1 'BENCH FAIL' "$log" || tail -1 "$log")"
  fi
  grep -e '^TIME ' -e 'TIME MISS' "$log" | sed 's/^/    /'
done
printf 'all runs took %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed = 0 ]
