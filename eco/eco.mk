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

# The copy holds rtl/, model/, tb/ and the design descriptions, patched; tests/ is the
# checkout's own. Design descriptions that name the copy's files from the project's root
# are written beside it for the 1.1 sign-off configurations.
$(ECO_SOURCE)/rtl/cfr_lane.sv: $(ECO_BUILD)/source.stamp
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r rtl model tb designs design.json $(ECO_SOURCE)/
	@ln -s $(CURDIR)/tests $(ECO_SOURCE)/tests
	@for patch in $(eco_patches); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	@python3 eco/designs.py $(ECO_SOURCE) $(ECO_BUILD)
	@echo "release 1.1 sources in $(ECO_SOURCE)"

eco-source: $(ECO_SOURCE)/rtl/cfr_lane.sv

# The 1.1 bench on the patched RTL, run inside the copy.
eco-bench: eco-source
	@$(ECO_SOURCE)/tb/run.sh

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

# EQUIVALENCE OF THE 1.1 LANE
# The routed ECO netlist, scan included, against the patched RTL, with scan_en low.
eco-equiv-lane: $(ECO_LANE)/final.def
	@echo "equivalence of cfr_lane, release 1.1"
	$(call run_equivalence,cfr_lane,$(shell readlink -f build)/eco/lane/equiv,$(CURDIR)/$(call eco_results,lane)/6_final.v,$(abspath $(eco_lane_files)),$(call kit_libs,SS) $(call macro_libs,lane),$(CURDIR)/$(BUILD)/lane/synth/stages,,)
