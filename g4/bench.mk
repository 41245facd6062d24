# MODEL, CASES AND BENCH OF THE DERIVATIVE
# The copy's model runs at four generators and writes the derivative's cases into
# tests/cases/g4, which the copy's bench reads. The cases check and the bench each have a bad
# input that must fail: a corrupted run, and the 1.x cases under the derivative's bench.
.PHONY: g4-cases g4-model-check g4-cases-check g4-cases-bad-input g4-bench g4-bench-bad-input
G4_CASES := tests/cases/g4
G4_CASES_REFERENCE := $(G4_CASES)

g4-cases: g4-source
	@mkdir -p $(G4_CASES)
	@python3 $(G4_SOURCE)/model/cases.py --out $(G4_CASES)

g4-model-check: g4-source
	@python3 $(G4_SOURCE)/model/test_model.py && echo "derivative G4 model: the tests pass" || \
	  { echo "derivative G4 model: FAIL"; exit 1; }

# Every run that the copy's generator writes must match its folder, and the reference must hold
# no run that the generator no longer writes.
g4-cases-check: g4-source
	@rm -rf $(G4_BUILD)/cases && mkdir -p $(G4_BUILD)/cases
	@python3 $(G4_SOURCE)/model/cases.py --out $(G4_BUILD)/cases > $(G4_BUILD)/cases.log || \
	  { tail -5 $(G4_BUILD)/cases.log; echo "derivative G4 cases: FAIL, the generator stopped"; exit 1; }
	@for run in $$(ls $(G4_BUILD)/cases); do \
	  diff -r -q $(G4_BUILD)/cases/$$run $(G4_CASES_REFERENCE)/$$run || \
	    { echo "derivative G4 cases: FAIL, $(G4_CASES_REFERENCE)/$$run differs from its generator"; exit 1; }; \
	done
	@for folder in $(G4_CASES_REFERENCE)/*/; do \
	  [ -d $(G4_BUILD)/cases/$$(basename $$folder) ] || \
	    { echo "derivative G4 cases: FAIL, the generator writes no $$folder"; exit 1; }; \
	done
	@echo "derivative G4 cases: $$(ls $(G4_BUILD)/cases | wc -l) runs match their generator"

g4-cases-bad-input:
	@rm -rf $(G4_BUILD)/cases_bad && mkdir -p $(G4_BUILD)/cases_bad
	@cp -r $(G4_CASES)/. $(G4_BUILD)/cases_bad/
	@sed -i '40y/0123456789abcdef/123456789abcdef0/' $(G4_BUILD)/cases_bad/density/expected.hex
	@$(call refuses,$(MAKE) --no-print-directory g4-cases-check G4_CASES_REFERENCE=$(G4_BUILD)/cases_bad,derivative G4 cases)

# The copy's bench on the derivative's RTL and cases: every entry must pass.
G4_BENCH_LOG := $(G4_BUILD)/bench.log
g4-bench: g4-source
	@$(G4_SOURCE)/tb/run.sh > $(G4_BENCH_LOG) 2>&1; status=$$?; cat $(G4_BENCH_LOG); \
	  entries=$$(python3 -c 'import json; print(len(json.load(open("$(G4_SOURCE)/design.json"))["bench"]["plusargs"]))'); \
	  passed=$$(grep -c ' BENCH PASS$$' $(G4_BENCH_LOG)); \
	  if [ $$status -eq 0 ] && [ "$$passed" -eq "$$entries" ]; then echo "derivative G4 bench: $$passed of $$entries entries pass"; \
	  else echo "derivative G4 bench: FAIL, $$passed of $$entries entries pass"; exit 1; fi

# The derivative's bench on the 1.x cases. An entry fails where one of its 1.x cases drops a
# coefficient for want of a generator, because four generators play it. The two entries whose
# 1.x cases drop nothing must still pass.
G4_BENCH_BAD := $(G4_BUILD)/bench_bad
G4_BENCH_BAD_FAILING := workload radio_rate matrix_rewrite,bypass_slots backpressure,bypass_backpressure \
  density,bypass_traffic full_scale reset_traffic,bypass_reset reset_packet threshold_crest reset_ports
G4_BENCH_BAD_PASSING := set_change,bypass_registers table_reset

g4-bench-bad-input: g4-source
	@rm -rf $(G4_BENCH_BAD) && mkdir -p $(G4_BENCH_BAD)
	@cp -r $(G4_SOURCE)/rtl $(G4_SOURCE)/tb $(G4_SOURCE)/design.json $(G4_BENCH_BAD)/
	@sed -i 's|"tests/cases/g4/"|"tests/cases/"|' $(G4_BENCH_BAD)/tb/cfr_tb.sv
	@grep -q 'CASE_FOLDER = "tests/cases/";' $(G4_BENCH_BAD)/tb/cfr_tb.sv || \
	  { echo "derivative G4 bench: FAIL, the copy's bench still reads the derivative's cases"; exit 1; }
	@ln -s $(CURDIR)/tests $(G4_BENCH_BAD)/tests
	@ln -s $(CURDIR)/tools $(G4_BENCH_BAD)/tools
	@$(call refuses,$(G4_BENCH_BAD)/tb/run.sh > $(G4_BENCH_BAD)/bench.log 2>&1,derivative G4 bench on the 1.x cases)
	@grep -E '^[a-z_,]+ +[0-9.]+ s  ' $(G4_BENCH_BAD)/bench.log | cut -c1-120
	@awk -v failing='$(G4_BENCH_BAD_FAILING)' -v passing='$(G4_BENCH_BAD_PASSING)' \
	  'BEGIN { n = split(failing, list, " "); for (i = 1; i <= n; i++) want[list[i]] = "FAIL"; \
	           m = split(passing, list, " "); for (i = 1; i <= m; i++) want[list[i]] = "PASS" } \
	   /^[a-z_,]+ +[0-9.]+ s  / { got = ($$0 ~ / BENCH PASS$$/) ? "PASS" : "FAIL"; rows++; seen[$$1] = 1; if (want[$$1] == got) right++ } \
	   END { for (name in want) if (!(name in seen)) { print "derivative G4 bench: FAIL, no verdict for " name; exit 1 } \
	         if (right == n + m && rows == n + m) { print "derivative G4 bench: the " n " entries whose 1.x cases drop a coefficient fail on them, the other " m " pass, as they must"; exit 0 } \
	         print "derivative G4 bench: FAIL, " right + 0 " of " n + m " entries gave the expected verdict on the 1.x cases"; exit 1 }' $(G4_BENCH_BAD)/bench.log
