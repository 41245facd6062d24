#!/usr/bin/env bash
# Usage: scripts/check_reset_x.sh [PATCH]
set -uo pipefail
cd "$(dirname "$0")/.."

patch_file=${1:-}
work=build/checks/reset_x
if [ -n "$patch_file" ]; then
  work=build/checks/$(basename "$patch_file" .patch)
fi
rm -rf "$work"
mkdir -p "$work"

# SOURCES
# With a patch, the RTL is copied and patched in the work folder, and the copy is simulated.
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ -n "$patch_file" ]; then
  mkdir -p "$work/source/rtl"
  cp "${rtl[@]}" "$work/source/rtl/"
  if ! patch -s -p1 -d "$work/source" < "$patch_file"; then
    echo "reset X: FAIL, $patch_file does not apply"
    exit 1
  fi
  rtl=("${rtl[@]/#/$work/source/}")
fi

# The clock gate wrapper instantiates the kit's ICG cell, whose model comes from the kit.
{
  printf '%s\n' "${rtl[@]}"
  ls rtl/models/*.sv
  echo "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo tb/cfr_reset_x_tb.sv
} > "$work/files.f"

# SIMULATION
make -s --no-print-directory simulation SIM_TOP=cfr_reset_x_tb SIM_FILES="$work/files.f" SIM_LOG="$work/simulation.log"
status=$?
grep -E '^reset X: ' "$work/simulation.log"
if [ "$status" -ne 0 ] || ! grep -qx 'reset X: PASS' "$work/simulation.log"; then
  [ -s "$work/simulation.log" ] || echo "reset X: the simulation wrote no log"
  echo "reset X: FAIL, see $work/simulation.log"
  exit 1
fi
echo "reset X: PASS"
