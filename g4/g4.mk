# DERIVATIVE G4 (RELEASE 2.0)
# Release 1.1's function with four pulse generators per antenna. The released sources stay
# as they are: the 1.1 patches and then the derivative's own are applied to a copy under
# build/g4/source, and the levels are built by the project's flow rules in build/g4/flow, with
# the derivative's flow settings in g4/flow. The projection partition is release 1.0's.
G4_BUILD := build/g4
G4_SOURCE := $(G4_BUILD)/source
G4_FLOW := $(G4_BUILD)/flow
g4_patches := g4/rtl.patch $(wildcard g4/model.patch g4/bench.patch)
g4_inputs = $(eco_inputs) $(g4_patches)

# The derivative's bench, cases and own checks.
-include g4/bench.mk g4/checks.mk g4/flat.mk

.PHONY: g4-source

$(G4_BUILD)/source.stamp: FORCE
	$(call stamp,$@,$(g4_inputs),derivative G4)

# The copy holds rtl/, model/, tb/ and the design descriptions, patched for release 1.1 and
# then for the derivative; tests/ and tools/ are the checkout's own. Design descriptions that
# name the copy's files from the project's root are written beside it for the derivative's
# sign-off configurations.
$(G4_SOURCE)/rtl/cfr_lane.sv: $(G4_BUILD)/source.stamp
	@rm -rf $(G4_SOURCE) && mkdir -p $(G4_SOURCE)
	@cp -r rtl model tb designs design.json $(G4_SOURCE)/
	@ln -s $(CURDIR)/tests $(G4_SOURCE)/tests
	@ln -s $(CURDIR)/tools $(G4_SOURCE)/tools
	@for patch in $(eco_patches) $(g4_patches); do patch -s -p1 -d $(G4_SOURCE) < $$patch || exit 1; done
	@python3 eco/designs.py $(G4_SOURCE) $(G4_BUILD)
	@grep -q 'PULSE_GENERATORS = 4;' $(G4_SOURCE)/rtl/cfr_pkg.sv || { echo "derivative G4: FAIL, the copy does not set four generators"; exit 1; }
	@echo "derivative G4 sources in $(G4_SOURCE)"

g4-source: $(G4_SOURCE)/rtl/cfr_lane.sv

# LEVELS
# The project's flow rules, run on the copy's RTL with the derivative's settings. The top
# places release 1.0's projection partition from build/flow. Its ECO repairs setup up to 80 ps
# with scan_en at 0, so that the port paths keep a margin under sign-off's derated budgets
# (runs/g4_closure.rst).
g4_flow = $(MAKE) --no-print-directory BUILD=$(G4_FLOW) FLOW_DIR=g4/flow \
  FLOW_EXTRA='g4/flow/common.mk g4/flow/scripts/spare_cells.tcl g4/flow/scripts/cts_post.tcl' \
  FLOW_EXTRA_top='tools/estimate_rules.tcl g4/flow/scripts/cts_pre_top.tcl g4/flow/scripts/top_regions.tcl g4/flow/scripts/scan_stitch_top.tcl g4/flow/scripts/place_top.tcl g4/flow/scripts/regions_adopt.tcl g4/flow/scripts/regions_release.tcl' \
  FILES_lane='$(addprefix $(G4_SOURCE)/,$(call files_of,$(design_lane)))' \
  FILES_top='$(addprefix $(G4_SOURCE)/,$(call files_of,$(design_top)))' \
  PROJECTION_BUILD=$(BUILD) TOP_VIEW_DEPS=views-lane ECO_SETUP_MARGIN_top=80 PNR_ECO_REPAIR_top=tools/eco_repair_func.tcl
G4_STEPS := synth place equiv cts grt route eco gds floorplan-check

define g4_step_rule
.PHONY: g4-$(1)-$(2)
g4-$(1)-$(2): g4-source
	@$$(g4_flow) $(1)-$(2)
endef
$(foreach level,lane top,$(foreach step,$(G4_STEPS),$(eval $(call g4_step_rule,$(step),$(level)))))

.PHONY: g4-views-lane g4-build
g4-views-lane: g4-source
	@$(g4_flow) views-lane

# Every stage of the derivative, the lane and its views first.
g4-build: g4-source
	@$(g4_flow) gds-lane views-lane
	@$(g4_flow) gds-top
	@$(g4_flow) $(G4_FLOW)/lane/placed.v $(G4_FLOW)/top/placed.v

# CHECKS OF THE DERIVATIVE
# Every own check of the derivative, after the sign-off runs of every release: model, cases
# and bench, the equivalence of the placed lane, the generator reset, the floorplan, scan and
# reset checks, flat timing and the bus layers, each with its bad input.
.PHONY: g4-release-checks
g4-release-checks:
	@status=0; \
	  $(MAKE) --no-print-directory g4-model-check g4-cases-check g4-cases-bad-input g4-bench g4-bench-bad-input || status=1; \
	  $(MAKE) --no-print-directory g4-equiv-lane g4-peak-loop g4-peak-loop-bad-input \
	    g4-generator-reset-check g4-generator-reset-bad-input || status=1; \
	  $(MAKE) --no-print-directory g4-checks || status=1; \
	  $(MAKE) --no-print-directory g4-flat-timing g4-flat-timing-bad-input g4-bus-layers g4-bus-layers-bad-input || status=1; \
	  exit $$status

# MUTANT PROOFS
# The proofs of sign-off's two unproved survivors on the derivative (lane 29 and top 102),
# run on the copy, each with its bad input. They take up to 20 minutes each, so CI runs none.
.PHONY: g4-mutant-proofs
g4-mutant-proofs: g4-source
	@tools/mutant_proof.sh g4_lane_29 g4_lane_29_bad g4_top_102 g4_top_102_bad

# GENERATOR RESET
# One pulse generator of the copy, reset while its pulse plays, whose products must be zero
# from the fourth cycle of the reset on. The bad input is the copy with the first-cycle flag
# set by reset (the top's mutant 102), which leaves products after the reset.
G4_GENERATOR_RESET := $(CHECKS_BUILD)/g4_generator_reset
G4_GENERATOR_RESET_BAD := $(CHECKS_BUILD)/g4_generator_reset_bad

# $(1) the generator's RTL, $(2) the build folder
g4_generator_reset = mkdir -p $(2) && \
  { verilator --binary --timing --assert +define+CFR_CHECKS -Wno-fatal --timescale 1ns/1ps \
      --top-module generator_reset_tb -Mdir $(2)/obj -j 4 $(1) tests/mutants/generator_reset_tb.sv \
      > $(2)/build.log 2>&1 || { tail -5 $(2)/build.log; echo "generator reset: build failed"; false; }; } && \
  { $(2)/obj/Vgenerator_reset_tb > $(2)/simulation.log 2>&1; \
    grep -E '^(generator reset|%Error)' $(2)/simulation.log | head -6; \
    [ "$$(grep -v '^- ' $(2)/simulation.log | tail -1)" = "BENCH PASS" ] && ! grep -qE '^%Error|Assertion failed' $(2)/simulation.log; }

.PHONY: g4-generator-reset-check g4-generator-reset-bad-input
g4-generator-reset-check: g4-source
	@$(call g4_generator_reset,$(G4_SOURCE)/rtl/cfr_pulse_generator.sv,$(G4_GENERATOR_RESET))

g4-generator-reset-bad-input: g4-source
	@rm -rf $(G4_GENERATOR_RESET_BAD) && mkdir -p $(G4_GENERATOR_RESET_BAD)/source/rtl
	@cp $(G4_SOURCE)/rtl/cfr_pulse_generator.sv $(G4_GENERATOR_RESET_BAD)/source/rtl/
	@patch -s -p1 -d $(G4_GENERATOR_RESET_BAD)/source < tests/mutants/g4_top_102.patch
	@$(call refuses,$(call g4_generator_reset,$(G4_GENERATOR_RESET_BAD)/source/rtl/cfr_pulse_generator.sv,$(G4_GENERATOR_RESET_BAD)),generator reset)
	@grep -q '^generator reset: FAIL, cycle .*products' $(G4_GENERATOR_RESET_BAD)/simulation.log || \
	  { echo "generator reset: FAIL, the bad input failed, but not on its products"; exit 1; }

# PICTURES
# The derivative's routed lane and top for the documents, drawn as release 1.0's are.
G4_LANE_PARTS := cfr_lane $(G4_FLOW)/lane/final.def cfr_projection $(BUILD)/projection/final.def
g4_picture = QT_QPA_PLATFORM=offscreen LEF_FILES='$(2)' DEF_FILE=$(1) PARTITION_DEFS='$(3)' RESOLUTION=$(4) IMAGE=$(5) \
  openroad -gui -no_splash -exit scripts/layout_picture.tcl > $(5:.png=.log) 2>&1 || (tail -20 $(5:.png=.log); exit 1)

.PHONY: g4-pictures
g4-pictures: doc/cfr_lane_g4.png doc/cfr_top_g4.png

doc/cfr_lane_g4.png: $(G4_FLOW)/lane/final.def scripts/layout_picture.tcl
	@$(call g4_picture,$<,$(call check_lefs,lane),,0.18,$(G4_FLOW)/lane/picture.png)
	@cp $(G4_FLOW)/lane/picture.png $@

doc/cfr_top_g4.png: $(G4_FLOW)/top/final.def $(G4_FLOW)/lane/final.def scripts/layout_picture.tcl
	@$(call g4_picture,$<,$(kit_lefs) $(G4_FLOW)/lane/views/cfr_lane.lef $(BUILD)/projection/views/cfr_projection.lef \
	  $(foreach macro,$(macros_lane) $(macros_projection),$(PLATFORM_DIR)/lef/$(macro).lef),$(G4_LANE_PARTS),0.27,$(G4_FLOW)/top/picture.png)
	@cp $(G4_FLOW)/top/picture.png $@

# REFERENCE PINS
# The 1.0 lane's abstract from its placement, whose pins are those of its routed views, for
# the derivative lane's floorplan check where those views are not built (CI).
$(G4_BUILD)/reference/cfr_lane.lef: $(BUILD)/lane/placed.def scripts/write_abstract.tcl
	@mkdir -p $(dir $@)
	@DATABASE=$(call results,lane)/3_place.odb LEF_FILE=$@ $(call run_pnr_script,scripts/write_abstract.tcl,$(G4_BUILD)/reference/lef.log)

# PEAK LOOP
# The peak-loop check of release 1.0 on the derivative's bench and cases, run in the copy,
# with its known bad log.
.PHONY: g4-peak-loop g4-peak-loop-bad-input
g4-peak-loop: g4-source
	@mkdir -p $(G4_SOURCE)/scripts
	@sed 's|tests/cases/\$$run/|tests/cases/g4/$$run/|' scripts/check_peak_loop.sh > $(G4_SOURCE)/scripts/check_peak_loop.sh
	@chmod +x $(G4_SOURCE)/scripts/check_peak_loop.sh
	@grep -q 'tests/cases/g4/' $(G4_SOURCE)/scripts/check_peak_loop.sh || { echo "peak loop: FAIL, the copy's check does not read the derivative's cases"; exit 1; }
	@$(G4_SOURCE)/scripts/check_peak_loop.sh > $(G4_BUILD)/peak_loop.log 2>&1; status=$$?; grep '^peak loop' $(G4_BUILD)/peak_loop.log | tail -4; exit $$status

g4-peak-loop-bad-input: g4-peak-loop
	@$(call refuses,$(G4_SOURCE)/scripts/check_peak_loop.sh $(CURDIR)/tests/cases/peak_loop_bad.log > $(G4_BUILD)/peak_loop_bad.log 2>&1,peak loop)
