# CHECKS OF THE DERIVATIVE G4
# The project's floorplan, scan-shift, reset, SLVT and channel checks on the derivative's
# layouts and netlists in build/g4/flow, each with its bad input. Like the other checks they
# start no flow step, so run make g4-build first. A missing file fails them.
.PHONY: g4-checks g4-floorplan-check g4-floorplan-bad-input g4-scan-shift-check g4-scan-shift-bad-input \
  g4-reset-x-check g4-reset-x-bad-input g4-slvt-check g4-slvt-bad-input g4-channels-check g4-channels-bad-input

g4_lane_placed = $(G4_FLOW)/lane/placed.def
g4_top_placed = $(G4_FLOW)/top/placed.def
g4_lane_def = $(G4_FLOW)/lane/final.def
g4_top_def = $(G4_FLOW)/top/final.def
g4_lane_netlist = $(G4_FLOW)/lane/orfs/results/asap7/cfr_lane/final/6_final.v
g4_top_netlist = $(G4_FLOW)/top/orfs/results/asap7/cfr_top/final/6_final.v

g4_checks := g4-floorplan-check g4-floorplan-bad-input g4-scan-shift-check g4-scan-shift-bad-input g4-reset-x-check \
  g4-reset-x-bad-input g4-slvt-check g4-slvt-bad-input g4-channels-check g4-channels-bad-input

# Every check runs, also after one has failed.
g4-checks:
	@status=0; for check in $(g4_checks); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# FLOORPLAN AND SCAN
# The placed levels with the derivative's settings, which add the spare cells, the top's
# placement regions and, for the lane, the pins of release 1.0's lane LEF. The same reference
# is given to the flow's own rule, make g4-floorplan-check-lane. The top reads the
# derivative's lane view and release 1.0's projection view.
G4_FLOORPLAN := $(CHECKS_BUILD)/g4_floorplan
G4_FLOORPLAN_BAD := $(CHECKS_BUILD)/g4_floorplan_bad
g4_reference_lef := build/flow/lane/views/cfr_lane.lef
g4_lefs_lane = $(kit_lefs) $(foreach macro,$(macros_lane),$(PLATFORM_DIR)/lef/$(macro).lef)
g4_lefs_top = $(kit_lefs) $(G4_FLOW)/lane/views/cfr_lane.lef build/flow/projection/views/cfr_projection.lef

g4-floorplan-check-lane: export REFERENCE_LEF = $(g4_reference_lef)

# $(1) level, $(2) DEF, $(3) log, $(4) a settings file read last
g4_floorplan = LEVEL=$(1) DEF_FILE=$(2) CONFIG_FILES='flow/common.mk g4/flow/common.mk g4/flow/cfr_$(1)/config.mk $(4)' \
  LEF_FILES='$(g4_lefs_$(1))' REFERENCE_LEF=$(if $(filter lane,$(1)),$(g4_reference_lef)) \
  $(PNR_EXE) -threads $(PNR_THREADS) -exit scripts/check_floorplan.tcl > $(3) 2>&1

# $(1) level
g4_floorplan_verdict = if [ ! -f $(g4_$(1)_placed) ]; then echo "floorplan check of the $(1): FAIL, $(g4_$(1)_placed) is missing"; false; \
  else $(call g4_floorplan,$(1),$(g4_$(1)_placed),$(G4_FLOORPLAN)/$(1).log); checked=$$?; \
    grep -E '^(ok|FAIL|skip|floorplan check|     )' $(G4_FLOORPLAN)/$(1).log; \
    [ $$checked -eq 0 ] && grep -qx 'floorplan check: passed' $(G4_FLOORPLAN)/$(1).log; fi

g4-floorplan-check:
	@mkdir -p $(G4_FLOORPLAN)
	@status=0; $(call g4_floorplan_verdict,lane) || status=1; $(call g4_floorplan_verdict,top) || status=1; exit $$status

# Each bad input must fail in the check itself, with the FAIL line of its own rule: a
# functional register made a plain flip-flop, another taken off its chain, a west pin of the
# lane moved 10 um north, the lane one site wider, a spare input moved onto rst_n, a spare
# cell of another kind, the lane's spare groups judged against twice their pitch, and a
# register of the top's west unit moved into the east column.
# $(1) case, $(2) level, $(3) DEF, $(4) the FAIL line's text, $(5) a settings file read last
g4_floorplan_refuses = $(call refuses,$(call g4_floorplan,$(2),$(3),$(G4_FLOORPLAN_BAD)/$(1).log,$(5)),floorplan ($(1))); \
  grep -q '^floorplan check: [0-9]* failed' $(G4_FLOORPLAN_BAD)/$(1).log || { echo "floorplan ($(1)): the check gave no verdict"; exit 1; }; \
  grep -q '^FAIL .*$(4)' $(G4_FLOORPLAN_BAD)/$(1).log || { echo "floorplan ($(1)): FAIL, no rule found the fault"; exit 1; }; \
  grep -E '^(FAIL|     )' $(G4_FLOORPLAN_BAD)/$(1).log

g4-floorplan-bad-input:
	@mkdir -p $(G4_FLOORPLAN_BAD)
	@for file in $(g4_lane_placed) $(g4_top_placed); do [ -f $$file ] || { echo "floorplan bad input: FAIL, $$file is missing"; exit 1; }; done
	@python3 tests/cases/eco_lane_bad.py plain $(g4_lane_placed) $(G4_FLOORPLAN_BAD)/plain.def \
	  'u_canceller.antenna[0].u_bank.generator[3].u_generator.active'
	@python3 tests/cases/eco_lane_bad.py unstitch $(g4_lane_placed) $(G4_FLOORPLAN_BAD)/unstitch.def \
	  'u_canceller.antenna[1].u_bank.generator[2].u_generator.active'
	@python3 tests/cases/g4_bad.py pin $(g4_lane_placed) $(G4_FLOORPLAN_BAD)/pin.def 'lane_index[1]' 10
	@python3 tests/cases/g4_bad.py width $(g4_lane_placed) $(G4_FLOORPLAN_BAD)/width.def 0.054
	@python3 tests/cases/g4_bad.py spare-untied $(g4_lane_placed) $(G4_FLOORPLAN_BAD)/spare_untied.def spare_g00_8_dffhqnx1
	@python3 tests/cases/g4_bad.py spare-kind $(g4_lane_placed) $(G4_FLOORPLAN_BAD)/spare_kind.def spare_g00_0_invx2
	@python3 tests/cases/g4_bad.py region $(g4_top_placed) $(G4_FLOORPLAN_BAD)/region.def g4/flow/cfr_top/config.mk west
	@$(call g4_floorplan_refuses,plain,lane,$(G4_FLOORPLAN_BAD)/plain.def,flip-flops are not scan flip-flops)
	@$(call g4_floorplan_refuses,unstitch,lane,$(G4_FLOORPLAN_BAD)/unstitch.def,8 chains through [0-9]* of [0-9]* scan flip-flops)
	@$(call g4_floorplan_refuses,pin,lane,$(G4_FLOORPLAN_BAD)/pin.def,pins on the south.* edges differ from the reference)
	@$(call g4_floorplan_refuses,width,lane,$(G4_FLOORPLAN_BAD)/width.def,um. the reference.s is 102.060 um)
	@$(call g4_floorplan_refuses,spare_untied,lane,$(G4_FLOORPLAN_BAD)/spare_untied.def,spare pins are off their tie net)
	@$(call g4_floorplan_refuses,spare_kind,lane,$(G4_FLOORPLAN_BAD)/spare_kind.def,spare groups do not hold)
	@$(call g4_floorplan_refuses,spare_pitch,lane,$(g4_lane_placed),spare groups .* pitch 40.0 um,tests/cases/g4_spare_pitch_bad.mk)
	@$(call g4_floorplan_refuses,region,top,$(G4_FLOORPLAN_BAD)/region.def,cells of region west are outside)
	@grep -q 'um outside region west' $(G4_FLOORPLAN_BAD)/region.log || { echo "floorplan (region): FAIL, the moved register is not named"; exit 1; }

# SCAN SHIFT
# The lane and the top with every lane from the derivative's routed netlist, against the
# chains of the final layouts. The spare flip-flops are no scan cells, so the chains and the
# bench leave them out. The projection partition is release 1.0's placed one.
G4_SCAN_SHIFT_BAD := $(CHECKS_BUILD)/g4_scan_shift_bad

g4-scan-shift-check:
	@scripts/check_scan_shift.py lane top --netlist cfr_lane=$(g4_lane_netlist) --layout lane=$(g4_lane_def) \
	  --netlist cfr_top=$(g4_top_netlist) --layout top=$(g4_top_def) --out $(CHECKS_BUILD)/g4_scan_shift

# The lane's netlist with the SI of a register of the fourth generator tied low, and with two
# scan flip-flops swapped.
g4-scan-shift-bad-input:
	@mkdir -p $(G4_SCAN_SHIFT_BAD)
	@python3 tests/cases/eco_lane_bad.py cut $(g4_lane_netlist) $(G4_SCAN_SHIFT_BAD)/cfr_lane_cut.v \
	  'u_canceller.antenna[1].u_bank.generator[3].u_generator.active'
	@python3 tests/cases/scan_shift_bad.py swap $(g4_lane_netlist) $(G4_SCAN_SHIFT_BAD)/cfr_lane_swap.v
	@for mode in cut swap; do \
	  $(call refuses,scripts/check_scan_shift.py lane --netlist cfr_lane=$(G4_SCAN_SHIFT_BAD)/cfr_lane_$$mode.v \
	    --layout lane=$(g4_lane_def) --out $(G4_SCAN_SHIFT_BAD)/$$mode > $(G4_SCAN_SHIFT_BAD)/$$mode.log,scan shift ($$mode)); \
	  grep -m 2 -E '^  chain [0-9]: .*expected' $(G4_SCAN_SHIFT_BAD)/$$mode.log; \
	  grep -E '^  (scan shift:|FAIL)' $(G4_SCAN_SHIFT_BAD)/$$mode.log; \
	done

# RESET FROM X
# The reset bench on the derivative's top and projection RTL with every lane from its routed
# netlist. As in release 1.1, the bypass registers show an unknown bit at the lane's outputs
# only once a peak is recorded or armed, so they are judged as well.
g4_judged := --judge 'u_config.bypass*' --judge 'record_bypass*'
G4_RESET_X_BAD := $(CHECKS_BUILD)/g4_reset_x_bad

g4-reset-x-check: g4-source
	@scripts/check_reset_x.sh --source $(G4_SOURCE) --netlist $(g4_lane_netlist) --work $(CHECKS_BUILD)/g4_reset_x $(g4_judged)

# The netlist with u_config.bypass[0] holding its own output, so that it stays unknown. Only
# the judged registers show it: without them the bench passes this netlist.
g4-reset-x-bad-input: g4-source
	@mkdir -p $(G4_RESET_X_BAD)
	@python3 tests/cases/g4_bad.py hold $(g4_lane_netlist) $(G4_RESET_X_BAD)/cfr_lane.v 'u_config.bypass[0]'
	@$(call refuses,scripts/check_reset_x.sh --source $(G4_SOURCE) --netlist $(G4_RESET_X_BAD)/cfr_lane.v --work $(G4_RESET_X_BAD)/run \
	  $(g4_judged) > $(G4_RESET_X_BAD)/check.log 2>&1,reset X (held register))
	@grep -E '^reset X: ([0-9]+ values|FAIL)' $(G4_RESET_X_BAD)/check.log; grep -m 3 '^reset X: u_lane' $(G4_RESET_X_BAD)/check.log

# SLVT SHARE
# The final layouts that the sign-off configurations of releases 2.0 and 2.1 read.
g4-slvt-check:
	@scripts/check_slvt.py $(call slvt_configs,$(g4_signoff_levels) $(pulse_signoff_levels))

g4-slvt-bad-input:
	@$(call refuses,scripts/check_slvt.py tests/cases/slvt_bad.v,SLVT share)

# CHANNELS AND OUTLINES
# The derivative's outlines (the specification's Derivative G4, Floorplan) in place of the
# frozen 1.0 ones, with the derivative's lane and release 1.0's projection partition.
g4_channels = scripts/check_channels.py $(1) --partition lane=$(G4_FLOW)/lane \
  --outline cfr_lane=102.06x119.61 --outline cfr_top=228.042x316.17
G4_CHANNELS_BAD := $(CHECKS_BUILD)/g4_channels_bad

g4-channels-check:
	@$(call g4_channels,$(g4_top_placed))

# The top's placed layout with the north lanes and the north edge 4 um further north.
g4-channels-bad-input:
	@mkdir -p $(G4_CHANNELS_BAD)
	@python3 tests/cases/g4_bad.py channel $(g4_top_placed) $(G4_CHANNELS_BAD)/placed.def 4
	@$(call refuses,$(call g4_channels,$(G4_CHANNELS_BAD)/placed.def) > $(G4_CHANNELS_BAD)/check.log,channels)
	@grep -q '^FAIL channel between u_lane0 and u_projection' $(G4_CHANNELS_BAD)/check.log || \
	  { echo "channels: FAIL, the widened channel was not found"; exit 1; }
	@grep '^FAIL' $(G4_CHANNELS_BAD)/check.log
