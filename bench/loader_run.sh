#!/usr/bin/env bash
# CU loader testbench runs of release 3.0
set -u
cd "$(dirname "$0")/.."

# Names of runs to keep, or none for all
selected=("$@")

runs=(
  "+test=pyramid"
  "+test=mid_header"
  "+test=core_reset"
  "+test=reg_reset"
  "+test=collide +seed=1"
  "+test=accesses +seed=2"
)
period="+period_ns=${PERIOD_NS:-0.833}"

build=${LOADER_BUILD:-build/loader_bench}
src=${COMPACT_SRC:-build/ame_compact/src}
tb_src=${TB_SRC:-$src/tb}
cases=${CASES:-$src/tests/cases/}
mkdir -p "$build"

# Collect sources: the design, the macro and cell models, the released
# testbench's package and port monitor, then this bench and the checks
# bound into the loader
if [ -z "${RTL:-}" ]; then
  RTL="$(ls "$src"/rtl/*.sv 2>/dev/null)"
fi
if [ -z "$RTL" ]; then
  echo "no design sources: run make compact-src, or give the files in RTL"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
models="$(ls "$tb_src"/models/*.sv 2>/dev/null) $tb_src/ICGx1_ASAP7_75t_R.sv"
{
  echo "// written by bench/loader_run.sh"
  printf '%s\n' $RTL $models "$tb_src/ame_tb_pkg.sv" "$tb_src/ame_tb_monitor.sv" bench/ame_loader_tb.sv \
    bench/ame_loader_check.sv
} > "$build/files.f"
missing=$(grep -v '^//' "$build/files.f" | while read -r file; do [ -f "$file" ] || echo "$file"; done)
for name in shapes workload; do
  [ -f "$cases/$name/meta.hex" ] || missing="$missing $cases/$name/meta.hex"
done
if [ -n "$missing" ]; then
  echo "missing sources or cases:" $missing
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "sources: $(grep -vc '^//' "$build/files.f") files, list in $build/files.f, cases in $cases"

# Build once
echo "building with Verilator into $build"
start=$(date +%s)
rm -rf "$build/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
     --top-module ame_loader_tb --Mdir "$build/obj" -o ame_loader_tb -f "$build/files.f" \
     > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed, log in $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run each entry. A run passes on exit status 0 and a last line of BENCH PASS
# with no failure anywhere in its log.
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
  echo "# written by bench/loader_run.sh: $run +cases=$cases $period" > "$log"
  timeout 120 "$build/obj/ame_loader_tb" $run "+cases=$cases" $period >> "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  verdict=""
  if [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict="$(grep -m1 'BENCH FAIL' "$log" || grep -m1 '%Error' "$log" || tail -1 "$log")"
  elif [ $status != 0 ]; then
    verdict="exit status $status"
  fi
  if [ -z "$verdict" ]; then
    passed=$((passed + 1))
    printf '%-28s PASS %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-28s FAIL %6.1f s  %s\n' "$name" "$seconds" "$verdict"
  fi
  grep -E '\] (collide|accesses): [0-9]+ (cycles|CU buffer)' "$log" | sed 's/^\[[0-9.]* ns\] /    /'
done
printf 'all runs took %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed = 0 ] && [ $passed -gt 0 ]
