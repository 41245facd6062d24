# CHECKS OF THE 2.1 LANE
# The floorplan, scan-shift and reset checks on the lane that the ECO finished, each given the
# ECO's list of used spares. They start no flow step, so run make pulse-select-lane first. A
# missing file fails them.
.PHONY: pulse-select-checks pulse-select-floorplan-check pulse-select-floorplan-bad-input pulse-select-scan-shift-check \
  pulse-select-scan-shift-bad-input pulse-select-reset-x-check pulse-select-reset-x-bad-input pulse-select-top-scan-shift-check

pulse_lane_def = $(PULSE_LANE)/final.def
pulse_lane_netlist = $(PULSE_ORFS_RESULTS)/6_final.v
pulse_used_spares = $(PULSE_LANE)/used_spares.tsv

pulse_checks := pulse-select-floorplan-check pulse-select-floorplan-bad-input pulse-select-scan-shift-check \
  pulse-select-scan-shift-bad-input pulse-select-reset-x-check pulse-select-reset-x-bad-input pulse-select-top-scan-shift-check

# Every check runs, also after one has failed.
pulse-select-checks:
	@status=0; for check in $(pulse_checks); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# FLOORPLAN AND SCAN
# The routed lane with the derivative's lane settings. A metal-only ECO moves no pin, so the
# reference is the 2.0 lane's own abstract.
PULSE_FLOORPLAN := $(CHECKS_BUILD)/pulse_select_floorplan
PULSE_FLOORPLAN_BAD := $(CHECKS_BUILD)/pulse_select_floorplan_bad
pulse_reference_lef = $(G4_FLOW)/lane/views/cfr_lane.lef

# $(1) DEF, $(2) list of used spares or nothing, $(3) log
pulse_floorplan = LEVEL=lane DEF_FILE=$(1) USED_SPARES=$(2) CONFIG_FILES='flow/common.mk g4/flow/common.mk g4/flow/cfr_lane/config.mk' \
  LEF_FILES='$(g4_lefs_lane)' REFERENCE_LEF=$(pulse_reference_lef) $(PNR_EXE) -threads $(PNR_THREADS) -exit scripts/check_floorplan.tcl > $(3) 2>&1

pulse-select-floorplan-check:
	@mkdir -p $(PULSE_FLOORPLAN)
	@for file in $(pulse_lane_def) $(pulse_used_spares); do \
	  [ -f $$file ] || { echo "floorplan check of the 2.1 lane: FAIL, $$file is missing"; exit 1; }; done
	@$(call pulse_floorplan,$(pulse_lane_def),$(pulse_used_spares),$(PULSE_FLOORPLAN)/lane.log); checked=$$?; \
	  grep -E '^(ok|FAIL|skip|floorplan check|     )' $(PULSE_FLOORPLAN)/lane.log; \
	  [ $$checked -eq 0 ] && grep -qx 'floorplan check: passed' $(PULSE_FLOORPLAN)/lane.log

# Each bad input must fail in the check itself, with the FAIL line of its own rule: the first
# odd select stage taken off its chain, the tied input of its scan NAND (an OAI21) swapped
# with its scan input, a used AOI21 left out of the list, a listed flip-flop of another master
# and a listed cell that does not exist, an unused spare input moved onto rst_n, and the lane
# without its list.
# $(1) case, $(2) DEF, $(3) list or nothing, $(4) the FAIL line's text
pulse_floorplan_refuses = $(call refuses,$(call pulse_floorplan,$(2),$(3),$(PULSE_FLOORPLAN_BAD)/$(1).log),floorplan ($(1))); \
  grep -q '^floorplan check: [0-9]* failed' $(PULSE_FLOORPLAN_BAD)/$(1).log || { echo "floorplan ($(1)): the check gave no verdict"; exit 1; }; \
  grep -q '^FAIL .*$(4)' $(PULSE_FLOORPLAN_BAD)/$(1).log || { echo "floorplan ($(1)): FAIL, no rule found the fault"; exit 1; }; \
  grep -E '^(FAIL|     )' $(PULSE_FLOORPLAN_BAD)/$(1).log

pulse-select-floorplan-bad-input:
	@rm -rf $(PULSE_FLOORPLAN_BAD) && mkdir -p $(PULSE_FLOORPLAN_BAD)
	@for file in $(pulse_lane_def) $(pulse_used_spares); do \
	  [ -f $$file ] || { echo "floorplan bad input of the 2.1 lane: FAIL, $$file is missing"; exit 1; }; done
	@python3 tests/cases/pulse_select_bad.py offchain $(pulse_lane_def) $(PULSE_FLOORPLAN_BAD)/offchain.def $(pulse_used_spares) \
	  spare_g08_8_dffhqnx1
	@python3 tests/cases/pulse_select_bad.py swap $(pulse_lane_def) $(PULSE_FLOORPLAN_BAD)/swap.def spare_g03_7_oai21x1 B A2
	@python3 tests/cases/g4_bad.py spare-untied $(pulse_lane_def) $(PULSE_FLOORPLAN_BAD)/untied.def spare_g00_8_dffhqnx1
	@awk -F '\t' '$$1 != "spare_g07_6_aoi21x1"' $(pulse_used_spares) > $(PULSE_FLOORPLAN_BAD)/unlisted.tsv
	@awk -F '\t' -v OFS='\t' '$$1 == "spare_g13_8_dffhqnx1" { $$2 = "DFFHQNx2_ASAP7_75t_R" } { print }' $(pulse_used_spares) \
	  > $(PULSE_FLOORPLAN_BAD)/master.tsv
	@awk -F '\t' -v OFS='\t' '$$1 == "spare_g13_4_nand2x1" { $$1 = "spare_g99_4_nand2x1"; print }' $(pulse_used_spares) \
	  >> $(PULSE_FLOORPLAN_BAD)/master.tsv
	@$(call pulse_floorplan_refuses,offchain,$(PULSE_FLOORPLAN_BAD)/offchain.def,$(pulse_used_spares),used spare flip-flops are not on a chain behind their listed scan input)
	@grep -q '^     spare_g08_8_dffhqnx1 is on no chain' $(PULSE_FLOORPLAN_BAD)/offchain.log || \
	  { echo "floorplan (offchain): FAIL, the flip-flop off its chain is not named"; exit 1; }
	@$(call pulse_floorplan_refuses,swap,$(PULSE_FLOORPLAN_BAD)/swap.def,$(pulse_used_spares),stops at the scan multiplexer of spare_g03_7_oai21x1. which takes the chain on A2)
	@$(call pulse_floorplan_refuses,unlisted,$(pulse_lane_def),$(PULSE_FLOORPLAN_BAD)/unlisted.tsv,1 spares drive a net but are missing from the list of used spares)
	@$(call pulse_floorplan_refuses,master,$(pulse_lane_def),$(PULSE_FLOORPLAN_BAD)/master.tsv,2 of [0-9]* cells of the list of used spares are missing or of another master)
	@$(call pulse_floorplan_refuses,untied,$(PULSE_FLOORPLAN_BAD)/untied.def,$(pulse_used_spares),unused spare pins are off their tie net)
	@$(call pulse_floorplan_refuses,nolist,$(pulse_lane_def),,spare pins are off their tie net)

# SCAN SHIFT
# Every chain of the lane's routed netlist against the chains of its final DEF, through the
# scan multiplexers of the used spares. Each new stage passes its scan input on without
# inversion, which the bench expects flop by flop.
PULSE_SCAN_SHIFT_BAD := $(CHECKS_BUILD)/pulse_select_scan_shift_bad

# $(1) netlist, $(2) DEF, $(3) list or nothing, $(4) work folder
pulse_scan_shift = scripts/check_scan_shift.py lane --netlist cfr_lane=$(1) --layout lane=$(2) $(if $(3),--used-spares lane=$(3)) --out $(4)

pulse-select-scan-shift-check:
	@$(call pulse_scan_shift,$(pulse_lane_netlist),$(pulse_lane_def),$(pulse_used_spares),$(CHECKS_BUILD)/pulse_select_scan_shift)

# The netlist with the tied input and the scan input of an OAI21 scan NAND swapped, the DEF
# and netlist with the first odd select stage taken off its chain, the netlist with an
# inverter ahead of that stage's scan NAND, so that the stage inverts where the layout has it
# pass the bit on, and the lane without its list.
# $(1) case, $(2) netlist, $(3) DEF, $(4) list or nothing, $(5) the failing line's text
pulse_scan_shift_refuses = $(call refuses,$(call pulse_scan_shift,$(2),$(3),$(4),$(PULSE_SCAN_SHIFT_BAD)/$(1)) \
    > $(PULSE_SCAN_SHIFT_BAD)/$(1).log 2>&1,scan shift ($(1))); \
  grep -m 2 -E '^  chain [0-9]: .*expected' $(PULSE_SCAN_SHIFT_BAD)/$(1).log; \
  grep -E '^(lane: [^ ]*:|  FAIL|  scan shift:|scan shift:)' $(PULSE_SCAN_SHIFT_BAD)/$(1).log | cut -c1-240; \
  grep -q '$(5)' $(PULSE_SCAN_SHIFT_BAD)/$(1).log || { echo "scan shift ($(1)): FAIL, no rule found the fault"; exit 1; }

pulse-select-scan-shift-bad-input:
	@rm -rf $(PULSE_SCAN_SHIFT_BAD) && mkdir -p $(PULSE_SCAN_SHIFT_BAD)
	@for file in $(pulse_lane_netlist) $(pulse_lane_def) $(pulse_used_spares); do \
	  [ -f $$file ] || { echo "scan shift bad input of the 2.1 lane: FAIL, $$file is missing"; exit 1; }; done
	@python3 tests/cases/pulse_select_bad.py swap $(pulse_lane_netlist) $(PULSE_SCAN_SHIFT_BAD)/swap.v spare_g03_7_oai21x1 B A2
	@python3 tests/cases/pulse_select_bad.py offchain $(pulse_lane_netlist) $(PULSE_SCAN_SHIFT_BAD)/offchain.v $(pulse_used_spares) \
	  spare_g08_8_dffhqnx1
	@python3 tests/cases/pulse_select_bad.py offchain $(pulse_lane_def) $(PULSE_SCAN_SHIFT_BAD)/offchain.def $(pulse_used_spares) \
	  spare_g08_8_dffhqnx1
	@python3 tests/cases/pulse_select_bad.py invert $(pulse_lane_netlist) $(PULSE_SCAN_SHIFT_BAD)/invert.v spare_g03_7_oai21x1 B
	@$(call pulse_scan_shift_refuses,swap,$(PULSE_SCAN_SHIFT_BAD)/swap.v,$(pulse_lane_def),$(pulse_used_spares),^  FAIL lane: the netlist .* stops at the scan multiplexer of spare_g03_7_oai21x1)
	@$(call pulse_scan_shift_refuses,offchain,$(PULSE_SCAN_SHIFT_BAD)/offchain.v,$(PULSE_SCAN_SHIFT_BAD)/offchain.def,$(pulse_used_spares),hold [0-9]* of its [0-9]* scan and used spare flip-flops)
	@$(call pulse_scan_shift_refuses,invert,$(PULSE_SCAN_SHIFT_BAD)/invert.v,$(pulse_lane_def),$(pulse_used_spares),^  chain [0-9]: flop [0-9]* (spare_g08_8_dffhqnx1) holds QN)
	@grep -m 1 'holds QN' $(PULSE_SCAN_SHIFT_BAD)/invert.log | grep -q '(spare_g08_8_dffhqnx1)' || \
	  { echo "scan shift (invert): FAIL, the first flop that differs is not the inverting stage"; exit 1; }
	@$(call pulse_scan_shift_refuses,nolist,$(pulse_lane_netlist),$(pulse_lane_def),,chain [0-9] after [^ ]*select.0.[^ ]* reaches nothing)

# RESET FROM X
# The reset bench of the 2.1 sources with every lane from the routed netlist. The odd select
# registers are judged with the bypass registers. Their arming copies are not: like the 2.0
# arming registers, which have no reset, they stay unknown until a peak is armed.
pulse_judged = $(g4_judged) --judge 'select_odd_*'
PULSE_RESET_X_BAD := $(CHECKS_BUILD)/pulse_select_reset_x_bad

pulse-select-reset-x-check: pulse-select-source
	@scripts/check_reset_x.sh --source $(PULSE_SOURCE) --netlist $(pulse_lane_netlist) --work $(CHECKS_BUILD)/pulse_select_reset_x \
	  $(pulse_judged) --used-spares $(pulse_used_spares)

# The netlist with the odd select register of bit 0 holding its own output, so that it stays
# unknown through reset. Only the judged spare shows it: without the list the bench passes
# this netlist.
pulse-select-reset-x-bad-input: pulse-select-source
	@rm -rf $(PULSE_RESET_X_BAD) && mkdir -p $(PULSE_RESET_X_BAD)
	@python3 tests/cases/pulse_select_bad.py hold $(pulse_lane_netlist) $(PULSE_RESET_X_BAD)/cfr_lane.v spare_g13_8_dffhqnx1
	@$(call refuses,scripts/check_reset_x.sh --source $(PULSE_SOURCE) --netlist $(PULSE_RESET_X_BAD)/cfr_lane.v --work $(PULSE_RESET_X_BAD)/run \
	  $(pulse_judged) --used-spares $(pulse_used_spares) > $(PULSE_RESET_X_BAD)/check.log 2>&1,reset X (held odd select))
	@grep -q '^reset X: u_lane[0-3].select_odd_0 (spare_g13_8_dffhqnx1) is x' $(PULSE_RESET_X_BAD)/check.log || \
	  { cat $(PULSE_RESET_X_BAD)/check.log; echo "reset X: FAIL, the bad input failed, but not on the held odd select"; exit 1; }
	@grep -E '^reset X: ([0-9]+ values|FAIL)' $(PULSE_RESET_X_BAD)/check.log; grep -m 3 '^reset X: u_lane' $(PULSE_RESET_X_BAD)/check.log

# TOP CHAINS WITH THE 2.1 LANE
# The 2.0 top's netlist and chains with the 2.1 lane in its four places: every chain of the
# block, the lanes' new stages among them. The bad inputs of the lane's check cover the rules.
pulse-select-top-scan-shift-check:
	@scripts/check_scan_shift.py lane top --netlist cfr_lane=$(pulse_lane_netlist) --layout lane=$(pulse_lane_def) \
	  --netlist cfr_top=$(G4_TOP_RESULTS)/6_final.v --layout top=$(G4_FLOW)/top/final.def --used-spares lane=$(pulse_used_spares) \
	  --out $(CHECKS_BUILD)/pulse_select_top_scan_shift
