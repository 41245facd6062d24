# CHECKS OF RELEASE 3.0
# The 2.1 bench section, bench, cases and model on the 3.0 copy, the generator reset and the
# top's own power share, each with its bad input. Work files go to
# build/power_recovery/checks_work and the made-up sign-off reports to
# build/power_recovery/own_share_bad. The copy is read as make power-source leaves it, and
# only the bench and the peak-loop check write into it (build/ and scripts/ of the copy, as
# the 2.1 checks do in theirs).
.PHONY: power-source-checks power-bench-section power-bench-section-bad-input power-bench power-bench-bad-input \
  power-generator-reset-check power-generator-reset-bad-input power-peak-loop-script power-peak-loop \
  power-peak-loop-bad-input power-model-check power-model-bad-input power-own-share power-own-share-bad-input \
  power-cases power-cases-check power-cases-bad-input power-reset-ports power-reset-ports-bad-input

# This file is read before power_recovery.mk sets POWER_BUILD, so the names below are expanded late.
POWER_CHECKS = $(POWER_BUILD)/checks_work

# The simulator adds worker threads to every bench entry it runs, so two entries run at a time.
POWER_CHECK_JOBS ?= 2

power_checks := power-bench-section power-bench-section-bad-input power-cases-check power-cases-bad-input \
  power-bench power-bench-bad-input power-reset-ports power-reset-ports-bad-input power-generator-reset-check power-generator-reset-bad-input power-peak-loop power-peak-loop-bad-input \
  power-model-check power-model-bad-input power-own-share power-own-share-bad-input

# Every check runs, also after one has failed.
power-source-checks:
	@failed=""; for check in $(power_checks); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  [ -z "$$failed" ] && echo "release 3.0 checks: all $(words $(power_checks)) passed" || \
	  { echo "release 3.0 checks: FAIL,$$failed"; exit 1; }

# BENCH SECTION
# The bench sections of the three 3.0 descriptions against 2.1's, with the copies' prefixes
# made equal, and the bench files of both copies byte for byte.
POWER_BENCH_SECTION_BAD = $(POWER_CHECKS)/bench_section_bad
power_designs := cfr_top cfr_lane cfr_projection

# $(1) folder of the 3.0 descriptions
# $(2) case folder that the 3.0 bench must read
power_bench_section = python3 power_recovery/bench_section.py --copy $(POWER_SOURCE) --reference-copy $(PULSE_SOURCE) \
  --case-folder $(or $(2),$(POWER_CASES)/) $(foreach design,$(power_designs),$(1)/$(design).json $(PULSE_BUILD)/$(design).json)

power-bench-section: power-source pulse-select-source
	@$(call power_bench_section,$(POWER_BUILD))

# The lane's description without its last plusarg, the top's with seconds doubled, and the
# bench held to 2.1's case folder.
power-bench-section-bad-input: power-source pulse-select-source
	@rm -rf $(POWER_BENCH_SECTION_BAD) && mkdir -p $(POWER_BENCH_SECTION_BAD)/plusargs $(POWER_BENCH_SECTION_BAD)/seconds
	@cp $(addprefix $(POWER_BUILD)/,$(addsuffix .json,$(power_designs))) $(POWER_BENCH_SECTION_BAD)/plusargs/
	@cp $(addprefix $(POWER_BUILD)/,$(addsuffix .json,$(power_designs))) $(POWER_BENCH_SECTION_BAD)/seconds/
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"].pop(); \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $(POWER_BENCH_SECTION_BAD)/plusargs/cfr_lane.json
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["seconds"] *= 2; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $(POWER_BENCH_SECTION_BAD)/seconds/cfr_top.json
	@for key in plusargs seconds; do \
	  $(call refuses,$(call power_bench_section,$(POWER_BENCH_SECTION_BAD)/$$key) > $(POWER_BENCH_SECTION_BAD)/$$key.log,bench section ($$key)); \
	  grep -q "^bench section: cfr_[a-z]*: bench key $$key differs" $(POWER_BENCH_SECTION_BAD)/$$key.log || \
	    { cat $(POWER_BENCH_SECTION_BAD)/$$key.log; echo "bench section ($$key): FAIL, the key is not named"; exit 1; }; \
	  grep "bench key $$key" $(POWER_BENCH_SECTION_BAD)/$$key.log; \
	done
	@$(call refuses,$(call power_bench_section,$(POWER_BUILD),$(PULSE_CASES)/) > $(POWER_BENCH_SECTION_BAD)/folder.log,bench section (case folder))
	@grep -m 1 'case folder is $(POWER_CASES)/, not $(PULSE_CASES)/' $(POWER_BENCH_SECTION_BAD)/folder.log || \
	  { cat $(POWER_BENCH_SECTION_BAD)/folder.log; echo "bench section (case folder): FAIL, the folder is not named"; exit 1; }

# CASES
# The 3.0 cases, written by the copy's generator. Every run but reset_ports is 2.1's, file for
# file. The 3.0 reset_ports offers a register packet's header from the cycle after rst_n is
# sampled low, which the 2.1 design takes in that cycle and loses.
POWER_CASES := tests/cases/power_recovery
POWER_CASES_REFERENCE := $(POWER_CASES)
POWER_CASES_WORK = $(POWER_CHECKS)/cases

power-cases: power-source
	@mkdir -p $(POWER_CASES)
	@python3 $(POWER_SOURCE)/model/cases.py --out $(POWER_CASES) > /dev/null

power-cases-check: power-source
	@rm -rf $(POWER_CASES_WORK) && mkdir -p $(POWER_CASES_WORK)
	@python3 $(POWER_SOURCE)/model/cases.py --out $(POWER_CASES_WORK) > $(POWER_CHECKS)/cases.log || \
	  { tail -5 $(POWER_CHECKS)/cases.log; echo "release 3.0 cases: FAIL, the generator stopped"; exit 1; }
	@for run in $$(ls $(POWER_CASES_WORK)); do \
	  diff -r -q $(POWER_CASES_WORK)/$$run $(POWER_CASES_REFERENCE)/$$run || \
	    { echo "release 3.0 cases: FAIL, $(POWER_CASES_REFERENCE)/$$run differs from its generator"; exit 1; }; \
	done
	@for folder in $(POWER_CASES_REFERENCE)/*/; do \
	  [ -d $(POWER_CASES_WORK)/$$(basename $$folder) ] || \
	    { echo "release 3.0 cases: FAIL, the generator writes no $$folder"; exit 1; }; \
	done
	@same=0; \
	  for folder in $(PULSE_CASES)/*/; do \
	    run=$$(basename $$folder); \
	    if [ $$run = reset_ports ]; then \
	      ! diff -r -q $$folder $(POWER_CASES_WORK)/$$run > /dev/null || { echo "release 3.0 cases: FAIL, reset_ports is 2.1's"; exit 1; }; \
	      continue; \
	    fi; \
	    diff -r -q $$folder $(POWER_CASES_WORK)/$$run > /dev/null || \
	      { echo "release 3.0 cases: FAIL, $$run differs from 2.1's"; exit 1; }; \
	    same=$$((same + 1)); \
	  done; \
	  echo "release 3.0 cases: $$(ls $(POWER_CASES_WORK) | wc -l) runs match their generator; $$same runs of 2.1 are unchanged, and reset_ports was generated again"

# One accept cycle of the 3.0 reset_ports, one later, must differ from its generator.
power-cases-bad-input: power-source
	@rm -rf $(POWER_CHECKS)/cases_bad && mkdir -p $(POWER_CHECKS)/cases_bad
	@cp -r $(POWER_CASES)/. $(POWER_CHECKS)/cases_bad/
	@sed -i '3y/0123456789abcdef/123456789abcdef0/' $(POWER_CHECKS)/cases_bad/reset_ports/accepts.hex
	@$(call refuses,$(MAKE) --no-print-directory power-cases-check POWER_CASES_REFERENCE=$(POWER_CHECKS)/cases_bad > $(POWER_CHECKS)/cases_bad.log 2>&1,release 3.0 cases)
	@grep '^release 3.0 cases: FAIL, .*reset_ports differs from its generator' $(POWER_CHECKS)/cases_bad.log

# BENCH
# The copy's bench on the 3.0 RTL and cases: every entry must pass.
POWER_BENCH_LOG = $(POWER_CHECKS)/bench.log
power_bench_entries = python3 -c 'import json; print(len(json.load(open("$(POWER_SOURCE)/design.json"))["bench"]["plusargs"]))'

power-bench: power-source
	@mkdir -p $(POWER_CHECKS)
	@BENCH_JOBS=$(POWER_CHECK_JOBS) $(POWER_SOURCE)/tb/run.sh > $(POWER_BENCH_LOG) 2>&1; status=$$?; \
	  grep -E '^bench: |^[a-z_,]+ +[0-9.]+ s  ' $(POWER_BENCH_LOG) | grep -v ' BENCH PASS$$'; \
	  entries=$$($(power_bench_entries)); passed=$$(grep -c ' BENCH PASS$$' $(POWER_BENCH_LOG)); \
	  if [ $$status -eq 0 ] && [ "$$passed" -eq "$$entries" ]; then echo "release 3.0 bench: $$passed of $$entries entries pass"; \
	  else echo "release 3.0 bench: FAIL, $$passed of $$entries entries pass, see $(POWER_BENCH_LOG)"; exit 1; fi

# The copy with the pulse table's SRAM gate enabled never, so that the macro never clocks and
# no pulse word is written or read. The bench must build and then fail in its runs.
POWER_BENCH_BAD = $(POWER_CHECKS)/bench_bad

power-bench-bad-input: power-source
	@rm -rf $(POWER_BENCH_BAD) && mkdir -p $(POWER_BENCH_BAD)
	@cp -r $(POWER_SOURCE)/rtl $(POWER_SOURCE)/tb $(POWER_SOURCE)/design.json $(POWER_BENCH_BAD)/
	@sed -i "/u_macro_gate (/,/);/s/\.enable    (request_enable)/.enable    (1'b0)/" $(POWER_BENCH_BAD)/rtl/cfr_pulse_ram.sv
	@grep -q "\.enable    (1'b0)" $(POWER_BENCH_BAD)/rtl/cfr_pulse_ram.sv || \
	  { echo "release 3.0 bench: FAIL, the pulse table's SRAM gate could not be tied low"; exit 1; }
	@ln -s $(CURDIR)/tests $(POWER_BENCH_BAD)/tests
	@ln -s $(CURDIR)/tools $(POWER_BENCH_BAD)/tools
	@$(call refuses,BENCH_JOBS=$(POWER_CHECK_JOBS) $(POWER_BENCH_BAD)/tb/run.sh > $(POWER_BENCH_BAD)/bench.log 2>&1,release 3.0 bench with the pulse table's SRAM gate tied low)
	@grep -q '^bench: built in' $(POWER_BENCH_BAD)/bench.log && ! grep -q '^bench: build failed' $(POWER_BENCH_BAD)/bench.log || \
	  { tail -5 $(POWER_BENCH_BAD)/bench.log; echo "release 3.0 bench: FAIL, the bad input did not build"; exit 1; }
	@failed=$$(grep -cE '^[a-z_,]+ +[0-9.]+ s  BENCH FAIL' $(POWER_BENCH_BAD)/bench.log); \
	  entries=$$(grep -cE '^[a-z_,]+ +[0-9.]+ s  ' $(POWER_BENCH_BAD)/bench.log); \
	  [ "$$failed" -gt 0 ] || { echo "release 3.0 bench: FAIL, no entry of the bad input ends in BENCH FAIL"; exit 1; }; \
	  grep -m 1 -E '^[a-z_,]+ +[0-9.]+ s  BENCH FAIL' $(POWER_BENCH_BAD)/bench.log | cut -c1-160; \
	  echo "release 3.0 bench: $$failed of $$entries entries end in BENCH FAIL with the gate tied low"

# RESET PORTS
# The reset-port bench on the copy's top: twenty one-cycle resets, each in a cycle in which a
# beat is accepted and the input buffer keeps room, with beam_ready 0 from the next cycle and
# ant_valid 0 from the one after. Its bad input is the 2.1 copy's top, which takes a beat in
# the cycle after rst_n is sampled low.
POWER_RESET_PORTS = $(POWER_CHECKS)/reset_ports

# $(1) copy of the sources, $(2) work folder
power_reset_ports = mkdir -p $(2) && \
  { python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(1); \
    ls $(1)/rtl/models/*.sv; echo $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v; \
    echo tb/cfr_reset_ports_tb.sv; } > $(2)/files.f && \
  { $(call run_simulation,cfr_reset_ports_tb,$(2)/files.f,$(2)/simulation.log); status=$$?; \
    grep '^reset ports' $(2)/simulation.log | head -3; [ $$status -eq 0 ] && [ "$$(tail -1 $(2)/simulation.log)" = "BENCH PASS" ]; }

power-reset-ports: power-source
	@rm -rf $(POWER_RESET_PORTS)
	@$(call power_reset_ports,$(POWER_SOURCE),$(POWER_RESET_PORTS)) || { echo "release 3.0 reset ports: FAIL"; exit 1; }

power-reset-ports-bad-input: pulse-select-source
	@rm -rf $(POWER_RESET_PORTS)_bad
	@$(call refuses,$(call power_reset_ports,$(PULSE_SOURCE),$(POWER_RESET_PORTS)_bad),release 3.0 reset ports on the 2.1 top)
	@grep -q '^reset ports: FAIL, reset 0, cycle f+1 .*beam_ready is 1' $(POWER_RESET_PORTS)_bad/simulation.log || \
	  { echo "release 3.0 reset ports: FAIL, the 2.1 top failed, but not on beam_ready in cycle f+1"; exit 1; }

# GENERATOR RESET
# The derivative's generator reset check on the copy's generator, whose zero operands must stay
# for the products to clear, with the same bad input (the top's mutant 102). The simulation
# build is held to the checks' job count.
POWER_GENERATOR_RESET = $(POWER_CHECKS)/generator_reset
POWER_GENERATOR_RESET_BAD = $(POWER_CHECKS)/generator_reset_bad
power_generator_reset = $(subst -j 4 ,-j $(POWER_CHECK_JOBS) ,$(call g4_generator_reset,$(1),$(2)))

power-generator-reset-check: power-source
	@rm -rf $(POWER_GENERATOR_RESET)
	@$(call power_generator_reset,$(POWER_SOURCE)/rtl/cfr_pulse_generator.sv,$(POWER_GENERATOR_RESET)) && \
	  echo "release 3.0 generator reset: the products are zero from the fourth cycle of the reset on" || \
	  { echo "release 3.0 generator reset: FAIL"; exit 1; }

power-generator-reset-bad-input: power-source
	@rm -rf $(POWER_GENERATOR_RESET_BAD) && mkdir -p $(POWER_GENERATOR_RESET_BAD)/source/rtl
	@cp $(POWER_SOURCE)/rtl/cfr_pulse_generator.sv $(POWER_GENERATOR_RESET_BAD)/source/rtl/
	@patch -s -p1 -d $(POWER_GENERATOR_RESET_BAD)/source < tests/mutants/g4_top_102.patch
	@$(call refuses,$(call power_generator_reset,$(POWER_GENERATOR_RESET_BAD)/source/rtl/cfr_pulse_generator.sv,$(POWER_GENERATOR_RESET_BAD)),release 3.0 generator reset)
	@grep -q '^generator reset: FAIL, cycle .*products' $(POWER_GENERATOR_RESET_BAD)/simulation.log || \
	  { echo "release 3.0 generator reset: FAIL, the bad input failed, but not on its products"; exit 1; }

# PEAK LOOP
# The peak-loop check of release 1.0 on the copy's bench and the 3.0 cases, run in the copy,
# with its known bad log.
power-peak-loop-script: power-source
	@mkdir -p $(POWER_SOURCE)/scripts
	@sed 's|tests/cases/\$$run/|tests/cases/power_recovery/$$run/|' scripts/check_peak_loop.sh > $(POWER_SOURCE)/scripts/check_peak_loop.sh
	@chmod +x $(POWER_SOURCE)/scripts/check_peak_loop.sh
	@grep -q 'tests/cases/power_recovery/' $(POWER_SOURCE)/scripts/check_peak_loop.sh || \
	  { echo "peak loop: FAIL, the copy's check does not read the 3.0 cases"; exit 1; }

power-peak-loop: power-peak-loop-script
	@mkdir -p $(POWER_CHECKS)
	@BENCH_JOBS=$(POWER_CHECK_JOBS) $(POWER_SOURCE)/scripts/check_peak_loop.sh > $(POWER_CHECKS)/peak_loop.log 2>&1; status=$$?; \
	  grep '^peak loop' $(POWER_CHECKS)/peak_loop.log | tail -4; exit $$status

power-peak-loop-bad-input: power-peak-loop-script
	@mkdir -p $(POWER_CHECKS)
	@$(call refuses,$(POWER_SOURCE)/scripts/check_peak_loop.sh $(CURDIR)/tests/cases/peak_loop_bad.log > $(POWER_CHECKS)/peak_loop_bad.log 2>&1,peak loop)

# MODEL
# The copy's model is 2.1's with beam_ready low in the cycle after rst_n is sampled low. The
# bad inputs run the copy's tests on the 2.0 model, which has one pulse select for each lane,
# and on the 2.1 model, which takes a beat in that cycle.
POWER_MODEL_BAD = $(POWER_CHECKS)/model_bad

power-model-check: power-source
	@python3 $(POWER_SOURCE)/model/test_model.py && echo "release 3.0 model: the tests pass" || \
	  { echo "release 3.0 model: FAIL"; exit 1; }

power-model-bad-input: power-source pulse-select-source
	@rm -rf $(POWER_MODEL_BAD) && mkdir -p $(POWER_MODEL_BAD)/rtl
	@cp -r model $(POWER_MODEL_BAD)/
	@for patch in eco/model.patch g4/model.patch; do patch -s -p1 -d $(POWER_MODEL_BAD) < $$patch || exit 1; done
	@cp $(POWER_SOURCE)/model/test_model.py $(POWER_SOURCE)/model/cases.py $(POWER_MODEL_BAD)/model/
	@cp $(POWER_SOURCE)/rtl/cfr_pkg.sv $(POWER_MODEL_BAD)/rtl/
	@$(call refuses,python3 $(POWER_MODEL_BAD)/model/test_model.py > $(POWER_MODEL_BAD)/test.log 2>&1,release 3.0 model tests on the 2.0 model)
	@grep -E '^FAILED|passed' $(POWER_MODEL_BAD)/test.log | cut -c1-160
	@grep -q '^FAILED test_pulse_select_registers' $(POWER_MODEL_BAD)/test.log && grep -q '^FAILED test_pulse_select_arming' $(POWER_MODEL_BAD)/test.log || \
	  { echo "release 3.0 model: FAIL, the 2.0 model failed, but not on the pulse-select tests"; exit 1; }
	@rm -rf $(POWER_MODEL_BAD)_2_1 && mkdir -p $(POWER_MODEL_BAD)_2_1/rtl
	@cp -r $(PULSE_SOURCE)/model $(POWER_MODEL_BAD)_2_1/
	@cp $(POWER_SOURCE)/model/test_model.py $(POWER_MODEL_BAD)_2_1/model/
	@cp $(POWER_SOURCE)/rtl/cfr_pkg.sv $(POWER_MODEL_BAD)_2_1/rtl/
	@$(call refuses,python3 $(POWER_MODEL_BAD)_2_1/model/test_model.py > $(POWER_MODEL_BAD)_2_1/test.log 2>&1,release 3.0 model tests on the 2.1 model)
	@grep -E '^FAILED|passed' $(POWER_MODEL_BAD)_2_1/test.log | cut -c1-160
	@grep -q '^FAILED test_reset_timing' $(POWER_MODEL_BAD)_2_1/test.log && [ "$$(grep -c '^FAILED' $(POWER_MODEL_BAD)_2_1/test.log)" = 1 ] || \
	  { echo "release 3.0 model: FAIL, the 2.1 model did not fail on the reset timing alone"; exit 1; }

# OWN POWER SHARE
# The top's power less four lanes and the projection partition, from the three 3.0 sign-off
# runs. While the share is above its bound, the row cfr_top_3_0_own_power in signoff/pending
# gives the reason, and it must go once the bound is met. The check fails until the three 3.0
# runs have written their reports.
POWER_OWN_SHARE_BOUND := 2.07
POWER_SIGNOFF := build/signoff
POWER_OWN_SHARE_BAD = $(POWER_BUILD)/own_share_bad
power_own_share_reports = $(foreach level,top lane projection,$(POWER_SIGNOFF)/cfr_$(level)_3_0/report.json)

power-own-share:
	@python3 power_recovery/own_share.py $(power_own_share_reports) $(POWER_OWN_SHARE_BOUND)

# Made-up reports: a top at 125 mW over lanes at 25 and a projection at 16 (9 mW), one at
# 117 mW (1 mW) still listed, a top without power_mw and one cut short, and the release 2.1
# runs (2.30 mW). Each must fail with its own line. The 9 mW share, once listed, is open.
# $(1) case, $(2) top, $(3) lane, $(4) projection, $(5) pending list, $(6) the FAIL line's text
power_own_share = python3 power_recovery/own_share.py $(2) $(3) $(4) $(POWER_OWN_SHARE_BOUND) --pending $(5) \
  > $(POWER_OWN_SHARE_BAD)/$(1).log
power_own_share_refuses = $(call refuses,$(power_own_share),own power share ($(1))); \
  grep -q '^own power share: FAIL, .*$(6)' $(POWER_OWN_SHARE_BAD)/$(1).log || \
    { cat $(POWER_OWN_SHARE_BAD)/$(1).log; echo "own power share ($(1)): FAIL, the bad input failed for another reason"; exit 1; }; \
  grep '^own power share: ' $(POWER_OWN_SHARE_BAD)/$(1).log
power_report = printf '{"name": "$(1)_3_0", "top": "$(1)", "figures": {$(2)}}\n'

power-own-share-bad-input:
	@rm -rf $(POWER_OWN_SHARE_BAD) && mkdir -p $(POWER_OWN_SHARE_BAD)
	@: > $(POWER_OWN_SHARE_BAD)/pending_empty
	@echo 'cfr_top_3_0_own_power  made-up row of the bad input' > $(POWER_OWN_SHARE_BAD)/pending_listed
	@$(call power_report,cfr_top,"power_mw": 125.0) > $(POWER_OWN_SHARE_BAD)/top.json
	@$(call power_report,cfr_top,"power_mw": 117.0) > $(POWER_OWN_SHARE_BAD)/top_met.json
	@$(call power_report,cfr_top,"macro_power_mw": 125.0) > $(POWER_OWN_SHARE_BAD)/top_no_figure.json
	@$(call power_report,cfr_top,"power_mw": 125.0) | head -c 40 > $(POWER_OWN_SHARE_BAD)/top_cut.json
	@$(call power_report,cfr_lane,"power_mw": 25.0) > $(POWER_OWN_SHARE_BAD)/lane.json
	@$(call power_report,cfr_projection,"power_mw": 16.0) > $(POWER_OWN_SHARE_BAD)/projection.json
	@$(call power_own_share_refuses,share,$(POWER_OWN_SHARE_BAD)/top.json,$(POWER_OWN_SHARE_BAD)/lane.json,$(POWER_OWN_SHARE_BAD)/projection.json,$(POWER_OWN_SHARE_BAD)/pending_empty,9.00 mW is above)
	@$(call power_own_share_refuses,listed,$(POWER_OWN_SHARE_BAD)/top_met.json,$(POWER_OWN_SHARE_BAD)/lane.json,$(POWER_OWN_SHARE_BAD)/projection.json,$(POWER_OWN_SHARE_BAD)/pending_listed,still listed)
	@$(call power_own_share_refuses,no_figure,$(POWER_OWN_SHARE_BAD)/top_no_figure.json,$(POWER_OWN_SHARE_BAD)/lane.json,$(POWER_OWN_SHARE_BAD)/projection.json,$(POWER_OWN_SHARE_BAD)/pending_empty,has no figures.power_mw)
	@$(call power_own_share_refuses,cut,$(POWER_OWN_SHARE_BAD)/top_cut.json,$(POWER_OWN_SHARE_BAD)/lane.json,$(POWER_OWN_SHARE_BAD)/projection.json,$(POWER_OWN_SHARE_BAD)/pending_empty,cannot be read)
	@$(call power_own_share_refuses,release_2_1,$(POWER_SIGNOFF)/cfr_top_2_1/report.json,$(POWER_SIGNOFF)/cfr_lane_2_1/report.json,$(POWER_SIGNOFF)/cfr_projection_g4/report.json,$(POWER_OWN_SHARE_BAD)/pending_empty,2.30 mW is above)
	@$(call power_own_share,open,$(POWER_OWN_SHARE_BAD)/top.json,$(POWER_OWN_SHARE_BAD)/lane.json,$(POWER_OWN_SHARE_BAD)/projection.json,$(POWER_OWN_SHARE_BAD)/pending_listed) && \
	  grep '^own power share: OPEN, listed in .*9.00 mW' $(POWER_OWN_SHARE_BAD)/open.log || \
	  { cat $(POWER_OWN_SHARE_BAD)/open.log; echo "own power share (open): FAIL, the listed 9 mW share is not open"; exit 1; }
