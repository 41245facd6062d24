#!/usr/bin/env bash
# Usage: tools/mutant_proof.sh [NAME ...]
# Proofs that surviving mutants change no output, from tests/mutants/proofs.txt.
set -euo pipefail
cd "$(dirname "$0")/.."

SYNTH_EXE=${SYNTH_EXE:-gatesyn}
EQUIV_EXE=${EQUIV_EXE:-eqcheck}

# The checker refuses a path through a symbolic link, so the jobs run in the real folder.
out=${MUTANT_BUILD:-build/mutants}
mkdir -p "$out"
out=$(readlink -f "$out")
list=tests/mutants/proofs.txt

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram7_128x64 fakeregfile_128x64 fakeram7_256x32 fakeram_256x64; do
  libs+=("$lib_dir/$macro.lib")
done
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done
lib_list=$(printf "'%s', " "${libs[@]}")

failed=0
while read -r name expect top context patch files; do
  [[ -z "$name" || "$name" == \#* ]] && continue
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$name"; then
    continue
  fi
  read -ra rtl <<< "${files//,/ }"
  # The derivative's rows read the copy that make g4-source patches.
  missing=$(for file in "${rtl[@]}"; do [ -f "$file" ] || echo "$file"; done)
  if [ -n "$missing" ]; then
    printf '%-16s FAIL  expected %s, missing %s\n' "$name" "$expect" "$(echo $missing)"
    failed=$((failed + 1))
    continue
  fi
  dir=$out/$name
  rm -rf "$dir" && mkdir -p "$dir/original" "$dir/mutant/synth" "$dir/job/in"

  # SOURCES
  # The package first, then the RTL and the context that drives it.
  for side in original mutant; do
    cp "${rtl[@]}" "tests/mutants/$context" "$dir/$side/"
  done
  patch -s -p2 -d "$dir/mutant" < "tests/mutants/$patch"
  sources=()
  for file in "${rtl[@]}" "$context"; do
    sources+=("$(basename "$file")")
  done

  # REFERENCE AND MUTANT
  (cd "$dir/original" && $SYNTH_EXE ref --top "$top" "${lib_options[@]}" --findings findings.txt -o ref.v \
     "${sources[@]}" > ref.log 2>&1) || { tail -5 "$dir/original/ref.log"; exit 1; }
  SYNTH_TOP=$top SYNTH_OUT=$dir/mutant/synth SYNTH_THREADS=4 SYNTH_FILES="${sources[*]/#/$dir/mutant/}" \
    SYNTH_LIBERTY="${libs[*]}" SYNTH_SDC=tests/mutants/context.sdc SYNTH_BLACKBOXES="" \
    $SYNTH_EXE tools/synth.tcl > "$dir/mutant/synth/synth.log" 2>&1 || { tail -5 "$dir/mutant/synth/synth.log"; exit 1; }

  # JOB
  # Both sides start from eight cycles of reset. The context holds the inputs to the top's timing.
  cp "$dir/original/ref.v" "$dir/original/ref.v.boxes" "$dir/job/in/"
  cp "$dir/mutant/synth/$top.v" "$dir/job/in/net.v"
  cp -r "$dir/mutant/synth/stages" "$dir/job/in/stages"
  constants=""
  grep -q "scan_en" "tests/mutants/$context" && constants="constants: {scan_en: 0}"
  cat > "$dir/job/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
$constants
reset: {rst_n: 0}
reset_cycles: 8
hints: ['in/stages']
threads: 4
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
  start=$EPOCHREALTIME
  status=0
  (cd "$dir/job" && $EQUIV_EXE --config job.yaml > run.log 2>&1) || status=$?
  seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.0f", b - a }')
  verdict=$(grep -o 'Verdict: .*' "$dir/job/run.log" | tail -1 || true)
  want=0
  [ "$expect" = different ] && want=1
  if [ "$status" = "$want" ]; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-16s %-4s %4s s  expected %s, %s\n' "$name" "$result" "$seconds" "$expect" "${verdict:-no verdict, see $dir/job/run.log}"
done < "$list"
[ "$failed" = 0 ]
