#!/usr/bin/env bash
# Clock gate testbench runs of releases 2.1, 2.2 and 3.0
set -u
cd "$(dirname "$0")/.."

# Names of runs to keep, or none for all
selected=("$@")

# The run list. Runs with +four_state go to the four-state simulator, the
# others to Verilator.
runs=(
  "+test=workload"
  "+test=stalls +seed=1"
  "+test=stalls +seed=2 +case=shapes"
  "+test=stalls +seed=3 +case=edges"
  "+test=core_reset"
  "+test=reg_reset"
  "+test=commit_load +seed=1 +case=config_a"
  "+test=commit_load +seed=2"
  "+test=scan +seed=1"
  "+test=scan +seed=2 +case=rotation"
  "+test=collide +seed=1 +passes=5"
  "+test=collide +seed=2 +case=exit_on"
  "+test=capture +seed=1"
  "+test=capture +seed=2 +case=rotation"
  "+four_state +test=workload"
  "+four_state +test=core_reset"
  "+four_state +test=capture +seed=3"
)
period="+period_ns=${PERIOD_NS:-0.833}"

# The bench, its top module and its gate count. Release 3.0 gives its own
# bench, which includes parts of the 2.2 bench from GATE_INCLUDE.
bench=${GATE_TB:-bench/ame_gate_tb.sv}
top=${GATE_TOP:-ame_gate_tb}
gates=${GATE_COUNT:-20}

build=${GATE_BUILD:-build/gate_bench}
src=${LP_SRC:-build/ame_1200_lp/src}
tb_src=${TB_SRC:-$src/tb}
cases=${CASES:-$src/tests/cases/}
mkdir -p "$build"

# Collect sources: the design, the macro and cell models, the released
# testbench's package and port monitor, then this bench and any checks that
# the release binds into its design (GATE_CHECKS)
if [ -z "${RTL:-}" ]; then
  RTL="$(ls "$src"/rtl/*.sv 2>/dev/null)"
fi
if [ -z "$RTL" ]; then
  echo "no design sources: run make lp-src, or give the files in RTL"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
models="$(ls "$tb_src"/models/*.v "$tb_src"/models/*.sv 2>/dev/null) $tb_src/ICGx1_ASAP7_75t_R.sv"
{
  echo "// written by bench/gate_run.sh"
  if [ -n "${GATE_INCLUDE:-}" ]; then
    echo "+incdir+$GATE_INCLUDE"
  fi
  printf '%s\n' $RTL $models "$tb_src/ame_tb_pkg.sv" "$tb_src/ame_tb_monitor.sv" "$bench" ${GATE_CHECKS:-}
} > "$build/files.f"
missing=$(grep -v -e '^//' -e '^+incdir+' "$build/files.f" | while read -r file; do [ -f "$file" ] || echo "$file"; done)
if [ -n "$missing" ] || [ ! -f "$cases/workload/meta.hex" ]; then
  echo "missing sources or cases:" $missing
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "sources: $(grep -vc -e '^//' -e '^+incdir+' "$build/files.f") files, list in $build/files.f, cases in $cases"

# Build once
echo "building with Verilator into $build"
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
     --top-module "$top" --Mdir "$build/obj" -o "$top" -f "$build/files.f" \
     > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed, log in $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run each entry. A run passes on exit status 0 and a last line of BENCH PASS
# with no failure, and one GATE line for every gate, all over the same cycles.
export CHECK_THREADS=4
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
  echo "# written by bench/gate_run.sh: $run +cases=$cases $period" > "$log"
  case "$run" in
    *+four_state*) tools/check_sim.sh "$build/files.f" "$top" $run "+cases=$cases" $period >> "$log" 2>&1 ;;
    *) "$build/obj/$top" $run "+cases=$cases" $period >> "$log" 2>&1 ;;
  esac
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  gate_lines=$(grep -cE '^GATE [a-z0-9_.]+ pulses [0-9]+ cycles [0-9]+$' "$log")
  gate_spans=$(grep -E '^GATE ' "$log" | awk '{print $NF}' | sort -u | wc -l)
  verdict=""
  if [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict="$(grep -m1 'BENCH FAIL' "$log" || grep -m1 '%Error' "$log" || tail -1 "$log")"
  elif [ $status != 0 ]; then
    verdict="exit status $status"
  elif [ "$gate_lines" != "$gates" ] || [ "$gate_spans" != 1 ] || [ "$(grep -c '^GATE ' "$log")" != "$gates" ]; then
    verdict="expected $gates GATE lines over one cycle count, found $gate_lines"
  fi
  if [ -z "$verdict" ]; then
    passed=$((passed + 1))
    printf '%-45s PASS %6.1f s  %s\n' "$name" "$seconds" "$(grep -m1 '^GATE ' "$log" | awk '{print $NF}') cycles"
  else
    failed=$((failed + 1))
    printf '%-45s FAIL %6.1f s  %s\n' "$name" "$seconds" "$verdict"
  fi
  case "$name" in
    test=workload*) grep '^GATE ' "$log" | sed 's/^/    /' ;;
  esac
  grep -E '\] (collide: [0-9]+ cycles|capture: [0-9]+ capture cycles|four-state: [0-9]+ edges)' "$log" |
    sed 's/^\[[0-9.]* ns\] /    /'
done
printf 'all runs took %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed = 0 ] && [ $passed -gt 0 ]
