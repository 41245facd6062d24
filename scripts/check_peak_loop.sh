#!/usr/bin/env bash
# Usage: scripts/check_peak_loop.sh [LOG ...]
set -uo pipefail
cd "$(dirname "$0")/.."

limit=72

# RUNS WITH PEAKS
# A run counts as having peaks unless its case summary says it has none.
if [ $# -gt 0 ]; then
  logs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' |
                      sed -n 's/.*+test=\([^ ]*\).*/\1/p')
  selected=()
  for run in "${runs[@]}"; do
    summary="tests/cases/$run/summary.txt"
    if [ -f "$summary" ] && grep -qE '^peaks 0( |$)' "$summary"; then
      echo "peak loop: $run has no peaks, skipped"
      continue
    fi
    selected+=("$run")
  done
  if [ ${#selected[@]} = 0 ]; then
    echo "peak loop: FAIL, no run has peaks"
    exit 1
  fi
  tb/run.sh --monitor "${selected[@]}"
  logs=()
  for run in "${selected[@]}"; do
    logs+=("build/bench/peak_loop/logs/$run.log")
  done
fi

# FIGURES
worst=-1
bad=0
for log in "${logs[@]}"; do
  if [ ! -f "$log" ]; then
    echo "peak loop: $log is missing"
    bad=1
    continue
  fi
  cycles=$(sed -n 's/^FIGURE peak_loop_cycles \([0-9][0-9]*\)$/\1/p' "$log" | tail -1)
  windows=$(sed -n 's/^FIGURE peak_loop_windows \([0-9][0-9]*\)$/\1/p' "$log" | tail -1)
  unmatched=$(sed -n 's/^peak loop: .*, \([0-9][0-9]*\) coefficients without a decision token$/\1/p' "$log" | tail -1)
  if ! grep -q '^BENCH PASS$' "$log" || grep -q 'BENCH FAIL' "$log"; then
    echo "peak loop: $log has no BENCH PASS, so the run was not measured to its end"
    bad=1
  fi
  if [ -n "$unmatched" ] && [ "$unmatched" != 0 ]; then
    echo "peak loop: $log has $unmatched coefficients whose loop could not be measured"
    bad=1
  fi
  if [ -z "$cycles" ]; then
    echo "peak loop: $log has no FIGURE peak_loop_cycles"
    bad=1
    continue
  fi
  if [ "$cycles" -gt "$limit" ]; then
    echo "peak loop: $log gives $cycles cycles over ${windows:-?} windows, above $limit"
    bad=1
  else
    echo "peak loop: $log gives $cycles cycles over ${windows:-?} windows"
  fi
  [ "$cycles" -gt "$worst" ] && worst=$cycles
done

if [ "$bad" != 0 ] || [ "$worst" -lt 0 ]; then
  echo "peak loop: FAIL (limit $limit cycles)"
  exit 1
fi
echo "peak loop: PASS, worst $worst cycles against the limit of $limit"
