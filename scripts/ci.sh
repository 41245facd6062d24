#!/usr/bin/env bash
# Checks of every landing; prints one line per check and a closing count.
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ok    $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/      /'
  fi
}

# A check of our own must fail on its known bad input.
refuses() {
  ! "$@"
}

cases_current() {
  python3 model/cases.py && git diff --exit-code --stat -- tests/cases
}

# MODEL AND CASES
check model python3 model/test_model.py
check cases cases_current

# FUNCTION
check bench signoff run signoff/cfr_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_function
check peak_loop scripts/check_peak_loop.sh
check peak_loop_bad_input refuses scripts/check_peak_loop.sh tests/cases/peak_loop_bad.log
check projection_wait make projection-wait-check
check projection_wait_bad_input make projection-wait-bad-input

# FLOW OF THE LANE
check place_lane make place-lane
check equiv_lane make equiv-lane
check floorplan_lane make floorplan-check-lane
check floorplan_bad_input refuses make floorplan-check-lane FLOORPLAN_CHECK_CONFIG=tests/cases/floorplan_bad_lane.mk
check floorplan_feedthrough_bad_input make floorplan-bad-input-lane

# OWN CHECKS OF THE LANE
check reset_x make reset-x-check
check reset_x_bad_input make reset-x-bad-input
check slvt_lane_placed scripts/check_slvt.py build/flow/lane/placed.v
check slvt_bad_input refuses scripts/check_slvt.py tests/cases/slvt_bad.v
check scan_shift_lane scripts/check_scan_shift.py lane --out build/ci/scan_shift

# CONSTRAINTS AT EVERY LEVEL
check synth_projection make synth-projection
check synth_top make synth-top
check early_lane signoff run signoff/cfr_lane.toml --early build/flow/lane/placed.def --out build/ci/early_lane
check early_projection signoff run signoff/cfr_projection.toml --early build/flow/projection/synth/cfr_projection.v --out build/ci/early_projection
check early_top signoff run signoff/cfr_top.toml --early build/flow/top/synth/cfr_top.v --out build/ci/early_top

# RELEASE 1.1
check eco_source make eco-source
check eco_model make eco-model-check
check eco_model_bad_input make eco-model-bad-input
check eco_cases make eco-cases-check
check eco_cases_bad_input make eco-cases-bad-input
check eco_bench make eco-bench
check eco_bench_bad_input make eco-bench-bad-input
check eco_mutants make eco-mutants
check eco_mutants_bad_input make eco-mutants-bad-input

# DERIVATIVE G4
check g4_source make g4-source
check g4_model make g4-model-check
check g4_cases make g4-cases-check
check g4_cases_bad_input make g4-cases-bad-input
check g4_bench make g4-bench
check g4_bench_bad_input make g4-bench-bad-input
check g4_peak_loop make g4-peak-loop
check g4_peak_loop_bad_input make g4-peak-loop-bad-input
check g4_generator_reset make g4-generator-reset-check
check g4_generator_reset_bad_input make g4-generator-reset-bad-input
check g4_signoff_lane signoff run signoff/cfr_lane_g4.toml --only lock,design,bench --out build/ci/signoff_g4_lane
check g4_signoff_top signoff run signoff/cfr_top_g4.toml --only lock,design,bench --out build/ci/signoff_g4_top
check g4_place_lane make g4-place-lane
check g4_equiv_lane make g4-equiv-lane
# The routed 1.0 lane's views are not built here, so its placement gives the reference pins.
check g4_reference_lef make build/g4/reference/cfr_lane.lef
check g4_floorplan_lane make g4-floorplan-check-lane g4_reference_lef=build/g4/reference/cfr_lane.lef

# RELEASE 2.1
check pulse_select_source make pulse-select-source
check pulse_select_model make pulse-select-model-check
check pulse_select_model_bad_input make pulse-select-model-bad-input
check pulse_select_cases make pulse-select-cases-check
check pulse_select_cases_bad_input make pulse-select-cases-bad-input
check pulse_select_bench make pulse-select-bench
check pulse_select_bench_bad_input make pulse-select-bench-bad-input
check pulse_select_mutants make pulse-select-mutants
check pulse_select_mutants_bad_input make pulse-select-mutants-bad-input
check pulse_select_signoff_lane signoff run signoff/cfr_lane_2_1.toml --only lock,design,bench --out build/ci/signoff_2_1_lane
check pulse_select_signoff_top signoff run signoff/cfr_top_2_1.toml --only lock,design,bench --out build/ci/signoff_2_1_top

# RELEASE 3.0
# The 3.0 sources, their bench section, model, cases, bench and reset-port bench, sign-off's
# function checks of the three levels, and the placement of the 3.0 lane with its
# equivalence. The projection partition's 3.0 settings are 1.0's with spare groups, so CI
# leaves its placement to make signoff.
check power_source make power-source
check power_bench_section make power-bench-section
check power_bench_section_bad_input make power-bench-section-bad-input
check power_model make power-model-check
check power_model_bad_input make power-model-bad-input
check power_cases make power-cases-check
check power_cases_bad_input make power-cases-bad-input
check power_bench make power-bench
check power_bench_bad_input make power-bench-bad-input
check power_reset_ports make power-reset-ports
check power_reset_ports_bad_input make power-reset-ports-bad-input
check power_generator_reset make power-generator-reset-check
check power_generator_reset_bad_input make power-generator-reset-bad-input
check power_sram_gate make power-sram-gate-check
check power_sram_gate_bad_input make power-sram-gate-bad-input
check power_signoff_lane signoff run signoff/cfr_lane_3_0.toml --only lock,design,bench --out build/ci/signoff_3_0_lane
check power_signoff_projection signoff run signoff/cfr_projection_3_0.toml --only lock,design,bench --out build/ci/signoff_3_0_projection
check power_signoff_top signoff run signoff/cfr_top_3_0.toml --only lock,design,bench --out build/ci/signoff_3_0_top
check power_place_lane make power-place-lane
check power_equiv_lane make power-equiv-lane

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
