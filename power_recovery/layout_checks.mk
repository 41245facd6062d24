# CHECKS OF THE 3.0 LAYOUTS
# Release 2.0's floorplan, scan-shift, reset, SLVT and channel checks on the 3.0 levels in
# build/power_recovery/flow, the projection partition among them since 3.0 builds its own, and
# the shares of the IR drop budget from the 3.0 sign-off runs. Each has its bad input. They
# start no flow step and read only what the build left, so run make power-build first. A
# missing file fails them.
.PHONY: power-layout-checks power-floorplan-check power-floorplan-bad-input power-scan-shift-check \
  power-scan-shift-bad-input power-reset-x-check power-reset-x-bad-input power-slvt-check power-slvt-bad-input \
  power-channels-check power-channels-bad-input power-ir-shares power-ir-shares-bad-input

power_lane_placed = $(POWER_FLOW)/lane/placed.def
power_projection_placed = $(POWER_FLOW)/projection/placed.def
power_top_placed = $(POWER_FLOW)/top/placed.def
power_lane_def = $(POWER_FLOW)/lane/final.def
power_projection_def = $(POWER_FLOW)/projection/final.def
power_top_def = $(POWER_FLOW)/top/final.def
power_lane_netlist = $(POWER_FLOW)/lane/orfs/results/asap7/cfr_lane/final/6_final.v
power_projection_netlist = $(POWER_FLOW)/projection/orfs/results/asap7/cfr_projection/final/6_final.v
power_top_netlist = $(POWER_FLOW)/top/orfs/results/asap7/cfr_top/final/6_final.v

power_layout_checks := power-floorplan-check power-floorplan-bad-input power-scan-shift-check power-scan-shift-bad-input \
  power-reset-x-check power-reset-x-bad-input power-slvt-check power-slvt-bad-input power-channels-check \
  power-channels-bad-input power-ir-shares power-ir-shares-bad-input

# Every check runs, also after one has failed.
power-layout-checks:
	@status=0; for check in $(power_layout_checks); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# FLOORPLAN AND SCAN
# Each placed level against the settings files that its flow read, in the order in which
# make reads them, since the check takes the last value of a setting. The lane keeps the
# pins of release 1.0's lane LEF, as in release 2.0. The top reads the 3.0 partition views.
# Utilization is judged in the partitions only.
POWER_FLOORPLAN = $(CHECKS_BUILD)/power_floorplan
POWER_FLOORPLAN_BAD = $(CHECKS_BUILD)/power_floorplan_bad
power_configs_lane = g4/flow/cfr_lane/config.mk power_recovery/flow/cfr_lane/config.mk
power_configs_projection = flow/cfr_projection/config.mk power_recovery/flow/cfr_projection/config.mk
power_configs_top = g4/flow/cfr_top/config.mk power_recovery/flow/cfr_top/config.mk
power_lefs_lane = $(g4_lefs_lane)
power_lefs_projection = $(kit_lefs) $(foreach macro,$(macros_projection),$(PLATFORM_DIR)/lef/$(macro).lef)
power_lefs_top = $(kit_lefs) $(POWER_FLOW)/lane/views/cfr_lane.lef $(POWER_FLOW)/projection/views/cfr_projection.lef

# $(1) level, $(2) DEF, $(3) log, $(4) a settings file read last
power_floorplan = LEVEL=$(1) DEF_FILE=$(2) \
  CONFIG_FILES='flow/common.mk g4/flow/common.mk power_recovery/flow/common.mk $(power_configs_$(1)) $(4)' \
  LEF_FILES='$(power_lefs_$(1))' REFERENCE_LEF=$(if $(filter lane,$(1)),$(g4_reference_lef)) \
  $(PNR_EXE) -threads $(PNR_THREADS) -exit scripts/check_floorplan.tcl > $(3) 2>&1

# $(1) level
power_floorplan_verdict = echo "floorplan check of the 3.0 $(1):"; \
  if [ ! -f $(power_$(1)_placed) ]; then echo "FAIL $(power_$(1)_placed) is missing"; false; \
  else $(call power_floorplan,$(1),$(power_$(1)_placed),$(POWER_FLOORPLAN)/$(1).log); checked=$$?; \
    grep -E '^(ok|FAIL|skip|floorplan check|     )' $(POWER_FLOORPLAN)/$(1).log; \
    [ $$checked -eq 0 ] && grep -qx 'floorplan check: passed' $(POWER_FLOORPLAN)/$(1).log; fi

power-floorplan-check:
	@mkdir -p $(POWER_FLOORPLAN)
	@status=0; for file in $(power_lefs_top); do [ -f $$file ] || { echo "floorplan check: FAIL, $$file is missing"; status=1; }; done; \
	  $(call power_floorplan_verdict,lane) || status=1; \
	  $(call power_floorplan_verdict,projection) || status=1; \
	  $(call power_floorplan_verdict,top) || status=1; exit $$status

# Each bad input must fail in the check itself, with the FAIL line of its own rule. Those of
# release 2.0 come first: in the lane a functional register made a plain flip-flop, another
# taken off its chain, a west pin moved 10 um north, the die one site wider, a spare input
# moved onto rst_n, a spare cell of another kind and the spare groups judged against twice
# their pitch, and at the top a register of the west unit moved into the east column. Then a
# projection register made a plain flip-flop and a projection spare input moved onto rst_n,
# and the lane's core without the rows of its lowest 10 um, with every cell where it was.
# $(1) case, $(2) level, $(3) DEF, $(4) the FAIL line's text, $(5) a settings file read last
power_floorplan_refuses = $(call refuses,$(call power_floorplan,$(2),$(3),$(POWER_FLOORPLAN_BAD)/$(1).log,$(5)),floorplan ($(1))); \
  grep -q '^floorplan check: [0-9]* failed' $(POWER_FLOORPLAN_BAD)/$(1).log || { echo "floorplan ($(1)): the check gave no verdict"; exit 1; }; \
  grep -q '^FAIL .*$(4)' $(POWER_FLOORPLAN_BAD)/$(1).log || { echo "floorplan ($(1)): FAIL, no rule found the fault"; exit 1; }; \
  grep -E '^(FAIL|     )' $(POWER_FLOORPLAN_BAD)/$(1).log

power-floorplan-bad-input:
	@rm -rf $(POWER_FLOORPLAN_BAD) && mkdir -p $(POWER_FLOORPLAN_BAD)
	@for file in $(power_lane_placed) $(power_projection_placed) $(power_top_placed) $(power_lefs_top); do \
	  [ -f $$file ] || { echo "floorplan bad input: FAIL, $$file is missing"; exit 1; }; done
	@python3 tests/cases/eco_lane_bad.py plain $(power_lane_placed) $(POWER_FLOORPLAN_BAD)/plain.def \
	  'u_canceller.antenna[0].u_bank.generator[3].u_generator.active'
	@python3 tests/cases/eco_lane_bad.py unstitch $(power_lane_placed) $(POWER_FLOORPLAN_BAD)/unstitch.def \
	  'u_canceller.antenna[1].u_bank.generator[2].u_generator.active'
	@python3 tests/cases/g4_bad.py pin $(power_lane_placed) $(POWER_FLOORPLAN_BAD)/pin.def 'lane_index[1]' 10
	@python3 tests/cases/g4_bad.py width $(power_lane_placed) $(POWER_FLOORPLAN_BAD)/width.def 0.054
	@python3 tests/cases/g4_bad.py spare-untied $(power_lane_placed) $(POWER_FLOORPLAN_BAD)/spare_untied.def spare_g00_8_dffhqnx1
	@python3 tests/cases/g4_bad.py spare-kind $(power_lane_placed) $(POWER_FLOORPLAN_BAD)/spare_kind.def spare_g00_0_invx2
	@python3 tests/cases/g4_bad.py region $(power_top_placed) $(POWER_FLOORPLAN_BAD)/region.def g4/flow/cfr_top/config.mk west
	@python3 tests/cases/eco_lane_bad.py plain $(power_projection_placed) $(POWER_FLOORPLAN_BAD)/projection_plain.def 'coef_antenna[0]'
	@python3 tests/cases/g4_bad.py spare-untied $(power_projection_placed) $(POWER_FLOORPLAN_BAD)/projection_untied.def \
	  spare_g00_8_dffhqnx1
	@python3 tests/cases/power_bad.py rows $(power_lane_placed) $(POWER_FLOORPLAN_BAD)/rows.def 10
	@$(call power_floorplan_refuses,plain,lane,$(POWER_FLOORPLAN_BAD)/plain.def,flip-flops are not scan flip-flops)
	@$(call power_floorplan_refuses,unstitch,lane,$(POWER_FLOORPLAN_BAD)/unstitch.def,8 chains through [0-9]* of [0-9]* scan flip-flops)
	@$(call power_floorplan_refuses,pin,lane,$(POWER_FLOORPLAN_BAD)/pin.def,pins on the south.* edges differ from the reference)
	@$(call power_floorplan_refuses,width,lane,$(POWER_FLOORPLAN_BAD)/width.def,um. the reference.s is 102.060 um)
	@$(call power_floorplan_refuses,spare_untied,lane,$(POWER_FLOORPLAN_BAD)/spare_untied.def,spare pins are off their tie net)
	@$(call power_floorplan_refuses,spare_kind,lane,$(POWER_FLOORPLAN_BAD)/spare_kind.def,spare groups do not hold)
	@$(call power_floorplan_refuses,spare_pitch,lane,$(power_lane_placed),spare groups .* pitch 40.0 um,tests/cases/g4_spare_pitch_bad.mk)
	@$(call power_floorplan_refuses,region,top,$(POWER_FLOORPLAN_BAD)/region.def,cells of region west are outside)
	@grep -q 'um outside region west' $(POWER_FLOORPLAN_BAD)/region.log || { echo "floorplan (region): FAIL, the moved register is not named"; exit 1; }
	@$(call power_floorplan_refuses,projection_plain,projection,$(POWER_FLOORPLAN_BAD)/projection_plain.def,flip-flops are not scan flip-flops)
	@$(call power_floorplan_refuses,projection_untied,projection,$(POWER_FLOORPLAN_BAD)/projection_untied.def,spare pins are off their tie net)
	@$(call power_floorplan_refuses,rows,lane,$(POWER_FLOORPLAN_BAD)/rows.def,utilization [0-9.]*%. not 56% +-1)

# SCAN SHIFT
# Every chain of the three levels, the top with every lane and the projection partition from
# their routed netlists, against the chains of the final layouts. Spare flip-flops are no
# scan cells, so the chains and the bench leave them out.
POWER_SCAN_SHIFT_BAD = $(CHECKS_BUILD)/power_scan_shift_bad

power-scan-shift-check:
	@scripts/check_scan_shift.py lane projection top --netlist cfr_lane=$(power_lane_netlist) --layout lane=$(power_lane_def) \
	  --netlist cfr_projection=$(power_projection_netlist) --layout projection=$(power_projection_def) \
	  --netlist cfr_top=$(power_top_netlist) --layout top=$(power_top_def) --out $(CHECKS_BUILD)/power_scan_shift

# The lane's netlist with the SI of a register of the fourth generator tied low or with two
# scan flip-flops swapped, and the projection partition's netlist with one chain cut.
# $(1) case, $(2) level, $(3) module, $(4) netlist, $(5) DEF
power_scan_shift_refuses = $(call refuses,scripts/check_scan_shift.py $(2) --netlist $(3)=$(4) --layout $(2)=$(5) \
    --out $(POWER_SCAN_SHIFT_BAD)/$(1) > $(POWER_SCAN_SHIFT_BAD)/$(1).log 2>&1,scan shift ($(1))); \
  grep -m 2 -E '^  chain [0-9]: .*expected' $(POWER_SCAN_SHIFT_BAD)/$(1).log; \
  grep -E '^  (scan shift:|FAIL)' $(POWER_SCAN_SHIFT_BAD)/$(1).log; \
  grep -q '^  scan shift: FAIL' $(POWER_SCAN_SHIFT_BAD)/$(1).log || { echo "scan shift ($(1)): FAIL, the bench found no mismatch"; exit 1; }

power-scan-shift-bad-input:
	@rm -rf $(POWER_SCAN_SHIFT_BAD) && mkdir -p $(POWER_SCAN_SHIFT_BAD)
	@for file in $(power_lane_netlist) $(power_lane_def) $(power_projection_netlist) $(power_projection_def); do \
	  [ -f $$file ] || { echo "scan shift bad input: FAIL, $$file is missing"; exit 1; }; done
	@python3 tests/cases/eco_lane_bad.py cut $(power_lane_netlist) $(POWER_SCAN_SHIFT_BAD)/cfr_lane_cut.v \
	  'u_canceller.antenna[1].u_bank.generator[3].u_generator.active'
	@python3 tests/cases/scan_shift_bad.py swap $(power_lane_netlist) $(POWER_SCAN_SHIFT_BAD)/cfr_lane_swap.v
	@python3 tests/cases/scan_shift_bad.py cut $(power_projection_netlist) $(POWER_SCAN_SHIFT_BAD)/cfr_projection_cut.v
	@$(call power_scan_shift_refuses,lane_cut,lane,cfr_lane,$(POWER_SCAN_SHIFT_BAD)/cfr_lane_cut.v,$(power_lane_def))
	@$(call power_scan_shift_refuses,lane_swap,lane,cfr_lane,$(POWER_SCAN_SHIFT_BAD)/cfr_lane_swap.v,$(power_lane_def))
	@$(call power_scan_shift_refuses,projection_cut,projection,cfr_projection,$(POWER_SCAN_SHIFT_BAD)/cfr_projection_cut.v,$(power_projection_def))

# RESET FROM X
# The reset bench on the 3.0 sources with every lane from its routed netlist. The bench
# takes the top and the projection partition from the sources' RTL, as it has no place for
# a netlist of the projection partition. The bypass registers are judged as in release 2.0,
# and the odd pulse selects of release 2.1 as well.
POWER_RESET_X_BAD = $(CHECKS_BUILD)/power_reset_x_bad
power_judged := $(g4_judged) --judge 'u_config.pulse_select_odd*'

power-reset-x-check:
	@scripts/check_reset_x.sh --source $(POWER_SOURCE) --netlist $(power_lane_netlist) --work $(CHECKS_BUILD)/power_reset_x $(power_judged)

# The lane's netlist with u_config.bypass[0] holding its own output, so that it stays
# unknown. Only the judged registers show it.
power-reset-x-bad-input:
	@rm -rf $(POWER_RESET_X_BAD) && mkdir -p $(POWER_RESET_X_BAD)
	@[ -f $(power_lane_netlist) ] || { echo "reset X bad input: FAIL, $(power_lane_netlist) is missing"; exit 1; }
	@python3 tests/cases/g4_bad.py hold $(power_lane_netlist) $(POWER_RESET_X_BAD)/cfr_lane.v 'u_config.bypass[0]'
	@$(call refuses,scripts/check_reset_x.sh --source $(POWER_SOURCE) --netlist $(POWER_RESET_X_BAD)/cfr_lane.v \
	  --work $(POWER_RESET_X_BAD)/run $(power_judged) > $(POWER_RESET_X_BAD)/check.log 2>&1,reset X (held register))
	@grep -q '^reset X: u_lane[0-3].u_config.bypass.0. is x' $(POWER_RESET_X_BAD)/check.log || \
	  { cat $(POWER_RESET_X_BAD)/check.log; echo "reset X: FAIL, the bad input failed, but not on the held register"; exit 1; }
	@grep -E '^reset X: ([0-9]+ values|FAIL)' $(POWER_RESET_X_BAD)/check.log; grep -m 3 '^reset X: u_lane' $(POWER_RESET_X_BAD)/check.log

# SLVT SHARE
# The final layouts that the three 3.0 sign-off configurations read.
power-slvt-check:
	@scripts/check_slvt.py $(call slvt_configs,$(power_signoff_levels))

power-slvt-bad-input:
	@$(call refuses,scripts/check_slvt.py tests/cases/slvt_bad.v,SLVT share)

# CHANNELS AND OUTLINES
# The 3.0 top with the 3.0 partitions, held to release 2.0's outlines, which 3.0 keeps.
POWER_CHANNELS_BAD = $(CHECKS_BUILD)/power_channels_bad
power_channels = scripts/check_channels.py $(1) --partition lane=$(POWER_FLOW)/lane --partition projection=$(POWER_FLOW)/projection \
  --outline cfr_lane=102.06x119.61 --outline cfr_projection=212.112x61.29 --outline cfr_top=228.042x316.17

power-channels-check:
	@$(call power_channels,$(power_top_placed))

# The top's placed layout with the north lanes and the north edge 4 um further north.
power-channels-bad-input:
	@rm -rf $(POWER_CHANNELS_BAD) && mkdir -p $(POWER_CHANNELS_BAD)
	@[ -f $(power_top_placed) ] || { echo "channels bad input: FAIL, $(power_top_placed) is missing"; exit 1; }
	@python3 tests/cases/g4_bad.py channel $(power_top_placed) $(POWER_CHANNELS_BAD)/placed.def 4
	@$(call refuses,$(call power_channels,$(POWER_CHANNELS_BAD)/placed.def) > $(POWER_CHANNELS_BAD)/check.log,channels)
	@grep -q '^FAIL channel between u_lane0 and u_projection' $(POWER_CHANNELS_BAD)/check.log || \
	  { echo "channels: FAIL, the widened channel was not found"; exit 1; }
	@grep '^FAIL' $(POWER_CHANNELS_BAD)/check.log

# IR DROP SHARES
# Sign-off holds each level to its share (1.0% in a partition, 2.0% at the top). A cell in a
# partition sees both drops, so the top's and the larger partition's together must stay
# within the requirements' 3% per rail. Another set of runs can be named, as LEVEL=FOLDER
# words in POWER_IR_RUNS.
POWER_IR_RUNS = lane=build/signoff/cfr_lane_3_0 projection=build/signoff/cfr_projection_3_0 top=build/signoff/cfr_top_3_0
POWER_IR_BAD = $(POWER_BUILD)/ir_shares_bad

power-ir-shares:
	@power_recovery/ir_shares.py $(addprefix --run ,$(POWER_IR_RUNS))

# Made-up reports with release 2.1's drops, each case with one fault: the lane at 1.3% (a
# sum of 3.06%), the projection partition's report without the figure, and no report of the
# top.
# $(1) case, $(2) level, $(3) figures
power_ir_report = mkdir -p $(POWER_IR_BAD)/$(1)/$(2) && \
  printf '{"top": "cfr_$(2)", "figures": {%s}}\n' '$(3)' > $(POWER_IR_BAD)/$(1)/$(2)/report.json

# $(1) case, $(2) the FAIL line's text
power_ir_refuses = $(call refuses,power_recovery/ir_shares.py $(foreach level,lane projection top,--run $(level)=$(POWER_IR_BAD)/$(1)/$(level)) \
    > $(POWER_IR_BAD)/$(1).log,IR shares ($(1))); \
  grep -q '^FAIL $(2)' $(POWER_IR_BAD)/$(1).log || { echo "IR shares ($(1)): FAIL, no rule found the fault"; exit 1; }; \
  grep '^FAIL' $(POWER_IR_BAD)/$(1).log

power-ir-shares-bad-input:
	@rm -rf $(POWER_IR_BAD) && mkdir -p $(POWER_IR_BAD)
	@for case in over nofigure noreport; do \
	  $(call power_ir_report,$$case,lane,"ir_drop_pct": 0.83) && \
	  $(call power_ir_report,$$case,projection,"ir_drop_pct": 0.46) && \
	  $(call power_ir_report,$$case,top,"ir_drop_pct": 1.76) || exit 1; done
	@$(call power_ir_report,over,lane,"ir_drop_pct": 1.3)
	@$(call power_ir_report,nofigure,projection,"ir_drop_mv": 3.24)
	@rm $(POWER_IR_BAD)/noreport/top/report.json
	@$(call power_ir_refuses,over,top and cfr_lane together: 1.76% + 1.30% = 3.06%)
	@$(call power_ir_refuses,nofigure,cfr_projection: .* has no figure ir_drop_pct)
	@$(call power_ir_refuses,noreport,cfr_top: .*report.json is missing)
