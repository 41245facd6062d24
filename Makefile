include tools/tools.mk

BUILD := build/flow
# A derivative builds its levels with these rules in a build folder of its own, from its own
# flow settings (FLOW_DIR) and sources (FILES_level). Its added settings files are named in
# FLOW_EXTRA, and those of one level in FLOW_EXTRA_level, so that they join the stamps.
# PROJECTION_BUILD holds the projection partition that the top places, and TOP_VIEW_DEPS the
# partitions that are built for it.
FLOW_DIR := flow
FLOW_EXTRA :=
FLOW_EXTRA_lane :=
FLOW_EXTRA_top :=
PROJECTION_BUILD = $(BUILD)
TOP_VIEW_DEPS := views-lane views-projection
REAL_BUILD = $(shell readlink -m $(BUILD))
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEVELS := lane projection top

.PHONY: all FORCE floorplan-check $(foreach level,$(LEVELS),synth-$(level) place-$(level) equiv-$(level) floorplan-check-$(level)) \
  $(foreach level,$(LEVELS),cts-$(level) grt-$(level) route-$(level) eco-$(level) gds-$(level)) views-lane views-projection
all: place-lane place-projection place-top

include checks.mk
include handoff.mk
include eco/eco.mk
include g4/g4.mk
include pulse_select/pulse_select.mk
include power_recovery/power_recovery.mk

# LEVELS
top_lane := cfr_lane
top_projection := cfr_projection
top_top := cfr_top
design_lane := designs/cfr_lane.json
design_projection := designs/cfr_projection.json
design_top := design.json
macros_lane := fakeram7_128x64 fakeregfile_128x64 fakeram7_256x32
macros_projection := fakeram_256x64
macros_top :=
blackboxes_top := cfr_lane cfr_projection
rejoin_top :=

# RTL
# Each level reads the files that its design description lists, unless FILES_level is given.
files_of = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
FILES_lane ?= $(call files_of,$(design_lane))
FILES_projection ?= $(call files_of,$(design_projection))
FILES_top ?= $(call files_of,$(design_top))

# Synthesis reads a copy of the RTL, which the equivalence check reads again later, so
# that both see the same text.
snapshot = $(addprefix $(CURDIR)/$(BUILD)/$(1)/synth/rtl/,$(notdir $(FILES_$(1))))

# LIBRARIES
# Setup at SS, hold at FF, over the three threshold flavours; the SRAMs have typical views only.
flavours := LVT RVT SLVT
kit_libs = $(foreach vt,$(flavours),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
macro_libs = $(foreach macro,$(macros_$(1)),$(LIB_DIR)/$(macro).lib)
view_libs_top = $(BUILD)/lane/views/cfr_lane_$(1).lib $(PROJECTION_BUILD)/projection/views/cfr_projection_$(1).lib
view_lefs_top = $(BUILD)/lane/views/cfr_lane.lef $(PROJECTION_BUILD)/projection/views/cfr_projection.lef
view_gds_top = $(BUILD)/lane/final.gds $(PROJECTION_BUILD)/projection/final.gds

# The platform overwrites DONT_USE_CELLS from a design's configuration, so it is given on
# the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# STAMPS
# A stage runs again when the content of its inputs or its settings changes. Its stamp
# holds their checksums and is rewritten only when they differ.
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# The flow runs with -j1: the steps named on one command line must run in turn, also
# when this make runs with -j.
orfs = env -u MAKEFILES $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_DIR)/$(top_$(1))/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs FLOW_BUILD=$(CURDIR)/$(BUILD) NUM_CORES=$(PNR_THREADS) \
  OPENROAD_EXE=$(PNR_EXE) DONT_USE_CELLS='$(DONT_USE)' $(if $(filter top,$(1)),VIEW_LIBS_SLOW='$(abspath $(call view_libs_top,slow))' \
  VIEW_LIBS_FAST='$(abspath $(call view_libs_top,fast))' VIEW_LEFS='$(abspath $(view_lefs_top))' \
  VIEW_GDS='$(abspath $(view_gds_top))')
results = $(BUILD)/$(1)/orfs/results/asap7/$(top_$(1))/base
view_inputs = $(if $(filter top,$(1)),$(call view_libs_top,slow) $(call view_libs_top,fast) $(view_lefs_top))

define level_rules
# SYNTHESIS
$(BUILD)/$(1)/synth.stamp: FORCE
	$$(call stamp,$$@,$$(FILES_$(1)) $(SYNTH_SCRIPT) constraints/$(top_$(1)).func.sdc,$(SYNTH_VERSION) $(SYNTH_THREADS) $(call kit_libs,SS) $(call macro_libs,$(1)) $(blackboxes_$(1)))

$(BUILD)/$(1)/synth/$(top_$(1)).v: $(BUILD)/$(1)/synth.stamp
	@echo "synthesis of $(top_$(1))"
	@rm -rf $(BUILD)/$(1)/synth && mkdir -p $(BUILD)/$(1)/synth/rtl
	@cp $$(FILES_$(1)) $(BUILD)/$(1)/synth/rtl/
	@SYNTH_FILES='$$(call snapshot,$(1))' SYNTH_LIBERTY='$(call kit_libs,SS) $(call macro_libs,$(1))' \
	  SYNTH_SDC=constraints/$(top_$(1)).func.sdc SYNTH_BLACKBOXES='$(blackboxes_$(1))' \
	  $$(call run_synthesis,$(top_$(1)),$(BUILD)/$(1)/synth)
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD)/$(1)/synth/synth.log

synth-$(1): $(BUILD)/$(1)/synth/$(top_$(1)).v

# FLOORPLAN
# The netlist of synthesis stands in for the flow's own synthesis step. Outline, SRAMs,
# pins, scan swap, taps and power grid.
$(BUILD)/$(1)/floorplan.stamp: FORCE $(BUILD)/$(1)/synth/$(top_$(1)).v $(if $(filter top,$(1)),$(TOP_VIEW_DEPS))
	$$(call stamp,$$@,$(BUILD)/$(1)/synth/$(top_$(1)).v flow/common.mk $(FLOW_DIR)/$(top_$(1))/config.mk $(FLOW_EXTRA) $(FLOW_EXTRA_$(1)) \
	  flow/scripts/floorplan.tcl flow/scripts/pdn.tcl $(if $(filter top,$(1)),flow/scripts/pdn_top.tcl) flow/scripts/scan_swap.tcl \
	  constraints/$(top_$(1)).func.sdc \
	  $(call view_inputs,$(1)),$(PNR_VERSION) $(DONT_USE) $(PNR_THREADS))

$(BUILD)/$(1)/floorplan.def: $(BUILD)/$(1)/floorplan.stamp
	@echo "floorplan of $(top_$(1))"
	@mkdir -p $(call results,$(1))
	@cp $(BUILD)/$(1)/synth/$(top_$(1)).v $(call results,$(1))/1_2_yosys.v
	@cp constraints/$(top_$(1)).func.sdc $(call results,$(1))/1_2_yosys.sdc
	@$$(call orfs,$(1)) do-1_synth do-floorplan > $(BUILD)/$(1)/floorplan.log 2>&1 || (tail -30 $(BUILD)/$(1)/floorplan.log; exit 1)
	@DATABASE=$(call results,$(1))/2_floorplan.odb DEF_FILE=$$@ $$(call run_pnr_script,flow/scripts/write_def.tcl,$(BUILD)/$(1)/write_def.log)

# PLACEMENT
# Global placement with the chains stitched, then resizing and legal placement. The
# timing report is the slow corner in mode func.
$(BUILD)/$(1)/place.stamp: FORCE $(BUILD)/$(1)/floorplan.def
	$$(call stamp,$$@,$(BUILD)/$(1)/floorplan.def flow/common.mk $(FLOW_DIR)/$(top_$(1))/config.mk $(FLOW_EXTRA) $(FLOW_EXTRA_$(1)) flow/scripts/scan_stitch.tcl \
	  flow/scripts/report_place.tcl constraints/$(top_$(1)).func.sdc $(call view_inputs,$(1)),$(PNR_VERSION) $(DONT_USE) $(PNR_THREADS))

$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/place.stamp
	@echo "placement of $(top_$(1))"
	@$$(call orfs,$(1)) do-place > $(BUILD)/$(1)/place.log 2>&1 || (tail -30 $(BUILD)/$(1)/place.log; exit 1)
	@DATABASE=$(call results,$(1))/3_place.odb DEF_FILE=$$@ $$(call run_pnr_script,flow/scripts/write_def.tcl,$(BUILD)/$(1)/write_def.log)
	@mkdir -p $(BUILD)/$(1)/reports
	@DATABASE=$(call results,$(1))/3_place.odb MODE_SDC=constraints/$(top_$(1)).func.sdc \
	  SLOW_LIBS='$(call kit_libs,SS) $(call macro_libs,$(1)) $(if $(filter top,$(1)),$(call view_libs_top,slow))' \
	  REPORT_FILE=$(BUILD)/$(1)/reports/place_timing.txt \
	  $$(call run_pnr_script,flow/scripts/report_place.tcl,$(BUILD)/$(1)/report_place.log)
	@cat $(BUILD)/$(1)/reports/place_timing.txt.summary

place-$(1): $(BUILD)/$(1)/placed.def

# EQUIVALENCE
# The placed netlist, scan chains included, against the RTL that synthesis read, with
# scan_en low.
$(BUILD)/$(1)/placed.v: $(BUILD)/$(1)/placed.def
	@DATABASE=$(call results,$(1))/3_place.odb NETLIST_FILE=$$@ $$(call run_pnr_script,flow/scripts/write_netlist.tcl,$(BUILD)/$(1)/write_netlist.log)

equiv-$(1): $(BUILD)/$(1)/placed.v
	@echo "equivalence of $(top_$(1))"
	$$(call run_equivalence,$(top_$(1)),$(REAL_BUILD)/$(1)/equiv,$(CURDIR)/$(BUILD)/$(1)/placed.v,$$(call snapshot,$(1)),$(call kit_libs,SS) $(call macro_libs,$(1)),$(CURDIR)/$(BUILD)/$(1)/synth/stages,$(blackboxes_$(1)),$(rejoin_$(1)))
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ROUTING STAGES
# Clock tree, global route, detailed route with fillers, the ECO on the routed database,
# final report and GDS. Each stage keeps its own stamp and restarts only when its inputs
# change. The ECO and the stages after it run in the flow variant final, so that the
# routed database of the base variant stays as the router left it.
fill_cells := $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
final_results = $(BUILD)/$(1)/orfs/results/asap7/$(top_$(1))/final
route_settings = flow/common.mk tools/flow.mk $(FLOW_DIR)/$(top_$(1))/config.mk $(FLOW_EXTRA) $(FLOW_EXTRA_$(1)) constraints/$(top_$(1)).func.sdc $(call view_inputs,$(1))
eco_repair = $(or $(PNR_ECO_REPAIR_$(1)),$(PNR_ECO_REPAIR))
slow_libs = $(call kit_libs,SS) $(call macro_libs,$(1)) $(if $(filter top,$(1)),$(call view_libs_top,slow))
fast_libs = $(call kit_libs,FF) $(call macro_libs,$(1)) $(if $(filter top,$(1)),$(call view_libs_top,fast))

define route_rules
# CLOCK TREE
$(BUILD)/$(1)/cts.stamp: FORCE $(BUILD)/$(1)/placed.def
	$$(call stamp,$$@,$(call results,$(1))/3_place.odb $(call route_settings,$(1)) flow/scripts/cts_pre.tcl \
	  flow/scripts/cts_post.tcl,$(PNR_VERSION) $(DONT_USE) $(PNR_THREADS))

$(call results,$(1))/4_cts.odb: $(BUILD)/$(1)/cts.stamp
	@echo "clock tree of $(top_$(1))"
	@$$(call orfs,$(1)) do-cts > $(BUILD)/$(1)/cts.log 2>&1 || (tail -30 $(BUILD)/$(1)/cts.log; exit 1)

cts-$(1): $(call results,$(1))/4_cts.odb

# GLOBAL ROUTE
# The router stops on overflow. The summary gives setup and hold at both corners, to be
# judged before detailed routing starts.
$(BUILD)/$(1)/grt.stamp: FORCE $(call results,$(1))/4_cts.odb
	$$(call stamp,$$@,$(call results,$(1))/4_cts.odb $(call route_settings,$(1)) flow/scripts/grt_summary.tcl,$(PNR_VERSION) $(DONT_USE) $(PNR_THREADS))

$(call results,$(1))/5_1_grt.odb: $(BUILD)/$(1)/grt.stamp
	@echo "global route of $(top_$(1))"
	@$$(call orfs,$(1)) do-5_1_grt > $(BUILD)/$(1)/grt.log 2>&1 || (tail -30 $(BUILD)/$(1)/grt.log; exit 1)
	@cat $(BUILD)/$(1)/orfs/reports/asap7/$(top_$(1))/base/grt_summary.txt

grt-$(1): $(call results,$(1))/5_1_grt.odb

# DETAILED ROUTE
$(BUILD)/$(1)/route.stamp: FORCE $(call results,$(1))/5_1_grt.odb
	$$(call stamp,$$@,$(call results,$(1))/5_1_grt.odb $(call route_settings,$(1)),$(PNR_VERSION) $(DONT_USE) $(PNR_THREADS))

$(BUILD)/$(1)/routed.def: $(BUILD)/$(1)/route.stamp
	@echo "detailed route of $(top_$(1))"
	@$$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BUILD)/$(1)/route.log 2>&1 || \
	  (tail -30 $(BUILD)/$(1)/route.log; exit 1)
	@DATABASE=$(call results,$(1))/5_route.odb DEF_FILE=$$@ $$(call run_pnr_script,flow/scripts/write_def.tcl,$(BUILD)/$(1)/write_def.log)

route-$(1): $(BUILD)/$(1)/routed.def

# ECO
# Timing repair on extracted parasitics at both corners, with the changed nets routed
# again. The report holds the slack before and after.
# ECO_SETUP_MARGIN_<level> raises the setup margin, 0 by default, and PNR_ECO_REPAIR_<level>
# names another repair script.
$(BUILD)/$(1)/eco.stamp: FORCE $(BUILD)/$(1)/routed.def
	$$(call stamp,$$@,$(call results,$(1))/5_route.odb $(call route_settings,$(1)) flow/scripts/eco.tcl $(call eco_repair,$(1)), \
	  $(PNR_VERSION) $(DONT_USE) $(PNR_THREADS)$(if $(ECO_SETUP_MARGIN_$(1)), setup margin $(ECO_SETUP_MARGIN_$(1))))

$(call final_results,$(1))/5_route.odb: $(BUILD)/$(1)/eco.stamp
	@echo "ECO of $(top_$(1))"
	@mkdir -p $(call final_results,$(1)) $(BUILD)/$(1)/reports
	@DATABASE=$(call results,$(1))/5_route.odb ECO_DATABASE=$$@ MODE_SDC=constraints/$(top_$(1)).func.sdc SCAN_EN_FREE=1 \
	  SLOW_LIBS='$(call slow_libs,$(1))' FAST_LIBS='$(call fast_libs,$(1))' DONT_USE_CELLS='$(DONT_USE)' \
	  FILL_CELLS='$(fill_cells)' HOLD_SLACK_MARGIN=15 SETUP_SLACK_MARGIN=$(or $(ECO_SETUP_MARGIN_$(1)),0) MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 \
	  MAX_ROUTING_LAYER=$(max_layer_$(1)) ECO_REPAIR_SCRIPT=$(call eco_repair,$(1)) REPORT_FILE=$(BUILD)/$(1)/reports/eco.txt \
	  $$(call run_pnr_script,flow/scripts/eco.tcl,$(BUILD)/$(1)/eco.log)
	@cp $(call results,$(1))/5_route.sdc $(call final_results,$(1))/5_route.sdc
	@cat $(BUILD)/$(1)/reports/eco.txt

eco-$(1): $(call final_results,$(1))/5_route.odb

# FINAL REPORT AND GDS
# The GDS is merged with the kit's cells, and the final DEF is written from the same
# database, so that both show the same layout.
$(BUILD)/$(1)/final.def: $(call final_results,$(1))/5_route.odb $(if $(filter top,$(1)),$(view_gds_top))
	@echo "final report and GDS of $(top_$(1))"
	@$$(call orfs,$(1)) FLOW_VARIANT=final do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	  > $(BUILD)/$(1)/finish.log 2>&1 || (tail -30 $(BUILD)/$(1)/finish.log; exit 1)
	@cp $(call final_results,$(1))/6_final.gds $(BUILD)/$(1)/final.gds
	@DATABASE=$(call final_results,$(1))/6_final.odb DEF_FILE=$$@ $$(call run_pnr_script,flow/scripts/write_def.tcl,$(BUILD)/$(1)/write_def.log)

gds-$(1): $(BUILD)/$(1)/final.def
endef

max_layer_lane := M6
max_layer_projection := M6
max_layer_top := M7

$(foreach level,$(LEVELS),$(eval $(call route_rules,$(level))))

# PARTITION VIEWS
# LEF and Liberty of each routed partition for the top, one corner a session.
# $(1) level, $(2) corner, $(3) library corner
write_view = DATABASE=$(call final_results,$(1))/6_final.odb MODE_SDC=constraints/$(top_$(1)).func.sdc VIEW_CORNER=$(2) \
  CORNER_LIBS='$(call kit_libs,$(3)) $(call macro_libs,$(1))' VIEW_DIR=$(BUILD)/$(1)/views \
  $(call run_pnr_script,flow/scripts/write_views.tcl,$(BUILD)/$(1)/views/$(2).log)

define view_rules
$(BUILD)/$(1)/views.stamp: FORCE $(BUILD)/$(1)/final.def
	$$(call stamp,$$@,$(BUILD)/$(1)/final.def flow/scripts/write_views.tcl constraints/$(top_$(1)).func.sdc,$(PNR_VERSION) $(PNR_THREADS))

$(BUILD)/$(1)/views/$(top_$(1)).lef: $(BUILD)/$(1)/views.stamp
	@echo "views of $(top_$(1))"
	@mkdir -p $(BUILD)/$(1)/views
	@$$(call write_view,$(1),slow,SS)
	@$$(call write_view,$(1),typical,TT)
	@$$(call write_view,$(1),fast,FF)

views-$(1): $(BUILD)/$(1)/views/$(top_$(1)).lef
endef

$(foreach level,lane projection,$(eval $(call view_rules,$(level))))

# FLOORPLAN CHECK
# Holds each placed level and its flow settings to the floorplan and scan targets.
# FLOORPLAN_CHECK_CONFIG adds a settings file last, to try the check on a bad input.
kit_lefs := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
check_lefs = $(kit_lefs) $(foreach macro,$(macros_$(1)),$(PLATFORM_DIR)/lef/$(macro).lef) $(if $(filter top,$(1)),$(view_lefs_top))

define check_rules
floorplan-check-$(1): $(BUILD)/$(1)/placed.def
	@LEVEL=$(1) DEF_FILE=$(or $(FLOORPLAN_CHECK_DEF),$(BUILD)/$(1)/placed.def) CONFIG_FILES='flow/common.mk $(filter %.mk,$(FLOW_EXTRA)) $(FLOW_DIR)/$(top_$(1))/config.mk $(FLOORPLAN_CHECK_CONFIG)' \
	  LEF_FILES='$(call check_lefs,$(1))' $(PNR_EXE) -threads $(PNR_THREADS) -exit scripts/check_floorplan.tcl > $(BUILD)/$(1)/floorplan_check.log 2>&1; \
	  status=$$$$?; grep -E '^(ok|FAIL|floorplan check)' $(BUILD)/$(1)/floorplan_check.log; exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

floorplan-check: $(foreach level,$(LEVELS),floorplan-check-$(level))

# The top's placed layout with chain 0's end and scan_in swapped on the select gate ahead
# of the partitions, so that the chain ends on the gate's scan_in side.
.PHONY: floorplan-bad-input-top
floorplan-bad-input-top: $(BUILD)/top/placed.def
	@mkdir -p build/checks/floorplan_bad_top
	@sed -e 's/( scan_select_0 A2 )/( scan_select_0 SWAP )/' -e 's/( scan_select_0 B2 )/( scan_select_0 A2 )/' \
	  -e 's/( scan_select_0 SWAP )/( scan_select_0 B2 )/' $(BUILD)/top/placed.def > build/checks/floorplan_bad_top/placed.def
	@$(call refuses,$(MAKE) --no-print-directory floorplan-check-top FLOORPLAN_CHECK_DEF=build/checks/floorplan_bad_top/placed.def \
	  > build/checks/floorplan_bad_top/check.log 2>&1,floorplan (top select gate))
	@grep '^FAIL' build/checks/floorplan_bad_top/check.log

# The lane's placed layout with beam_out_token moved off beam_in_token's height.
.PHONY: floorplan-bad-input-lane
floorplan-bad-input-lane: $(BUILD)/lane/placed.def
	@mkdir -p build/checks/floorplan_bad_lane
	@sed '/- beam_out_token + NET/,/FIXED/s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 1000 )/' $(BUILD)/lane/placed.def \
	  > build/checks/floorplan_bad_lane/placed.def
	@$(call refuses,$(MAKE) --no-print-directory floorplan-check-lane FLOORPLAN_CHECK_DEF=build/checks/floorplan_bad_lane/placed.def \
	  > build/checks/floorplan_bad_lane/check.log 2>&1,floorplan (lane feedthrough))
	@grep '^FAIL' build/checks/floorplan_bad_lane/check.log

# PICTURES
# A small picture of each routed level for the documents, drawn from its final DEF. The
# pictures are committed, and this rule makes them again. The top's picture also reads the
# partitions' DEFs to draw their macros inside the abstracts.
picture_resolution_lane := 0.18
picture_resolution_projection := 0.216
picture_resolution_top := 0.27
picture_partitions_top := cfr_lane $(BUILD)/lane/final.def cfr_projection $(BUILD)/projection/final.def
picture_lefs = $(call check_lefs,$(1)) $(if $(picture_partitions_$(1)),$(foreach macro,$(macros_lane) $(macros_projection),$(PLATFORM_DIR)/lef/$(macro).lef))

define picture_rules
doc/$(top_$(1)).png: $(BUILD)/$(1)/final.def $(filter %.def,$(picture_partitions_$(1))) scripts/layout_picture.tcl
	@QT_QPA_PLATFORM=offscreen LEF_FILES='$(call picture_lefs,$(1))' DEF_FILE=$$< PARTITION_DEFS='$(picture_partitions_$(1))' \
	  RESOLUTION=$(picture_resolution_$(1)) IMAGE=$$@ openroad -gui -no_splash -exit scripts/layout_picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 || \
	  (tail -20 $(BUILD)/$(1)/picture.log; exit 1)
endef

$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level))))

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),doc/$(top_$(level)).png)

# SIGN-OFF
# Every level from the RTL to GDS, release 1.0, the ECO stages of release 1.1, the
# derivative G4 (release 2.0), the lane ECO of release 2.1 and the respin of release 3.0,
# then the sign-off command at each level of every release, the partitions first, and the
# project's own checks. A failed build stops it. After that every run and check goes ahead,
# and the target fails if any of them failed.
SIGNOFF_CORES := 5
# --release applies the release bars, --record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS :=
signoff_levels := cfr_lane cfr_projection cfr_top cfr_lane_1_1 cfr_top_1_1
g4_signoff_levels := cfr_lane_g4 cfr_projection_g4 cfr_top_g4
pulse_signoff_levels := cfr_lane_2_1 cfr_top_2_1
power_signoff_levels := cfr_lane_3_0 cfr_projection_3_0 cfr_top_3_0

.PHONY: signoff signoff-build signoff-runs signoff-checks
signoff:
	@mkdir -p build
	@$(MAKE) --no-print-directory signoff-build
	@status=0; \
	  $(MAKE) --no-print-directory signoff-runs || status=1; \
	  $(MAKE) --no-print-directory signoff-checks || status=1; \
	  exit $$status

signoff-build:
	$(MAKE) --no-print-directory gds-lane gds-projection
	$(MAKE) --no-print-directory views-lane views-projection
	$(MAKE) --no-print-directory gds-top
	$(MAKE) --no-print-directory $(foreach level,$(LEVELS),$(BUILD)/$(level)/placed.v)
	$(MAKE) --no-print-directory eco-source eco-synth-lane eco-views-lane
	$(MAKE) --no-print-directory eco-gds-top
	$(MAKE) --no-print-directory g4-build
	$(MAKE) --no-print-directory pulse-select-build
	$(MAKE) --no-print-directory power-build

# Release 1.x, the derivative and release 3.0 run in three streams side by side, each
# release's runs one after another, release 2.1 after the derivative, whose projection run
# its top reads, with SIGNOFF_CORES each: a top's run takes much of the machine's memory.
# Each stream's output is kept in its own log and shown when all have ended. A run of a
# released level fails the make unless it reads SIGNOFF PASS, since an open item also ends
# with exit status 0. Release 3.0 is not yet released, so its runs may also read SIGNOFF
# OPEN, where every failed item stands in signoff/pending. Release 3.0's own checks read
# release 2.1's runs too (a bad input of the top's own power share), so they wait for every
# stream, with the other releases' checks.
signoff_stream = status=0; for design in $(1); do \
  signoff run signoff/$$design.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$$design || status=1; \
  grep -qE '"verdict": *"($(or $(2),PASS))"' build/signoff/$$design/report.json || \
    { echo "make signoff: $$design is not SIGNOFF $(subst |, or SIGNOFF ,$(or $(2),PASS))"; status=1; }; \
  done; exit $$status

signoff-runs:
	@mkdir -p build/signoff
	@( $(call signoff_stream,$(signoff_levels)) ) > build/signoff/runs_1_x.log 2>&1 & first=$$!; \
	  ( $(call signoff_stream,$(g4_signoff_levels) $(pulse_signoff_levels)) ) > build/signoff/runs_g4.log 2>&1 & second=$$!; \
	  ( $(call signoff_stream,$(power_signoff_levels),PASS|OPEN) ) > build/signoff/runs_3_0.log 2>&1 & third=$$!; \
	  status=0; wait $$first || status=1; wait $$second || status=1; wait $$third || status=1; \
	  cat build/signoff/runs_1_x.log build/signoff/runs_g4.log build/signoff/runs_3_0.log; \
	  grep -h '^SIGNOFF' build/signoff/runs_1_x.log build/signoff/runs_g4.log build/signoff/runs_3_0.log; exit $$status

signoff-checks:
	@mkdir -p build/signoff
	@status=0; \
	  python3 model/test_model.py > build/signoff/model.log 2>&1 || { echo "FAIL model"; status=1; }; \
	  scripts/check_peak_loop.sh > build/signoff/peak_loop.log 2>&1 || { echo "FAIL peak loop"; status=1; }; \
	  $(MAKE) --no-print-directory floorplan-check floorplan-bad-input-top floorplan-bad-input-lane || status=1; \
	  $(MAKE) --no-print-directory checks || status=1; \
	  $(MAKE) --no-print-directory flat-timing flat-timing-bad-input || status=1; \
	  $(MAKE) --no-print-directory clock-tree clock-tree-bad-input || status=1; \
	  $(MAKE) --no-print-directory bus-layers bus-layers-bad-input worst-paths || status=1; \
	  $(MAKE) --no-print-directory eco-release-checks || status=1; \
	  $(MAKE) --no-print-directory g4-release-checks || status=1; \
	  $(MAKE) --no-print-directory pulse-select-release-checks || status=1; \
	  $(MAKE) --no-print-directory power-release-checks || status=1; \
	  exit $$status

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	scripts/ci.sh

FORCE:
