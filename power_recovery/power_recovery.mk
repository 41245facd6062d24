# RELEASE 3.0
# Release 2.1's function with lower power on the same workload, respun from RTL, and with
# beam_ready low in the cycle after rst_n is sampled low. The released sources stay as they
# are: the 3.0 patches are applied after the 2.1 patches to a copy under
# build/power_recovery/source. The power patch changes the RTL alone, and the reset patch the
# RTL, the model, the case generator and the bench's case folder (tests/cases/power_recovery).
# The three levels are built by the project's flow rules in build/power_recovery/flow, with
# the 3.0 flow settings in power_recovery/flow.

POWER_BUILD := build/power_recovery
POWER_SOURCE := $(POWER_BUILD)/source
POWER_FLOW := $(POWER_BUILD)/flow
power_patches := power_recovery/rtl.patch power_recovery/reset.patch
power_inputs = $(pulse_inputs) $(power_patches)

.PHONY: power-source

$(POWER_BUILD)/source.stamp: FORCE
	$(call stamp,$@,$(power_inputs),release 3.0)

# The copy holds rtl/, model/, tb/ and the design descriptions, patched for 1.1, 2.0 and 2.1
# and then for 3.0; tests/ and tools/ are the checkout's own. A failed step removes the copy.
# The design descriptions beside the copy name its files for the 3.0 sign-off configurations;
# their bench sections are 2.1's, and the bench differs only in its case folder (make
# power-bench-section).
$(POWER_SOURCE)/rtl/cfr_lane.sv: $(POWER_BUILD)/source.stamp
	@rm -rf $(POWER_SOURCE) && mkdir -p $(POWER_SOURCE)
	@cp -r rtl model tb designs design.json $(POWER_SOURCE)/
	@ln -s $(CURDIR)/tests $(POWER_SOURCE)/tests
	@ln -s $(CURDIR)/tools $(POWER_SOURCE)/tools
	@for patch in $(eco_patches) $(g4_patches) $(pulse_patches) $(power_patches); do \
	  patch -s -p1 -d $(POWER_SOURCE) < $$patch || { echo "release 3.0: FAIL, $$patch does not apply"; rm -rf $(POWER_SOURCE); exit 1; }; \
	done
	@python3 eco/designs.py $(POWER_SOURCE) $(POWER_BUILD) || { rm -rf $(POWER_SOURCE); exit 1; }
	@grep -q 'u_macro_gate' $(POWER_SOURCE)/rtl/cfr_weight_ram.sv || \
	  { echo "release 3.0: FAIL, the copy's weight SRAM has no clock gate"; rm -rf $(POWER_SOURCE); exit 1; }
	@grep -q 'beam_ready <= rst_n & enable_next' $(POWER_SOURCE)/rtl/cfr_input_buffer.sv || \
	  { echo "release 3.0: FAIL, the copy's beam_ready does not take rst_n"; rm -rf $(POWER_SOURCE); exit 1; }
	@echo "release 3.0 sources in $(POWER_SOURCE)"

power-source: $(POWER_SOURCE)/rtl/cfr_lane.sv

# LEVELS
# The project's flow rules on the copy's RTL with the 3.0 settings: release 2.0's for the lane
# and the top, release 1.0's for the projection partition, each with the SRAM clock gates
# hung on the register tree and spare cells (power_recovery/flow). The top places the 3.0
# partitions and keeps 2.0's ECO settings.
power_flow = $(MAKE) --no-print-directory BUILD=$(POWER_FLOW) FLOW_DIR=power_recovery/flow \
  FLOW_EXTRA='g4/flow/common.mk g4/flow/scripts/spare_cells.tcl g4/flow/scripts/cts_post.tcl g4/flow/cfr_lane/config.mk \
    flow/cfr_projection/config.mk power_recovery/flow/common.mk power_recovery/flow/scripts/cts_pre.tcl power_recovery/flow/scripts/cts_post.tcl' \
  FLOW_EXTRA_top='g4/flow/cfr_top/config.mk tools/estimate_rules.tcl g4/flow/scripts/cts_pre_top.tcl g4/flow/scripts/top_regions.tcl g4/flow/scripts/scan_stitch_top.tcl g4/flow/scripts/place_top.tcl g4/flow/scripts/regions_adopt.tcl g4/flow/scripts/regions_release.tcl' \
  FILES_lane='$(addprefix $(POWER_SOURCE)/,$(call files_of,$(design_lane)))' \
  FILES_projection='$(addprefix $(POWER_SOURCE)/,$(call files_of,$(design_projection)))' \
  FILES_top='$(addprefix $(POWER_SOURCE)/,$(call files_of,$(design_top)))' \
  ECO_SETUP_MARGIN_top=80 PNR_ECO_REPAIR_top=tools/eco_repair_func.tcl
POWER_STEPS := synth place equiv cts grt route eco gds floorplan-check

define power_step_rule
.PHONY: power-$(1)-$(2)
power-$(1)-$(2): power-source
	@$$(power_flow) $(1)-$(2)
endef
$(foreach level,lane projection top,$(foreach step,$(POWER_STEPS),$(eval $(call power_step_rule,$(step),$(level)))))

.PHONY: power-views power-build
power-views: power-source
	@$(power_flow) views-lane views-projection

# Every stage of release 3.0, the partitions and their views first.
power-build: power-source
	@$(power_flow) gds-lane gds-projection
	@$(power_flow) views-lane views-projection
	@$(power_flow) gds-top
	@$(power_flow) $(POWER_FLOW)/lane/placed.v $(POWER_FLOW)/projection/placed.v $(POWER_FLOW)/top/placed.v

# CHECKS OF RELEASE 3.0
# Every own check of release 3.0 after the sign-off runs of every release, each even after
# another failed: the sources' checks (bench section, bench, generator reset, peak loop,
# model and the top's own power share), the SRAM clock gates' own bench, the equivalence of the placed partitions, the
# layout checks (floorplan and scan, scan shift, reset, SLVT share, channels and IR shares),
# flat timing and the bus layers, each with its bad input.
.PHONY: power-release-checks
power-release-checks:
	@status=0; \
	  $(MAKE) --no-print-directory power-source-checks || status=1; \
	  $(MAKE) --no-print-directory power-sram-gate-check power-sram-gate-bad-input || status=1; \
	  $(MAKE) --no-print-directory power-equiv-lane || status=1; \
	  $(MAKE) --no-print-directory power-equiv-projection || status=1; \
	  $(MAKE) --no-print-directory power-layout-checks || status=1; \
	  $(MAKE) --no-print-directory power-flat-timing power-flat-timing-bad-input || status=1; \
	  $(MAKE) --no-print-directory power-bus-layers power-bus-layers-bad-input || status=1; \
	  exit $$status

# CHECKS AND ESTIMATES
-include power_recovery/checks.mk power_recovery/gate_checks.mk power_recovery/layout_checks.mk power_recovery/flat.mk power_recovery/power.mk

# POWER BREAKDOWN
# Sign-off's power of a level by group, kind, unit and SRAM clock pin, with the top's own
# cells apart: release 2.1's runs (the baseline) and release 3.0's, from build/signoff.
POWER_BREAKDOWN := $(POWER_BUILD)/breakdown
power_breakdown = power_recovery/breakdown.py $(1) build/signoff/$(2) $(foreach config,$(3),--config signoff/$(config).toml) \
  $(if $(4),--partition cfr_lane=build/signoff/$(word 1,$(4)) --partition cfr_projection=build/signoff/$(word 2,$(4))) --out $(5)

.PHONY: power-breakdown power-breakdown-3-0
power-breakdown:
	@mkdir -p $(POWER_BREAKDOWN)
	@$(call power_breakdown,lane,cfr_lane_2_1,cfr_lane_2_1,,$(POWER_BREAKDOWN)/lane_2_1.txt)
	@$(call power_breakdown,projection,cfr_projection_g4,cfr_projection_g4,,$(POWER_BREAKDOWN)/projection_2_1.txt)
	@$(call power_breakdown,top,cfr_top_2_1,cfr_top_2_1 cfr_lane_2_1 cfr_projection_g4,cfr_lane_2_1 cfr_projection_g4,$(POWER_BREAKDOWN)/top_2_1.txt)

power-breakdown-3-0:
	@mkdir -p $(POWER_BREAKDOWN)
	@$(call power_breakdown,lane,cfr_lane_3_0,cfr_lane_3_0,,$(POWER_BREAKDOWN)/lane_3_0.txt)
	@$(call power_breakdown,projection,cfr_projection_3_0,cfr_projection_3_0,,$(POWER_BREAKDOWN)/projection_3_0.txt)
	@$(call power_breakdown,top,cfr_top_3_0,cfr_top_3_0 cfr_lane_3_0 cfr_projection_3_0,cfr_lane_3_0 cfr_projection_3_0,$(POWER_BREAKDOWN)/top_3_0.txt)

# SRAM PATHS BEFORE AND AFTER
# The worst slack into each SRAM, out of it, on from its wrapper's read data register into
# the multiply-accumulate and peak logic, and into its clock gates' enables, at SS (setup)
# and FF (hold), for release 2.1's routed partitions and release 3.0's, on the parasitics of
# their sign-off runs.
POWER_SRAM_PATHS := $(POWER_BUILD)/sram_paths
power_sram_levels := lane_2_1 projection_2_1 lane_3_0 projection_3_0
power_sram_lane_2_1 = lane $(PULSE_ORFS_RESULTS)/6_final.odb cfr_lane_2_1
power_sram_projection_2_1 = projection $(call final_results,projection)/6_final.odb cfr_projection_g4
power_sram_lane_3_0 = lane $(POWER_FLOW)/lane/orfs/results/asap7/cfr_lane/final/6_final.odb cfr_lane_3_0
power_sram_projection_3_0 = projection $(POWER_FLOW)/projection/orfs/results/asap7/cfr_projection/final/6_final.odb cfr_projection_3_0

# $(1) case, $(2) corner
power_sram_paths = LIBS='$(call kit_libs,$(2)) $(call macro_libs,lane) $(call macro_libs,projection)' \
  DATABASE=$(word 2,$(power_sram_$(1))) MODE_SDC=constraints/cfr_$(word 1,$(power_sram_$(1))).func.sdc \
  SPEF_FILE=build/signoff/$(word 3,$(power_sram_$(1)))/parasitics/$(2).spef CORNER=$(2) REPORT_FILE=$(POWER_SRAM_PATHS)/$(1)_$(2).txt \
  $(call run_pnr_script,power_recovery/sram_paths.tcl,$(POWER_SRAM_PATHS)/$(1)_$(2).log)

.PHONY: power-sram-paths
power-sram-paths:
	@mkdir -p $(POWER_SRAM_PATHS)
	@$(foreach case,$(power_sram_levels),$(foreach corner,SS FF,$(call power_sram_paths,$(case),$(corner)) && )) true
	@for case in $(power_sram_levels); do echo "$$case"; cat $(POWER_SRAM_PATHS)/$${case}_SS.txt $(POWER_SRAM_PATHS)/$${case}_FF.txt; done

# PICTURES
# The 3.0 top with its partitions' macros, drawn as release 2.0's is.
POWER_TOP_PARTS = cfr_lane $(POWER_FLOW)/lane/final.def cfr_projection $(POWER_FLOW)/projection/final.def

.PHONY: power-pictures
power-pictures: doc/cfr_top_3_0.png

doc/cfr_top_3_0.png: $(POWER_FLOW)/top/final.def $(POWER_FLOW)/lane/final.def $(POWER_FLOW)/projection/final.def scripts/layout_picture.tcl
	@$(call g4_picture,$<,$(kit_lefs) $(POWER_FLOW)/lane/views/cfr_lane.lef $(POWER_FLOW)/projection/views/cfr_projection.lef \
	  $(foreach macro,$(macros_lane) $(macros_projection),$(PLATFORM_DIR)/lef/$(macro).lef),$(POWER_TOP_PARTS),0.27,$(POWER_FLOW)/top/picture.png)
	@cp $(POWER_FLOW)/top/picture.png $@
