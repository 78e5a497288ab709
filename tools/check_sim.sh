#!/usr/bin/env bash
# Four-state simulation run for the own checks
set -u

files=$1
top=$2
shift 2

# Keep to a share of the machine, as layout runs go on beside these
threads=${CHECK_THREADS:-2}

exec poppy sim -f "$files" --top "$top" --seed 1 --timescale 1ns/1ps \
    --threads "$threads" --build-threads "$threads" "$@"
