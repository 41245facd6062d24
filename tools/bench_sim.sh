#!/usr/bin/env bash
# The simulator's build and runs of the testbench for tb/run.sh.
#   tools/bench_sim.sh build TOP FILE_LIST LOG
#     elaborates the file list, and exits non-zero if it does not build
#   tools/bench_sim.sh run TOP FILE_LIST LOG [PLUSARG ...]
#     compiles and runs one entry at once, in four states from unknown registers, and exits
#     non-zero on a failed build, $error or a failed assertion; tb/run.sh reads the verdict
#     from the log
set -u
mode=$1
top=$2
files=$3
log=$4
shift 4
case "$mode" in
  build) poppy elab --timescale 1ns/1ps --top "$top" -f "$files" > "$log" 2>&1 ;;
  run) poppy sim --seed 1 --timescale 1ns/1ps --top "$top" -f "$files" "$@" > "$log" 2>&1 ;;
  *) echo "tools/bench_sim.sh: unknown mode $mode" > "$log"; exit 2 ;;
esac
