#!/usr/bin/env bash
# Usage: power_recovery/netlist_bench.sh LEVEL SOURCE NETLIST WORK
set -uo pipefail

level=$1
source=$(realpath -sm "$2")
netlist=$(realpath -sm "$3")
work=$(realpath -sm "$4")

for file in "$netlist" "$source/design.json" "$source/designs/cfr_lane.json" "$source/designs/cfr_projection.json"; do
  if [ ! -f "$file" ]; then
    echo "netlist bench: FAIL, $file is missing"
    exit 1
  fi
done
case "$level" in
  lane) other=projection ;;
  projection) other=lane ;;
  *) echo "netlist bench: FAIL, unknown level $level (lane or projection)"; exit 1 ;;
esac
mkdir -p "$work/cells"

# SOURCES
# The copy's RTL without the files that only this level reads, then its netlist. Every
# instance of the level's module is the netlist, so for the lane all four lanes are.
if ! python3 - "$source" "$level" "$other" > "$work/rtl.txt" <<'EOF'
import json
import os
import sys

source, level, other = sys.argv[1:4]
files = lambda name: json.load(open(os.path.join(source, name)))["files"]
own = set(files("designs/cfr_%s.json" % level)) - set(files("designs/cfr_%s.json" % other))
design = json.load(open(os.path.join(source, "design.json")))
for name in design["files"]:
    if name not in own:
        print(os.path.join(source, name))
EOF
then
  echo "netlist bench: FAIL, the copy's design descriptions cannot be read"
  exit 1
fi
mapfile -t bench < <(python3 -c 'import json, os, sys; print("\n".join(os.path.join(sys.argv[1], name) for name in json.load(open(os.path.join(sys.argv[1], "design.json")))["bench"]["files"]))' "$source")
if [ "${#bench[@]}" -eq 0 ] || [ ! -f "${bench[-1]}" ]; then
  echo "netlist bench: FAIL, the copy's design description names no bench file"
  exit 1
fi

# CELL MODELS
# The kit has models of the RVT cells only. The LVT and SLVT cells have the same function,
# so renamed copies are made here, without the primitives that the RVT files define.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit=("$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v")
for flavour in L SL; do
  if ! cat "${kit[@]}" | perl -0pe "s/\bprimitive\b.*?\bendprimitive\b//gs; s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      > "$work/cells/cells_$flavour.v"; then
    echo "netlist bench: FAIL, the kit's cell models are missing"
    exit 1
  fi
done

# FILE LIST
# The RTL's own checks (CFR_CHECKS) are left out, because with them the bench reads registers
# of the RTL lanes.
{
  cat "$work/rtl.txt"
  echo "$netlist"
  ls "$source"/rtl/models/*.sv
  printf '%s\n' "${kit[@]}" "$work/cells/cells_L.v" "$work/cells/cells_SL.v" "${bench[@]}"
} > "$work/files.f"
echo "netlist bench: $(wc -l < "$work/files.f") files in $work/files.f"
