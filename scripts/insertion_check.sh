#!/usr/bin/env bash
# Clock insertion check of one layout
set -u

layout=$1
spef=$2
limit=$3
log=$4

if [ ! -f "$layout" ]; then
  echo "check-insertion: FAIL, no layout $layout"
  exit 1
fi

: "${OPENROAD:?is not set; run this check through make}"

# Run the timer, showing its findings
echo "check-insertion: timing $layout at SS, about a minute"
INSERTION_DEF=$layout INSERTION_SPEF=$spef INSERTION_LIMIT_PS=$limit \
    $OPENROAD -threads "${CHECK_THREADS:-2}" -exit scripts/check_insertion.tcl > "$log" 2>&1
status=$?
grep '^insertion:' "$log"

if [ $status -eq 0 ] && [ "$(grep '^insertion: \(PASS\|FAIL\)' "$log" | tail -1 | cut -d, -f1)" = "insertion: PASS" ]; then
  echo "check-insertion: PASS"
  exit 0
fi
echo "check-insertion: FAIL, log in $log"
exit 1
