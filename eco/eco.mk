# RELEASE 1.1
# The antenna bypass is an ECO on the routed 1.0 databases. The frozen sources stay as they
# are, and the patches in eco/ are applied to a copy under build/eco/source, from which the
# 1.1 bench, the resynthesis and the 1.1 design descriptions are taken.
ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/source
eco_patches := eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch)
eco_lane_files = $(addprefix $(ECO_SOURCE)/,$(call files_of,$(design_lane)))
eco_inputs = $(shell find rtl model tb -type f -not -name '*.pyc' | sort) design.json $(wildcard designs/*.json) $(eco_patches) eco/designs.py

.PHONY: eco-source eco-bench eco-synth-lane eco-lane eco-equiv-lane

$(ECO_BUILD)/source.stamp: FORCE
	$(call stamp,$@,$(eco_inputs),release 1.1)

# The copy holds rtl/, model/, tb/ and the design descriptions, patched; tests/ and tools/
# are the checkout's own. Design descriptions that name the copy's files from the project's root
# are written beside it for the 1.1 sign-off configurations.
$(ECO_SOURCE)/rtl/cfr_lane.sv: $(ECO_BUILD)/source.stamp
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r rtl model tb designs design.json $(ECO_SOURCE)/
	@ln -s $(CURDIR)/tests $(ECO_SOURCE)/tests
	@ln -s $(CURDIR)/tools $(ECO_SOURCE)/tools
	@for patch in $(eco_patches); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	@python3 eco/designs.py $(ECO_SOURCE) $(ECO_BUILD)
	@echo "release 1.1 sources in $(ECO_SOURCE)"

eco-source: $(ECO_SOURCE)/rtl/cfr_lane.sv

# The 1.1 bench on the patched RTL, run inside the copy.
eco-bench: eco-source
	@$(ECO_SOURCE)/tb/run.sh

# MODEL, CASES AND BENCH OF RELEASE 1.1
# The copy's model tests, its case generator against the committed runs, and the 1.1 bench, each
# with a bad input that must fail: the 1.0 model, a corrupted run and the 1.0 RTL.
.PHONY: eco-model-check eco-model-bad-input eco-cases-check eco-cases-bad-input eco-bench-bad-input
ECO_CASES_REFERENCE := tests/cases

eco-model-check: eco-source
	@python3 $(ECO_SOURCE)/model/test_model.py

eco-model-bad-input: eco-source
	@rm -rf $(ECO_BUILD)/model_bad && mkdir -p $(ECO_BUILD)/model_bad/model $(ECO_BUILD)/model_bad/rtl
	@cp model/cfr_model.py $(ECO_SOURCE)/model/test_model.py $(ECO_SOURCE)/model/cases.py $(ECO_BUILD)/model_bad/model/
	@cp $(ECO_SOURCE)/rtl/cfr_pkg.sv $(ECO_BUILD)/model_bad/rtl/
	@$(call refuses,python3 $(ECO_BUILD)/model_bad/model/test_model.py > $(ECO_BUILD)/model_bad/test.log 2>&1,release 1.1 model tests on the 1.0 model)
	@grep -E '^FAILED|passed' $(ECO_BUILD)/model_bad/test.log

# Every run that the copy's generator writes, the 1.0 runs among them, must match its folder.
eco-cases-check: eco-source
	@rm -rf $(ECO_BUILD)/cases && mkdir -p $(ECO_BUILD)/cases
	@python3 $(ECO_SOURCE)/model/cases.py --out $(ECO_BUILD)/cases > $(ECO_BUILD)/cases.log
	@for run in $$(ls $(ECO_BUILD)/cases); do \
	  diff -r -q $(ECO_BUILD)/cases/$$run $(ECO_CASES_REFERENCE)/$$run || \
	    { echo "release 1.1 cases: FAIL, $(ECO_CASES_REFERENCE)/$$run differs from its generator"; exit 1; }; \
	done
	@echo "release 1.1 cases: $$(ls $(ECO_BUILD)/cases | wc -l) runs match their generator"

eco-cases-bad-input:
	@rm -rf $(ECO_BUILD)/cases_bad && mkdir -p $(ECO_BUILD)/cases_bad
	@cp -r tests/cases/. $(ECO_BUILD)/cases_bad/
	@sed -i '40y/0123456789abcdef/123456789abcdef0/' $(ECO_BUILD)/cases_bad/bypass_slots/expected.hex
	@$(call refuses,$(MAKE) --no-print-directory eco-cases-check ECO_CASES_REFERENCE=$(ECO_BUILD)/cases_bad,release 1.1 cases)

# The 1.0 RTL under the 1.1 bench: every run that plays a bypass case must fail, and the others pass.
# The bench's held-copy check names a register that 1.0 lacks, so it is taken out of this copy.
ECO_BENCH_BAD := $(ECO_BUILD)/bench_bad
eco-bench-bad-input: eco-source
	@rm -rf $(ECO_BENCH_BAD) && mkdir -p $(ECO_BENCH_BAD)
	@cp -r rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/design.json $(ECO_BENCH_BAD)/
	@sed -i '/^`ifdef CFR_CHECKS$$/,/^`endif$$/d' $(ECO_BENCH_BAD)/tb/cfr_tb.sv
	@! grep -q record_bypass $(ECO_BENCH_BAD)/tb/cfr_tb.sv || { echo "release 1.1 bench: FAIL, the held-copy check is still in the 1.0 copy"; exit 1; }
	@ln -s $(CURDIR)/tests $(ECO_BENCH_BAD)/tests
	@ln -s $(CURDIR)/tools $(ECO_BENCH_BAD)/tools
	@$(ECO_BENCH_BAD)/tb/run.sh > $(ECO_BENCH_BAD)/bench.log 2>&1 || true
	@grep -E 'BENCH (PASS|FAIL)' $(ECO_BENCH_BAD)/bench.log | cut -c1-120
	@awk '/BENCH (PASS|FAIL)/ { runs++; bypass += ($$1 ~ /bypass_/); if (($$1 ~ /bypass_/) == ($$0 ~ /BENCH FAIL/)) right++ } \
	  END { if (bypass > 0 && right == runs) { print "release 1.1 bench: the 1.0 RTL fails the " bypass " runs with bypass cases, as it must"; exit 0 } \
	        print "release 1.1 bench: FAIL, the 1.0 RTL gave " right + 0 " of " runs + 0 " runs as expected"; exit 1 }' $(ECO_BENCH_BAD)/bench.log

# HAND-MADE MUTANTS OF THE BYPASS LOGIC
# Sign-off's drawn mutants land on no line of the bypass logic. Each of its decisions is broken
# once in a copy of the patched sources, and the 1.1 bench must kill every mutant; the bad
# input adds an edit that changes nothing, which must survive and fail the check.
ECO_MUTANTS := $(ECO_BUILD)/mutants
ECO_MUTANT_JOBS ?= 4
.PHONY: eco-mutants eco-mutants-bad-input

eco-mutants: eco-source
	@eco/bypass_mutants.py $(ECO_SOURCE) $(ECO_MUTANTS) --jobs $(ECO_MUTANT_JOBS)

eco-mutants-bad-input: eco-source
	@$(call refuses,eco/bypass_mutants.py $(ECO_SOURCE) $(ECO_MUTANTS)_bad --jobs 2 --only copy_no_reset --null,bypass mutants)

# LANE ECO
# The patch logic is synthesized alone, from 1.0 register outputs to the registers that it
# feeds, and the ECO script places and routes it into the routed 1.0 lane.
ECO_LANE := $(ECO_BUILD)/lane
lane_start_odb = $(call final_results,lane)/6_final.odb

$(ECO_LANE)/patch.stamp: FORCE
	$(call stamp,$@,eco/cfr_lane_bypass_patch.sv eco/cfr_lane_bypass_patch.sdc eco/patch_cells.py $(SYNTH_SCRIPT),$(SYNTH_VERSION) $(call kit_libs,SS))

$(ECO_LANE)/patch/cells.tcl: $(ECO_LANE)/patch.stamp
	@rm -rf $(ECO_LANE)/patch && mkdir -p $(ECO_LANE)/patch
	@SYNTH_FILES='$(CURDIR)/eco/cfr_lane_bypass_patch.sv' SYNTH_LIBERTY='$(call kit_libs,SS)' \
	  SYNTH_SDC=eco/cfr_lane_bypass_patch.sdc SYNTH_BLACKBOXES= $(call run_synthesis,cfr_lane_bypass_patch,$(ECO_LANE)/patch)
	@python3 eco/patch_cells.py $(ECO_LANE)/patch/cfr_lane_bypass_patch.v $@

# The 1.0 netlist of synthesis with the same patch is the reference of the 1.1 equivalence
# check. A whole new synthesis of the patched RTL rebuilt the multipliers in another form,
# which the check could not decide (see the run record of the ECO).
$(ECO_LANE)/synth.stamp: FORCE $(ECO_LANE)/patch/cells.tcl $(BUILD)/lane/synth/cfr_lane.v
	$(call stamp,$@,$(BUILD)/lane/synth/cfr_lane.v $(ECO_LANE)/patch/cells.tcl eco/synth_bypass.tcl eco/bypass_patch.tcl,$(PNR_VERSION))

$(ECO_LANE)/synth/cfr_lane.v: $(ECO_LANE)/synth.stamp
	@echo "netlist of cfr_lane with the bypass patch"
	@mkdir -p $(ECO_LANE)/synth
	@LEF_FILES='$(call check_lefs,lane)' LIBS='$(call kit_libs,SS) $(call macro_libs,lane)' NETLIST=$(BUILD)/lane/synth/cfr_lane.v \
	  PATCH_CELLS=$(ECO_LANE)/patch/cells.tcl OUT_NETLIST=$@ $(call run_pnr_script,eco/synth_bypass.tcl,$(ECO_LANE)/synth/patch.log)

eco-synth-lane: $(ECO_LANE)/synth/cfr_lane.v

$(ECO_LANE)/eco.stamp: FORCE $(BUILD)/lane/final.def $(ECO_LANE)/patch/cells.tcl
	$(call stamp,$@,$(lane_start_odb) $(ECO_LANE)/patch/cells.tcl eco/lane_bypass.tcl eco/bypass_patch.tcl constraints/cfr_lane.func.sdc,$(PNR_VERSION) $(DONT_USE) $(PNR_THREADS))

$(ECO_LANE)/eco.odb: $(ECO_LANE)/eco.stamp
	@echo "ECO of cfr_lane, release 1.1"
	@mkdir -p $(ECO_LANE)/reports
	@DATABASE=$(lane_start_odb) ECO_DATABASE=$@ PATCH_CELLS=$(ECO_LANE)/patch/cells.tcl MODE_SDC=constraints/cfr_lane.func.sdc SCAN_EN_FREE=1 \
	  SLOW_LIBS='$(call slow_libs,lane)' FAST_LIBS='$(call fast_libs,lane)' DONT_USE_CELLS='$(DONT_USE)' FILL_CELLS='$(fill_cells)' \
	  HOLD_SLACK_MARGIN=15 MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M6 REPORT_FILE=$(ECO_LANE)/reports/eco.txt \
	  $(call run_pnr_script,eco/lane_bypass.tcl,$(ECO_LANE)/eco.log)
	@grep -v '^added ' $(ECO_LANE)/reports/eco.txt

eco-lane: $(ECO_LANE)/eco.odb

# FINAL REPORT, GDS AND VIEWS OF THE 1.1 LANE
# The flow's last steps on the ECO database, in a work folder of their own, so that the
# 1.0 results stay as they are.
eco_orfs = env -u MAKEFILES $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(top_$(1))/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_BUILD)/$(1)/orfs FLOW_BUILD=$(CURDIR)/$(BUILD) NUM_CORES=$(PNR_THREADS) \
  OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=final
eco_results = $(ECO_BUILD)/$(1)/orfs/results/asap7/$(top_$(1))/final

$(ECO_LANE)/final.def: $(ECO_LANE)/eco.odb
	@echo "final report and GDS of cfr_lane, release 1.1"
	@rm -rf $(ECO_LANE)/orfs && mkdir -p $(call eco_results,lane)
	@cp $< $(call eco_results,lane)/5_route.odb
	@cp $(call final_results,lane)/5_route.sdc $(call eco_results,lane)/5_route.sdc
	@$(call eco_orfs,lane) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(ECO_LANE)/finish.log 2>&1 || \
	  (tail -30 $(ECO_LANE)/finish.log; exit 1)
	@cp $(call eco_results,lane)/6_final.gds $(ECO_LANE)/final.gds
	@DATABASE=$(call eco_results,lane)/6_final.odb DEF_FILE=$@ $(call run_pnr_script,flow/scripts/write_def.tcl,$(ECO_LANE)/write_def.log)

eco_write_view = DATABASE=$(call eco_results,lane)/6_final.odb MODE_SDC=constraints/cfr_lane.func.sdc VIEW_CORNER=$(1) \
  CORNER_LIBS='$(call kit_libs,$(2)) $(call macro_libs,lane)' VIEW_DIR=$(ECO_LANE)/views \
  $(call run_pnr_script,flow/scripts/write_views.tcl,$(ECO_LANE)/views/$(1).log)

$(ECO_LANE)/views/cfr_lane.lef: $(ECO_LANE)/final.def
	@echo "views of cfr_lane, release 1.1"
	@mkdir -p $(ECO_LANE)/views
	@$(call eco_write_view,slow,SS)
	@$(call eco_write_view,typical,TT)
	@$(call eco_write_view,fast,FF)

.PHONY: eco-gds-lane eco-views-lane
eco-gds-lane: $(ECO_LANE)/final.def
eco-views-lane: $(ECO_LANE)/views/cfr_lane.lef

# CHECKS OF THE 1.1 LANE
# The floorplan, scan-shift and reset checks of release 1.0 on the lane's ECO layout and its
# routed netlist. Like the other checks they start no step of the ECO, so run make
# eco-views-lane first. A missing file fails them.
.PHONY: eco-checks eco-floorplan-check eco-floorplan-bad-input eco-scan-shift-check eco-scan-shift-bad-input \
  eco-reset-x-check eco-reset-x-bad-input netlist-simulation
eco_lane_def = $(ECO_LANE)/final.def
eco_lane_netlist = $(call eco_results,lane)/6_final.v
eco_lane_report = $(ECO_LANE)/reports/eco.txt

eco-checks: eco-floorplan-check eco-floorplan-bad-input eco-scan-shift-check eco-scan-shift-bad-input \
  eco-reset-x-check eco-reset-x-bad-input

# FLOORPLAN AND SCAN
# The lane's floorplan check, which also follows the eight chains through every scan
# flip-flop: $(1) DEF, $(2) log.
eco_floorplan = LEVEL=lane DEF_FILE=$(1) CONFIG_FILES='flow/common.mk flow/cfr_lane/config.mk' LEF_FILES='$(call check_lefs,lane)' \
  $(PNR_EXE) -threads $(PNR_THREADS) -exit scripts/check_floorplan.tcl > $(2) 2>&1

eco-floorplan-check:
	@mkdir -p $(CHECKS_BUILD)/eco_floorplan
	@[ -f $(eco_lane_def) ] || { echo "floorplan check: FAIL, $(eco_lane_def) is missing"; exit 1; }
	@$(call eco_floorplan,$(eco_lane_def),$(CHECKS_BUILD)/eco_floorplan/check.log); status=$$?; \
	  grep -E '^(ok|FAIL|skip|floorplan check)' $(CHECKS_BUILD)/eco_floorplan/check.log; \
	  [ $$status -eq 0 ] && grep -qx 'floorplan check: passed' $(CHECKS_BUILD)/eco_floorplan/check.log

# The ECO's layout with one added register made a plain flip-flop, and with another taken
# off its chain, which then closes around it. Each must fail in the check itself.
ECO_FLOORPLAN_BAD := $(CHECKS_BUILD)/eco_floorplan_bad

eco-floorplan-bad-input:
	@mkdir -p $(ECO_FLOORPLAN_BAD)
	@python3 tests/cases/eco_lane_bad.py plain $(eco_lane_def) $(ECO_FLOORPLAN_BAD)/plain.def 'record_bypass[0]'
	@python3 tests/cases/eco_lane_bad.py unstitch $(eco_lane_def) $(ECO_FLOORPLAN_BAD)/unstitch.def 'u_config.bypass[1]'
	@for mode in plain unstitch; do \
	  $(call refuses,$(call eco_floorplan,$(ECO_FLOORPLAN_BAD)/$$mode.def,$(ECO_FLOORPLAN_BAD)/$$mode.log),floorplan ($$mode)); \
	  grep -q '^floorplan check: [0-9]* failed' $(ECO_FLOORPLAN_BAD)/$$mode.log || \
	    { echo "floorplan ($$mode): the check gave no verdict"; exit 1; }; \
	  grep '^FAIL' $(ECO_FLOORPLAN_BAD)/$$mode.log; \
	done

# SCAN SHIFT
# The lane and the top with every lane from the ECO's netlist, against the chains of the
# ECO's layouts. The top is the 1.1 top, whose moved stations keep their places in the chains.
eco-scan-shift-check:
	@scripts/check_scan_shift.py lane top --netlist cfr_lane=$(eco_lane_netlist) --layout lane=$(eco_lane_def) \
	  --netlist cfr_top=$(call eco_results,top)/6_final.v --layout top=$(ECO_TOP)/final.def \
	  --out $(CHECKS_BUILD)/eco_scan_shift

# The ECO's netlist with one added register's SI tied low, and with two scan flip-flops
# swapped.
ECO_SCAN_SHIFT_BAD := $(CHECKS_BUILD)/eco_scan_shift_bad

eco-scan-shift-bad-input:
	@mkdir -p $(ECO_SCAN_SHIFT_BAD)
	@python3 tests/cases/eco_lane_bad.py cut $(eco_lane_netlist) $(ECO_SCAN_SHIFT_BAD)/cfr_lane_cut.v 'record_bypass[1]'
	@python3 tests/cases/scan_shift_bad.py swap $(eco_lane_netlist) $(ECO_SCAN_SHIFT_BAD)/cfr_lane_swap.v
	@for mode in cut swap; do \
	  $(call refuses,scripts/check_scan_shift.py lane --netlist cfr_lane=$(ECO_SCAN_SHIFT_BAD)/cfr_lane_$$mode.v \
	    --layout lane=$(eco_lane_def) --out $(ECO_SCAN_SHIFT_BAD)/$$mode > $(ECO_SCAN_SHIFT_BAD)/$$mode.log,scan shift ($$mode)); \
	  grep -m 2 -E '^  chain [0-9]: .*expected' $(ECO_SCAN_SHIFT_BAD)/$$mode.log; \
	  grep -E '^  (scan shift:|FAIL)' $(ECO_SCAN_SHIFT_BAD)/$$mode.log; \
	done

# RESET FROM X
# The reset bench of 1.0 on the 1.1 top and projection RTL, with every lane from the
# ECO's netlist and the added registers judged as well.
netlist-simulation:
	@$(call run_netlist_simulation,$(SIM_TOP),$(SIM_FILES),$(SIM_LOG))

eco-reset-x-check: eco-source
	@scripts/check_reset_x_netlist.sh $(eco_lane_netlist) $(eco_lane_report) $(CHECKS_BUILD)/eco_reset_x

# The ECO's netlist with the reset input of the gate ahead of u_config.bypass[0] tied low.
ECO_RESET_X_BAD := $(CHECKS_BUILD)/eco_reset_x_bad

eco-reset-x-bad-input: eco-source
	@mkdir -p $(ECO_RESET_X_BAD)
	@python3 tests/cases/eco_lane_bad.py noreset $(eco_lane_netlist) $(ECO_RESET_X_BAD)/cfr_lane.v 'u_config.bypass[0]'
	@$(call refuses,scripts/check_reset_x_netlist.sh $(ECO_RESET_X_BAD)/cfr_lane.v $(eco_lane_report) $(ECO_RESET_X_BAD)/run \
	  > $(ECO_RESET_X_BAD)/check.log,reset X (added register))
	@grep -E '^reset X: ([0-9]+ values|FAIL)' $(ECO_RESET_X_BAD)/check.log; grep -m 3 '^reset X: u_lane' $(ECO_RESET_X_BAD)/check.log

# EQUIVALENCE OF THE 1.1 LANE
# The routed ECO netlist, scan included, against the patched RTL, with scan_en low. Two
# syntheses guide the search: the 1.0 synthesis, whose multipliers the ECO netlist keeps, and a
# whole synthesis of the patched RTL, whose stages carry the patched RTL's names through the
# bypass logic. With the 1.0 stages alone the search found no relation in 1,349 s; the 1.0
# routed netlist is proved against the 1.0 RTL with them in seconds. The second synthesis's
# netlist is used for nothing else.
ECO_EQUIV_RTL = $(abspath $(eco_lane_files))
ECO_EQUIV_DIR = $(shell readlink -f build)/eco/lane/equiv

$(ECO_LANE)/resynth.stamp: FORCE $(ECO_SOURCE)/rtl/cfr_lane.sv
	$(call stamp,$@,$(eco_lane_files) $(SYNTH_SCRIPT) constraints/cfr_lane.func.sdc,$(SYNTH_VERSION) $(SYNTH_THREADS) $(call kit_libs,SS) $(call macro_libs,lane))

$(ECO_LANE)/resynth/cfr_lane.v: $(ECO_LANE)/resynth.stamp
	@echo "synthesis of the patched cfr_lane, for the equivalence proof's hints"
	@rm -rf $(ECO_LANE)/resynth && mkdir -p $(ECO_LANE)/resynth
	@SYNTH_FILES='$(abspath $(eco_lane_files))' SYNTH_LIBERTY='$(call kit_libs,SS) $(call macro_libs,lane)' \
	  SYNTH_SDC=constraints/cfr_lane.func.sdc SYNTH_BLACKBOXES= \
	  $(call run_synthesis,cfr_lane,$(ECO_LANE)/resynth)

eco-equiv-lane: $(ECO_LANE)/final.def $(ECO_LANE)/resynth/cfr_lane.v
	@echo "equivalence of cfr_lane, release 1.1"
	$(call run_equivalence,cfr_lane,$(ECO_EQUIV_DIR),$(CURDIR)/$(call eco_results,lane)/6_final.v,$(ECO_EQUIV_RTL),$(call kit_libs,SS) $(call macro_libs,lane),$(CURDIR)/$(BUILD)/lane/synth/stages,,,$(CURDIR)/$(ECO_LANE)/resynth/stages)

# The bad input: the patched RTL with the bypass register's two data bits swapped, against the
# same netlist, must end in a difference, not in no answer.
ECO_EQUIV_BAD := $(ECO_BUILD)/equiv_bad
.PHONY: eco-equiv-lane-bad-input
eco-equiv-lane-bad-input: eco-source
	@rm -rf $(ECO_EQUIV_BAD) && mkdir -p $(ECO_EQUIV_BAD)/run
	@cp -r $(ECO_SOURCE)/rtl $(ECO_EQUIV_BAD)/rtl
	@sed -i 's/bypass <= data\[1:0\];/bypass <= {data[0], data[1]};/' $(ECO_EQUIV_BAD)/rtl/cfr_lane_config.sv
	@grep -q 'bypass <= {data\[0\], data\[1\]};' $(ECO_EQUIV_BAD)/rtl/cfr_lane_config.sv || { echo "equivalence bad input: the edit did not apply"; exit 1; }
	@$(call refuses,$(MAKE) --no-print-directory eco-equiv-lane ECO_EQUIV_DIR=$(abspath $(ECO_EQUIV_BAD))/run/equiv \
	  ECO_EQUIV_RTL='$(patsubst $(abspath $(ECO_SOURCE))/%,$(abspath $(ECO_EQUIV_BAD))/%,$(abspath $(eco_lane_files)))' \
	  > $(ECO_EQUIV_BAD)/make.log 2>&1,equivalence of the 1.1 lane)
	@grep -q 'exit 1' $(ECO_EQUIV_BAD)/run/equiv/run.log || { echo "equivalence bad input: no difference was found, see $(ECO_EQUIV_BAD)/run/equiv/run.log"; exit 1; }
	@grep -m 1 'Verdict' $(ECO_EQUIV_BAD)/run/equiv/run.log | cut -c1-200

# TOP AT RELEASE 1.1
# The routed 1.0 top with the credit return's stations and the east reset register moved to
# their places in the floorplan, timed with the 1.1 lane's views, and merged with the 1.1
# lane's GDS.
ECO_TOP := $(ECO_BUILD)/top
top_start_odb = $(call final_results,top)/6_final.odb
eco_view_libs_top = $(ECO_LANE)/views/cfr_lane_$(1).lib $(BUILD)/projection/views/cfr_projection_$(1).lib
eco_view_lefs_top = $(ECO_LANE)/views/cfr_lane.lef $(BUILD)/projection/views/cfr_projection.lef
eco_view_gds_top = $(ECO_LANE)/final.gds $(BUILD)/projection/final.gds

$(ECO_TOP)/eco.stamp: FORCE $(BUILD)/top/final.def $(ECO_LANE)/views/cfr_lane.lef
	$(call stamp,$@,$(top_start_odb) eco/top_stations.tcl constraints/cfr_top.func.sdc $(call eco_view_libs_top,slow) \
	  $(call eco_view_libs_top,fast) $(eco_view_lefs_top),$(PNR_VERSION) $(DONT_USE) $(PNR_THREADS))

$(ECO_TOP)/eco.odb: $(ECO_TOP)/eco.stamp
	@echo "ECO of cfr_top, release 1.1"
	@mkdir -p $(ECO_TOP)/reports
	@DATABASE=$(top_start_odb) ECO_DATABASE=$@ MODE_SDC=constraints/cfr_top.func.sdc SCAN_EN_FREE=1 \
	  SLOW_LIBS='$(call kit_libs,SS) $(call eco_view_libs_top,slow)' FAST_LIBS='$(call kit_libs,FF) $(call eco_view_libs_top,fast)' \
	  DONT_USE_CELLS='$(DONT_USE)' FILL_CELLS='$(fill_cells)' MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	  REPORT_FILE=$(ECO_TOP)/reports/eco.txt $(call run_pnr_script,eco/top_stations.tcl,$(ECO_TOP)/eco.log)
	@grep -E '^(before|global|after|moved|removed|added)' $(ECO_TOP)/reports/eco.txt | head -40

$(ECO_TOP)/final.def: $(ECO_TOP)/eco.odb $(ECO_LANE)/final.def
	@echo "final report and GDS of cfr_top, release 1.1"
	@rm -rf $(ECO_TOP)/orfs && mkdir -p $(call eco_results,top)
	@cp $(ECO_TOP)/eco.odb $(call eco_results,top)/5_route.odb
	@cp $(call final_results,top)/5_route.sdc $(call eco_results,top)/5_route.sdc
	@$(call eco_orfs,top) VIEW_LIBS_SLOW='$(abspath $(call eco_view_libs_top,slow))' VIEW_LIBS_FAST='$(abspath $(call eco_view_libs_top,fast))' \
	  VIEW_LEFS='$(abspath $(eco_view_lefs_top))' VIEW_GDS='$(abspath $(eco_view_gds_top))' \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(ECO_TOP)/finish.log 2>&1 || (tail -30 $(ECO_TOP)/finish.log; exit 1)
	@cp $(call eco_results,top)/6_final.gds $(ECO_TOP)/final.gds
	@DATABASE=$(call eco_results,top)/6_final.odb DEF_FILE=$@ $(call run_pnr_script,flow/scripts/write_def.tcl,$(ECO_TOP)/write_def.log)

.PHONY: eco-top eco-gds-top
eco-top: $(ECO_TOP)/eco.odb
eco-gds-top: $(ECO_TOP)/final.def

# FLAT TIMING AT RELEASE 1.1
# The 1.1 lane and top runs with the projection partition's run, read flat as for 1.0, in the
# router's timer, which keeps the clock gates' rising arc in mode shift where OpenSTA drops
# it. Every bus must then have a path in both modes. The top's constraints are those that its
# sign-off run wrote, so that the port budgets start at sign-off's clock pin.
ECO_RUNS := $(ECO_BUILD)/signoff_runs

.PHONY: eco-flat-timing
eco-flat-timing:
	@rm -rf $(ECO_RUNS) && mkdir -p $(ECO_RUNS)
	@ln -s $(CURDIR)/build/signoff/cfr_lane_1_1 $(ECO_RUNS)/cfr_lane
	@ln -s $(CURDIR)/build/signoff/cfr_projection $(ECO_RUNS)/cfr_projection
	@ln -s $(CURDIR)/build/signoff/cfr_top_1_1 $(ECO_RUNS)/cfr_top
	@$(MAKE) --no-print-directory flat-timing FLAT_RUNS=$(ECO_RUNS) FLAT_OUT=$(CHECKS_BUILD)/eco_flat \
	  FLAT_TIMER='$(PNR_EXE) -threads $(PNR_THREADS)' FLAT_CHECK_FLAGS=--every-path FLAT_CONSTRAINTS=signoff

# BUS LAYERS AT RELEASE 1.1
.PHONY: eco-bus-layers
eco-bus-layers:
	@mkdir -p $(CHECKS_BUILD)/eco_bus_layers
	@DATABASE=$(call eco_results,top)/6_final.odb REPORT_FILE=$(CHECKS_BUILD)/eco_bus_layers/bus_layers.txt \
	  $(PNR_EXE) -threads $(PNR_THREADS) -exit scripts/bus_layers.tcl > $(CHECKS_BUILD)/eco_bus_layers/bus_layers.log 2>&1; status=$$?; \
	  grep -v -e '^#' -e '^FAIL' $(CHECKS_BUILD)/eco_bus_layers/bus_layers.txt | column -t; \
	  grep '^FAIL' $(CHECKS_BUILD)/eco_bus_layers/bus_layers.txt; exit $$status

# RELEASE 1.1 CHECKS
# Every own check of release 1.1, after the sign-off runs of both releases.
.PHONY: eco-release-checks
eco-release-checks:
	@status=0; \
	  $(MAKE) --no-print-directory eco-model-check eco-cases-check eco-bench eco-bench-bad-input || status=1; \
	  $(MAKE) --no-print-directory eco-mutants eco-mutants-bad-input || status=1; \
	  $(MAKE) --no-print-directory eco-equiv-lane eco-equiv-lane-bad-input || status=1; \
	  $(MAKE) --no-print-directory eco-checks || status=1; \
	  $(MAKE) --no-print-directory eco-flat-timing eco-flat-timing-bad-input eco-bus-layers || status=1; \
	  exit $$status

# The 1.0 report of OpenSTA in mode shift, in which the antenna chain between lanes has no
# path.
.PHONY: eco-flat-timing-bad-input
eco-flat-timing-bad-input:
	@$(call refuses,scripts/check_flat_timing.py --every-path tests/cases/flat_timing_shift_bad.txt,flat timing (every path))
