#!/usr/bin/env bash
# Four-state testbench run with Poppy
set -u

files=$1
top=$2
shift 2

exec poppy sim -f "$files" --top "$top" --seed 1 --timescale 1ns/1ps "$@"
