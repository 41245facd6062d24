# LANE ECO OF RELEASE 2.1
# The odd pulse selects are made of spare cells on the routed 2.0 lane, which make rebuilds
# in build/g4/flow. Nothing of 2.0 is written: the ECO's database, its list of used spares and
# its views stand in build/pulse_select/lane.
PULSE_BUILD ?= build/pulse_select
PULSE_SOURCE ?= $(PULSE_BUILD)/source
PULSE_LANE := $(PULSE_BUILD)/lane
PULSE_START := $(G4_FLOW)/lane/orfs/results/asap7/cfr_lane/final/6_final.odb
PULSE_ORFS_RESULTS := $(PULSE_LANE)/orfs/results/asap7/cfr_lane/final
pulse_eco_env = SLOW_LIBS='$(call slow_libs,lane)' FAST_LIBS='$(call fast_libs,lane)' MODE_SDC=constraints/cfr_lane.func.sdc \
  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=$(max_layer_lane)

.PHONY: pulse-select-budget pulse-select-eco-lane

# SPARE BUDGET
# The ECO's choice of spares, cell types and nets, with the estimated slew of every net that a
# spare drives, from the routed 2.0 lane without routing anything.
$(PULSE_LANE)/budget.txt: $(PULSE_START) pulse_select/eco_lane.tcl
	@mkdir -p $(PULSE_LANE)/budget
	@ECO_STEP=budget DATABASE=$(PULSE_START) SPARE_LIST=$(PULSE_LANE)/budget/used_spares.tsv REPORT_FILE=$@.new $(pulse_eco_env) \
	  $(call run_pnr_script,pulse_select/eco_lane.tcl,$(PULSE_LANE)/budget/budget.log)
	@mv $@.new $@

pulse-select-budget: $(PULSE_LANE)/budget.txt
	@cat $<

# ECO
# The ECO's database stands in for the fill stage of the flow's final variant, so that the
# flow's own report and GDS steps finish it.
$(PULSE_LANE)/eco.stamp: FORCE $(PULSE_START)
	$(call stamp,$@,$(PULSE_START) pulse_select/eco_lane.tcl constraints/cfr_lane.func.sdc $(call slow_libs,lane) $(call fast_libs,lane),$(PNR_VERSION) $(PNR_THREADS))

$(PULSE_ORFS_RESULTS)/6_1_fill.odb: $(PULSE_LANE)/eco.stamp
	@echo "ECO of the 2.1 lane"
	@rm -rf $(PULSE_LANE)/orfs && mkdir -p $(PULSE_ORFS_RESULTS) $(PULSE_LANE)/reports
	@ECO_STEP=layout DATABASE=$(PULSE_START) ECO_DATABASE=$@ SPARE_LIST=$(PULSE_LANE)/used_spares.tsv HOLD_SLACK_MARGIN=15 \
	  REPORT_FILE=$(PULSE_LANE)/reports/eco.txt $(pulse_eco_env) \
	  $(call run_pnr_script,pulse_select/eco_lane.tcl,$(PULSE_LANE)/eco.log)
	@cp $(G4_FLOW)/lane/orfs/results/asap7/cfr_lane/final/5_route.sdc $(G4_FLOW)/lane/orfs/results/asap7/cfr_lane/final/6_1_fill.sdc \
	  $(PULSE_ORFS_RESULTS)/
	@head -2 $(PULSE_LANE)/reports/eco.txt.timing
	@grep '^eco: worst hold' $(PULSE_LANE)/eco.log

pulse-select-eco-lane: $(PULSE_ORFS_RESULTS)/6_1_fill.odb

# FINAL REPORT AND GDS
# The flow's report and GDS steps on the ECO's database, as for every routed level.
pulse_orfs = env -u MAKEFILES $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/g4/flow/cfr_lane/config.mk \
  WORK_HOME=$(CURDIR)/$(PULSE_LANE)/orfs FLOW_BUILD=$(CURDIR)/$(G4_FLOW) NUM_CORES=$(PNR_THREADS) OPENROAD_EXE=$(PNR_EXE) \
  DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=final

$(PULSE_LANE)/final.def: $(PULSE_ORFS_RESULTS)/6_1_fill.odb
	@echo "final report and GDS of the 2.1 lane"
	@$(pulse_orfs) do-6_final.sdc do-6_report do-gds > $(PULSE_LANE)/finish.log 2>&1 || (tail -30 $(PULSE_LANE)/finish.log; exit 1)
	@cp $(PULSE_ORFS_RESULTS)/6_final.gds $(PULSE_LANE)/final.gds
	@DATABASE=$(PULSE_ORFS_RESULTS)/6_final.odb DEF_FILE=$@ $(call run_pnr_script,flow/scripts/write_def.tcl,$(PULSE_LANE)/write_def.log)

# VIEWS
# LEF and Liberty of the 2.1 lane for the top, one corner a session.
pulse_view = DATABASE=$(PULSE_ORFS_RESULTS)/6_final.odb MODE_SDC=constraints/cfr_lane.func.sdc VIEW_CORNER=$(1) \
  CORNER_LIBS='$(call kit_libs,$(2)) $(call macro_libs,lane)' VIEW_DIR=$(PULSE_LANE)/views \
  $(call run_pnr_script,flow/scripts/write_views.tcl,$(PULSE_LANE)/views/$(1).log)

$(PULSE_LANE)/views/cfr_lane.lef: $(PULSE_LANE)/final.def flow/scripts/write_views.tcl
	@echo "views of the 2.1 lane"
	@rm -rf $(PULSE_LANE)/views && mkdir -p $(PULSE_LANE)/views
	@$(call pulse_view,slow,SS)
	@$(call pulse_view,typical,TT)
	@$(call pulse_view,fast,FF)

# EQUIVALENCE REFERENCE
# The 2.0 lane's synthesis netlist with the ECO's gates added by the same script, under the
# names of the spares that the ECO used.
$(PULSE_LANE)/reference.v: $(PULSE_ORFS_RESULTS)/6_1_fill.odb $(G4_FLOW)/lane/synth/cfr_lane.v
	@ECO_STEP=netlist NETLIST=$(G4_FLOW)/lane/synth/cfr_lane.v OUTPUT=$@ SPARE_LIST=$(PULSE_LANE)/used_spares.tsv \
	  LEF_FILES='$(call check_lefs,lane)' SLOW_LIBS='$(call slow_libs,lane)' \
	  $(call run_pnr_script,pulse_select/eco_lane.tcl,$(PULSE_LANE)/reference.log)
	@tail -1 $(PULSE_LANE)/reference.log

.PHONY: pulse-select-lane
pulse-select-lane: $(PULSE_LANE)/views/cfr_lane.lef $(PULSE_LANE)/reference.v

# TOP
# The 2.0 top is kept as it is, with its own DEF, netlist and parasitics. Only its GDS is
# merged again, with the 2.1 lane's cells inside the four lane placements.
PULSE_TOP := $(PULSE_BUILD)/top
PULSE_TOP_RESULTS := $(PULSE_TOP)/orfs/results/asap7/cfr_top/final
G4_TOP_RESULTS := $(G4_FLOW)/top/orfs/results/asap7/cfr_top/final
pulse_top_orfs = env -u MAKEFILES $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/g4/flow/cfr_top/config.mk \
  WORK_HOME=$(CURDIR)/$(PULSE_TOP)/orfs FLOW_BUILD=$(CURDIR)/$(G4_FLOW) NUM_CORES=$(PNR_THREADS) OPENROAD_EXE=$(PNR_EXE) \
  DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=final VIEW_LEFS='$(abspath $(PULSE_LANE)/views/cfr_lane.lef $(BUILD)/projection/views/cfr_projection.lef)' \
  VIEW_GDS='$(abspath $(PULSE_LANE)/final.gds $(BUILD)/projection/final.gds)'

$(PULSE_TOP)/final.gds: $(PULSE_LANE)/final.def $(G4_FLOW)/top/final.def
	@echo "GDS of the 2.0 top with the 2.1 lane"
	@rm -rf $(PULSE_TOP) && mkdir -p $(PULSE_TOP_RESULTS) $(PULSE_TOP)/orfs/logs/asap7/cfr_top/final
	@cp $(G4_TOP_RESULTS)/6_final.odb $(G4_TOP_RESULTS)/6_final.def $(G4_TOP_RESULTS)/6_final.v $(G4_TOP_RESULTS)/6_final.sdc \
	  $(G4_TOP_RESULTS)/6_final.spef $(PULSE_TOP_RESULTS)/
	@$(pulse_top_orfs) do-gds > $(PULSE_TOP)/gds.log 2>&1 || (tail -30 $(PULSE_TOP)/gds.log; exit 1)
	@cp $(G4_FLOW)/top/final.def $(PULSE_TOP)/final.def
	@cp $(PULSE_TOP_RESULTS)/6_final.gds $@

.PHONY: pulse-select-top pulse-gds-lane pulse-views-lane pulse-gds-top
pulse-select-top: $(PULSE_TOP)/final.gds

# The stages as the handoff's manifest names them.
pulse-gds-lane: $(PULSE_LANE)/final.def
pulse-views-lane: $(PULSE_LANE)/views/cfr_lane.lef
pulse-gds-top: $(PULSE_TOP)/final.gds

# EQUIVALENCE OF THE 2.1 LANE
# The routed 2.1 netlist, scan included, against the patched RTL, with scan_en low. The 2.0
# synthesis guides the search through the multipliers that the ECO left alone, and a whole
# synthesis of the patched RTL guides it through the new registers. That synthesis is used for
# nothing else: it is never placed, and sign-off's reference is build/pulse_select/lane/reference.v.
pulse_lane_files = $(addprefix $(PULSE_SOURCE)/,$(call files_of,$(design_lane)))
PULSE_EQUIV_RTL = $(abspath $(pulse_lane_files))
PULSE_EQUIV_DIR = $(shell readlink -f build)/pulse_select/lane/equiv

$(PULSE_LANE)/resynth.stamp: FORCE $(PULSE_SOURCE)/rtl/cfr_lane.sv
	$(call stamp,$@,$(pulse_lane_files) $(SYNTH_SCRIPT) constraints/cfr_lane.func.sdc,$(SYNTH_VERSION) $(SYNTH_THREADS) $(call kit_libs,SS) $(call macro_libs,lane))

$(PULSE_LANE)/resynth/cfr_lane.v: $(PULSE_LANE)/resynth.stamp
	@echo "synthesis of the patched cfr_lane, for the equivalence proof's hints"
	@rm -rf $(PULSE_LANE)/resynth && mkdir -p $(PULSE_LANE)/resynth
	@SYNTH_FILES='$(PULSE_EQUIV_RTL)' SYNTH_LIBERTY='$(call kit_libs,SS) $(call macro_libs,lane)' \
	  SYNTH_SDC=constraints/cfr_lane.func.sdc SYNTH_BLACKBOXES= \
	  $(call run_synthesis,cfr_lane,$(PULSE_LANE)/resynth)

.PHONY: pulse-select-equiv-lane pulse-select-equiv-lane-bad-input
pulse-select-equiv-lane: $(PULSE_LANE)/final.def $(PULSE_LANE)/resynth/cfr_lane.v
	@echo "equivalence of cfr_lane, release 2.1"
	$(call run_equivalence,cfr_lane,$(PULSE_EQUIV_DIR),$(CURDIR)/$(PULSE_ORFS_RESULTS)/6_final.v,$(PULSE_EQUIV_RTL),$(call kit_libs,SS) $(call macro_libs,lane),$(CURDIR)/$(G4_FLOW)/lane/synth/stages,,,$(CURDIR)/$(PULSE_LANE)/resynth/stages)

# The bad input: the patched RTL with the odd select's two low data bits swapped, against the
# same netlist, must end in a difference, not in no answer.
PULSE_EQUIV_BAD := $(PULSE_BUILD)/equiv_bad
pulse-select-equiv-lane-bad-input: $(PULSE_SOURCE)/rtl/cfr_lane.sv
	@rm -rf $(PULSE_EQUIV_BAD) && mkdir -p $(PULSE_EQUIV_BAD)/run
	@cp -r $(PULSE_SOURCE)/rtl $(PULSE_EQUIV_BAD)/rtl
	@sed -i 's/pulse_select_odd <= data\[2:0\];/pulse_select_odd <= {data[2], data[0], data[1]};/' $(PULSE_EQUIV_BAD)/rtl/cfr_lane_config.sv
	@grep -q 'pulse_select_odd <= {data\[2\], data\[0\], data\[1\]};' $(PULSE_EQUIV_BAD)/rtl/cfr_lane_config.sv || \
	  { echo "equivalence bad input: the edit did not apply"; exit 1; }
	@$(call refuses,$(MAKE) --no-print-directory pulse-select-equiv-lane PULSE_EQUIV_DIR=$(abspath $(PULSE_EQUIV_BAD))/run/equiv \
	  PULSE_EQUIV_RTL='$(patsubst $(abspath $(PULSE_SOURCE))/%,$(abspath $(PULSE_EQUIV_BAD))/%,$(abspath $(pulse_lane_files)))' \
	  > $(PULSE_EQUIV_BAD)/make.log 2>&1,equivalence of the 2.1 lane)
	@grep -q 'exit 1' $(PULSE_EQUIV_BAD)/run/equiv/run.log || { echo "equivalence bad input: no difference was found, see $(PULSE_EQUIV_BAD)/run/equiv/run.log"; exit 1; }
	@grep -m 1 'Verdict' $(PULSE_EQUIV_BAD)/run/equiv/run.log | cut -c1-200

# FLAT TIMING OF RELEASE 2.1
# The 2.1 lane in its four places with the 2.0 projection partition and top, read flat from
# their sign-off runs by the job of the derivative.
.PHONY: pulse-select-flat-timing
pulse-select-flat-timing:
	@$(call g4_flat_timing,$(CHECKS_BUILD)/pulse_select_flat_runs,cfr_lane=cfr_lane_2_1 cfr_projection=cfr_projection_g4 cfr_top=cfr_top_2_1,$(CHECKS_BUILD)/pulse_select_flat)

# TOP FILES OF RELEASE 2.1
# The 2.1 top's DEF and netlist must be those of 2.0, byte for byte, in the files that the
# handoff reads and in the DEF that sign-off read for each release.
# $(1) the 2.1 top's DEF
pulse_top_record = status=0; \
  for pair in $(G4_FLOW)/top/final.def=$(1) $(G4_TOP_RESULTS)/6_final.v=$(PULSE_TOP_RESULTS)/6_final.v \
              $(G4_TOP_RESULTS)/6_final.odb=$(PULSE_TOP_RESULTS)/6_final.odb; do \
    old=$${pair%%=*}; new=$${pair\#*=}; \
    [ -f $$old ] && [ -f $$new ] || { echo "top record: FAIL, $$old or $$new is missing"; status=1; continue; }; \
    if cmp -s $$old $$new; then echo "top record: $$new equals $$old, sha256 $$(sha256sum < $$new | cut -c1-16)"; \
    else echo "top record: FAIL, $$new differs from $$old"; status=1; fi; \
  done; \
  for design in cfr_top_g4 cfr_top_2_1; do \
    hash=$$(python3 -c 'import json, sys; inputs = json.load(open(sys.argv[1])).get("inputs", {}); print(inputs.get(sys.argv[2], ""))' \
      build/signoff/$$design/report.json $(G4_FLOW)/top/final.def 2>/dev/null); \
    echo "top record: sign-off run $$design read $(G4_FLOW)/top/final.def with sha256 $${hash:-(not recorded)}"; \
    eval "hash_$$design=$$hash"; \
  done; \
  [ -n "$$hash_cfr_top_g4" ] && [ "$$hash_cfr_top_g4" = "$$hash_cfr_top_2_1" ] || { echo "top record: FAIL, the two sign-off runs did not read one DEF"; status=1; }; \
  exit $$status

.PHONY: pulse-select-top-record pulse-select-top-record-bad-input
pulse-select-top-record:
	@$(call pulse_top_record,$(PULSE_TOP)/final.def)

# The bad input: the 2.1 top's DEF with one cell's orientation changed.
pulse-select-top-record-bad-input:
	@mkdir -p $(PULSE_BUILD)/top_record_bad
	@sed '0,/ N ;$$/s// FN ;/' $(PULSE_TOP)/final.def > $(PULSE_BUILD)/top_record_bad/final.def
	@$(call refuses,( $(call pulse_top_record,$(PULSE_BUILD)/top_record_bad/final.def) ) > $(PULSE_BUILD)/top_record_bad/check.log,top record)
	@grep 'FAIL.*differs' $(PULSE_BUILD)/top_record_bad/check.log

# RELEASE 2.1 AS A WHOLE
# Every stage of release 2.1, after make g4-build: the copy, the lane ECO with its views and
# equivalence reference, and the top's GDS.
.PHONY: pulse-select-build pulse-select-release-checks
pulse-select-build: pulse-select-source
	@$(MAKE) --no-print-directory pulse-select-lane
	@$(MAKE) --no-print-directory pulse-select-top

# Every own check of release 2.1, after the sign-off runs of every release, each with its bad
# input: model, cases, bench and hand-made mutants, the equivalence of the routed lane, the
# floorplan, scan and reset checks of the 2.1 lane, the top's files and flat timing.
pulse-select-release-checks:
	@status=0; \
	  $(MAKE) --no-print-directory pulse-select-model-check pulse-select-model-bad-input pulse-select-cases-check \
	    pulse-select-cases-bad-input pulse-select-bench pulse-select-bench-bad-input || status=1; \
	  $(MAKE) --no-print-directory pulse-select-mutants pulse-select-mutants-bad-input pulse-select-peak-loop pulse-select-peak-loop-bad-input || status=1; \
	  $(MAKE) --no-print-directory pulse-select-equiv-lane pulse-select-equiv-lane-bad-input pulse-select-eco-hold-bad-input || status=1; \
	  $(MAKE) --no-print-directory pulse-select-checks || status=1; \
	  $(MAKE) --no-print-directory pulse-select-top-record pulse-select-top-record-bad-input || status=1; \
	  $(MAKE) --no-print-directory pulse-select-flat-timing pulse-select-clock-sinks || status=1; \
	  exit $$status

# The ECO's hold gate on a bad input: the same run against a margin of 50 ps, above the new
# paths' hold slack, must stop on the hold of the new paths.
PULSE_HOLD_BAD := $(PULSE_BUILD)/eco_hold_bad
.PHONY: pulse-select-eco-hold-bad-input
pulse-select-eco-hold-bad-input: $(PULSE_START)
	@rm -rf $(PULSE_HOLD_BAD) && mkdir -p $(PULSE_HOLD_BAD)
	@$(call refuses,ECO_STEP=layout DATABASE=$(PULSE_START) ECO_DATABASE=$(PULSE_HOLD_BAD)/eco.odb SPARE_LIST=$(PULSE_HOLD_BAD)/used_spares.tsv \
	  HOLD_SLACK_MARGIN=50 REPORT_FILE=$(PULSE_HOLD_BAD)/eco.txt $(pulse_eco_env) $(PNR_EXE) -threads $(PNR_THREADS) -exit pulse_select/eco_lane.tcl \
	  > $(PULSE_HOLD_BAD)/eco.log 2>&1,ECO hold gate)
	@grep '^eco: FAIL, hold on the new paths' $(PULSE_HOLD_BAD)/eco.log

# CLOCK AT THE NEW SINKS
# The clock arrival at the six new flip-flops against their leaves and the whole lane, at SS
# and FF, from the sign-off runs of the 2.1 lane and, for the same leaves, of the 2.0 lane.
# $(1) release suffix of the run, $(2) corner, $(3) list of used spares
pulse_clock_sinks = RUN_DIR=build/signoff/cfr_lane_$(1) CORNER=$(2) LIBS='$(call kit_libs,$(2)) $(call macro_libs,lane)' \
  USED_SPARES=$(3) REPORT_FILE=$(PULSE_BUILD)/clock_sinks/$(1)_$(2).txt \
  $(call run_pnr_script,pulse_select/clock_sinks.tcl,$(PULSE_BUILD)/clock_sinks/$(1)_$(2).log) && \
  echo "cfr_lane_$(1) at $(2)" && cat $(PULSE_BUILD)/clock_sinks/$(1)_$(2).txt

.PHONY: pulse-select-clock-sinks
pulse-select-clock-sinks:
	@mkdir -p $(PULSE_BUILD)/clock_sinks
	@$(call pulse_clock_sinks,g4,SS,)
	@$(call pulse_clock_sinks,2_1,SS,$(PULSE_LANE)/used_spares.tsv)
	@$(call pulse_clock_sinks,g4,FF,)
	@$(call pulse_clock_sinks,2_1,FF,$(PULSE_LANE)/used_spares.tsv)
