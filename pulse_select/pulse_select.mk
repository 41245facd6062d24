# RELEASE 2.1
-include pulse_select/layout.mk pulse_select/checks.mk

# Lane register 4, the pulse select of antenna 2k+1, by a metal-only ECO on release 2.0. The
# released sources stay as they are, and the 2.1 patches are applied after those of 1.1 and 2.0
# to a copy under build/pulse_select/source.
PULSE_BUILD := build/pulse_select
PULSE_SOURCE := $(PULSE_BUILD)/source
pulse_patches := pulse_select/rtl.patch pulse_select/model.patch pulse_select/bench.patch
pulse_inputs = $(g4_inputs) $(pulse_patches)

.PHONY: pulse-select-source

$(PULSE_BUILD)/source.stamp: FORCE
	$(call stamp,$@,$(pulse_inputs),release 2.1)

# The copy holds rtl/, model/, tb/ and the design descriptions; tests/ and tools/ are the
# checkout's own. A failed step removes the copy, so that the next make starts it again. The
# design descriptions beside the copy name its files for the 2.1 sign-off configurations.
$(PULSE_SOURCE)/rtl/cfr_lane.sv: $(PULSE_BUILD)/source.stamp
	@rm -rf $(PULSE_SOURCE) && mkdir -p $(PULSE_SOURCE)
	@cp -r rtl model tb designs design.json $(PULSE_SOURCE)/
	@ln -s $(CURDIR)/tests $(PULSE_SOURCE)/tests
	@ln -s $(CURDIR)/tools $(PULSE_SOURCE)/tools
	@for patch in $(eco_patches) $(g4_patches) $(pulse_patches); do \
	  patch -s -p1 -d $(PULSE_SOURCE) < $$patch || { echo "release 2.1: FAIL, $$patch does not apply"; rm -rf $(PULSE_SOURCE); exit 1; }; \
	done
	@python3 eco/designs.py $(PULSE_SOURCE) $(PULSE_BUILD) || { rm -rf $(PULSE_SOURCE); exit 1; }
	@grep -q 'REGISTER_PULSE_SELECT_ODD' $(PULSE_SOURCE)/rtl/cfr_pkg.sv || \
	  { echo "release 2.1: FAIL, the copy has no REGISTER_PULSE_SELECT_ODD"; rm -rf $(PULSE_SOURCE); exit 1; }
	@echo "release 2.1 sources in $(PULSE_SOURCE)"

pulse-select-source: $(PULSE_SOURCE)/rtl/cfr_lane.sv

# MODEL
# The copy's model tests, and as their bad input the 2.0 model under them, which has one pulse
# select for each lane.
.PHONY: pulse-select-model-check pulse-select-model-bad-input
PULSE_MODEL_BAD := $(PULSE_BUILD)/model_bad

pulse-select-model-check: pulse-select-source
	@python3 $(PULSE_SOURCE)/model/test_model.py && echo "release 2.1 model: the tests pass" || \
	  { echo "release 2.1 model: FAIL"; exit 1; }

pulse-select-model-bad-input: pulse-select-source
	@rm -rf $(PULSE_MODEL_BAD) && mkdir -p $(PULSE_MODEL_BAD)/rtl
	@cp -r model $(PULSE_MODEL_BAD)/
	@for patch in eco/model.patch g4/model.patch; do patch -s -p1 -d $(PULSE_MODEL_BAD) < $$patch || exit 1; done
	@cp $(PULSE_SOURCE)/model/test_model.py $(PULSE_SOURCE)/model/cases.py $(PULSE_MODEL_BAD)/model/
	@cp $(PULSE_SOURCE)/rtl/cfr_pkg.sv $(PULSE_MODEL_BAD)/rtl/
	@$(call refuses,python3 $(PULSE_MODEL_BAD)/model/test_model.py > $(PULSE_MODEL_BAD)/test.log 2>&1,release 2.1 model tests on the 2.0 model)
	@grep -E '^FAILED|passed' $(PULSE_MODEL_BAD)/test.log | cut -c1-160
	@grep -q '^FAILED test_pulse_select_registers' $(PULSE_MODEL_BAD)/test.log && grep -q '^FAILED test_pulse_select_arming' $(PULSE_MODEL_BAD)/test.log || \
	  { echo "release 2.1 model: FAIL, the 2.0 model failed, but not on the pulse-select tests"; exit 1; }

# CASES
# The copy's generator writes every run into tests/cases/pulse_select, which the copy's bench
# reads. A 2.0 run that writes no lane register above address 3 must come out exactly as in
# tests/cases/g4; the 2.0 model's summary names those that do.
.PHONY: pulse-select-cases pulse-select-cases-check pulse-select-cases-bad-input
PULSE_CASES := tests/cases/pulse_select
PULSE_CASES_REFERENCE := $(PULSE_CASES)

pulse-select-cases: pulse-select-source
	@mkdir -p $(PULSE_CASES)
	@python3 $(PULSE_SOURCE)/model/cases.py --out $(PULSE_CASES)

pulse-select-cases-check: pulse-select-source
	@rm -rf $(PULSE_BUILD)/cases && mkdir -p $(PULSE_BUILD)/cases
	@python3 $(PULSE_SOURCE)/model/cases.py --out $(PULSE_BUILD)/cases > $(PULSE_BUILD)/cases.log || \
	  { tail -5 $(PULSE_BUILD)/cases.log; echo "release 2.1 cases: FAIL, the generator stopped"; exit 1; }
	@for run in $$(ls $(PULSE_BUILD)/cases); do \
	  diff -r -q $(PULSE_BUILD)/cases/$$run $(PULSE_CASES_REFERENCE)/$$run || \
	    { echo "release 2.1 cases: FAIL, $(PULSE_CASES_REFERENCE)/$$run differs from its generator"; exit 1; }; \
	done
	@for folder in $(PULSE_CASES_REFERENCE)/*/; do \
	  [ -d $(PULSE_BUILD)/cases/$$(basename $$folder) ] || \
	    { echo "release 2.1 cases: FAIL, the generator writes no $$folder"; exit 1; }; \
	done
	@same=0; again=""; \
	  for folder in $(G4_CASES)/*/; do \
	    run=$$(basename $$folder); \
	    [ -f $$folder/summary.txt ] || { echo "release 2.1 cases: FAIL, $$folder has no summary"; exit 1; }; \
	    if grep -q '^lane-register writes ignored [1-9]' $$folder/summary.txt; then again="$$again $$run"; continue; fi; \
	    diff -r -q $$folder $(PULSE_BUILD)/cases/$$run > /dev/null || \
	      { echo "release 2.1 cases: FAIL, 2.0 run $$run writes no lane register above 3, but its 2.1 case differs"; exit 1; }; \
	    same=$$((same + 1)); \
	  done; \
	  echo "release 2.1 cases: $$(ls $(PULSE_BUILD)/cases | wc -l) runs match their generator; $$same runs of 2.0 are unchanged, and$$again, which wrote above address 3, was generated again"

pulse-select-cases-bad-input:
	@rm -rf $(PULSE_BUILD)/cases_bad && mkdir -p $(PULSE_BUILD)/cases_bad
	@cp -r $(PULSE_CASES)/. $(PULSE_BUILD)/cases_bad/
	@sed -i '40y/0123456789abcdef/123456789abcdef0/' $(PULSE_BUILD)/cases_bad/select_traffic/expected.hex
	@$(call refuses,$(MAKE) --no-print-directory pulse-select-cases-check PULSE_CASES_REFERENCE=$(PULSE_BUILD)/cases_bad,release 2.1 cases)

# BENCH
# The copy's bench on the 2.1 RTL and cases: every entry must pass.
.PHONY: pulse-select-bench pulse-select-bench-bad-input
PULSE_BENCH_LOG := $(PULSE_BUILD)/bench.log

pulse-select-bench: pulse-select-source
	@$(PULSE_SOURCE)/tb/run.sh > $(PULSE_BENCH_LOG) 2>&1; status=$$?; cat $(PULSE_BENCH_LOG); \
	  entries=$$(python3 -c 'import json; print(len(json.load(open("$(PULSE_SOURCE)/design.json"))["bench"]["plusargs"]))'); \
	  passed=$$(grep -c ' BENCH PASS$$' $(PULSE_BENCH_LOG)); \
	  if [ $$status -eq 0 ] && [ "$$passed" -eq "$$entries" ]; then echo "release 2.1 bench: $$passed of $$entries entries pass"; \
	  else echo "release 2.1 bench: FAIL, $$passed of $$entries entries pass"; exit 1; fi

# The 2.1 bench on release 2.0's case of ignored register writes, whose words of 3 to lane
# register 4 now select pulse 3, which that case never writes, for antennas 2k+1. It must fail
# on an antenna beat in which only odd antennas differ.
PULSE_BENCH_BAD := $(PULSE_BUILD)/bench_bad

pulse-select-bench-bad-input: pulse-select-source
	@rm -rf $(PULSE_BENCH_BAD) && mkdir -p $(PULSE_BENCH_BAD)
	@cp -r $(PULSE_SOURCE)/rtl $(PULSE_SOURCE)/tb $(PULSE_SOURCE)/design.json $(PULSE_BENCH_BAD)/
	@sed -i 's|"tests/cases/pulse_select/"|"tests/cases/g4/"|' $(PULSE_BENCH_BAD)/tb/cfr_tb.sv
	@grep -q 'CASE_FOLDER = "tests/cases/g4/";' $(PULSE_BENCH_BAD)/tb/cfr_tb.sv || \
	  { echo "release 2.1 bench: FAIL, the copy's bench still reads the 2.1 cases"; exit 1; }
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"] = ["+test=bypass_registers"]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $(PULSE_BENCH_BAD)/design.json
	@ln -s $(CURDIR)/tests $(PULSE_BENCH_BAD)/tests
	@ln -s $(CURDIR)/tools $(PULSE_BENCH_BAD)/tools
	@$(call refuses,$(PULSE_BENCH_BAD)/tb/run.sh > $(PULSE_BENCH_BAD)/bench.log 2>&1,release 2.1 bench on the 2.0 case of ignored register writes)
	@grep -E '^bypass_registers +[0-9.]+ s  ' $(PULSE_BENCH_BAD)/bench.log | cut -c1-100
	@grep -qE '^bypass_registers +[0-9.]+ s  BENCH FAIL test bypass_registers cycle [0-9]+: antenna beat [0-9]+ data, .*antennas differing:( [1357])+$$' \
	  $(PULSE_BENCH_BAD)/bench.log || { echo "release 2.1 bench: FAIL, the 2.0 case failed, but not on odd antennas alone"; exit 1; }
	@sed -n 's/.*antennas differing:/release 2.1 bench: the 2.0 case fails on antennas/p' $(PULSE_BENCH_BAD)/bench.log | head -1

# HAND-MADE MUTANTS OF THE SELECT LOGIC
# Each decision of the 2.1 logic broken once in a copy of the patched sources, which the 2.1
# bench must kill; the bad input adds an edit that changes nothing, which must survive.
PULSE_MUTANTS := $(PULSE_BUILD)/mutants
PULSE_MUTANT_JOBS ?= 3
.PHONY: pulse-select-mutants pulse-select-mutants-bad-input

pulse-select-mutants: pulse-select-source
	@pulse_select/select_mutants.py $(PULSE_SOURCE) $(PULSE_MUTANTS) --jobs $(PULSE_MUTANT_JOBS)

pulse-select-mutants-bad-input: pulse-select-source
	@$(call refuses,pulse_select/select_mutants.py $(PULSE_SOURCE) $(PULSE_MUTANTS)_bad --jobs 2 --only odd_select_no_reset --null,select mutants)

# PEAK LOOP
# The peak-loop check of release 1.0 on the 2.1 bench and cases, run in the copy, with its
# known bad log.
.PHONY: pulse-select-peak-loop pulse-select-peak-loop-bad-input
pulse-select-peak-loop: pulse-select-source
	@mkdir -p $(PULSE_SOURCE)/scripts
	@sed 's|tests/cases/\$$run/|tests/cases/pulse_select/$$run/|' scripts/check_peak_loop.sh > $(PULSE_SOURCE)/scripts/check_peak_loop.sh
	@chmod +x $(PULSE_SOURCE)/scripts/check_peak_loop.sh
	@grep -q 'tests/cases/pulse_select/' $(PULSE_SOURCE)/scripts/check_peak_loop.sh || { echo "peak loop: FAIL, the copy's check does not read the 2.1 cases"; exit 1; }
	@$(PULSE_SOURCE)/scripts/check_peak_loop.sh > $(PULSE_BUILD)/peak_loop.log 2>&1; status=$$?; grep '^peak loop' $(PULSE_BUILD)/peak_loop.log | tail -4; exit $$status

pulse-select-peak-loop-bad-input: pulse-select-peak-loop
	@$(call refuses,$(PULSE_SOURCE)/scripts/check_peak_loop.sh $(CURDIR)/tests/cases/peak_loop_bad.log > $(PULSE_BUILD)/peak_loop_bad.log 2>&1,peak loop)
