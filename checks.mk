.PHONY: checks simulation scan-shift-check scan-shift-bad-input reset-x-check reset-x-bad-input \
  slvt-check slvt-bad-input channels-check channels-bad-input projection-wait-check projection-wait-bad-input

# The checks read what the flow has built and never start a flow step themselves, so run
# the placement of every level and the partition views first. A missing file fails the check.
CHECKS_BUILD := build/checks
placed_netlists := $(foreach level,lane projection top,build/flow/$(level)/placed.v)

# A check of our own must fail on its bad input.
# $(1) the check's command, $(2) its name
define refuses
if $(1); then echo "$(2): the bad input passed"; exit 1; else echo "$(2): the bad input failed, as it must"; fi
endef

checks: scan-shift-check scan-shift-bad-input reset-x-check reset-x-bad-input slvt-check slvt-bad-input \
  channels-check channels-bad-input projection-wait-check projection-wait-bad-input

# SIMULATION
# One bench for a check script, from the file list SIM_FILES, with its log in SIM_LOG.
simulation:
	@$(call run_simulation,$(SIM_TOP),$(SIM_FILES),$(SIM_LOG))

# SCAN SHIFT
# Every chain of every level in the placed netlists, the top with its partitions.
scan-shift-check:
	@scripts/check_scan_shift.py

# The lane's netlist with two scan flip-flops swapped, and with one chain cut.
scan-shift-bad-input:
	@mkdir -p $(CHECKS_BUILD)/scan_shift_bad
	@for mode in swap cut; do \
	  python3 tests/cases/scan_shift_bad.py $$mode build/flow/lane/placed.v $(CHECKS_BUILD)/scan_shift_bad/cfr_lane_$$mode.v || exit 1; \
	  $(call refuses,scripts/check_scan_shift.py lane --netlist cfr_lane=$(CHECKS_BUILD)/scan_shift_bad/cfr_lane_$$mode.v \
	    --out $(CHECKS_BUILD)/scan_shift_bad/$$mode > $(CHECKS_BUILD)/scan_shift_bad/$$mode.log,scan shift ($$mode)); \
	  grep -E '^  (chain [0-9]: .*expected|scan shift:|FAIL)' $(CHECKS_BUILD)/scan_shift_bad/$$mode.log | head -4; \
	done

# RESET FROM X
reset-x-check:
	@scripts/check_reset_x.sh

reset-x-bad-input:
	@$(call refuses,scripts/check_reset_x.sh tests/cases/reset_x_bad.patch,reset X)

# SLVT SHARE
# The final layouts that the sign-off configurations of releases 1.0 and 1.1 read, after the
# tree, the repairs and the ECOs. The bad inputs are a made-up netlist and the 1.0 lane's
# final layout with every RVT cell made SLVT, read through a configuration of its own.
SLVT_BAD := build/checks/slvt_bad
slvt_configs = $(foreach config,$(1),--config signoff/$(config).toml)

slvt-check:
	@scripts/check_slvt.py $(call slvt_configs,$(signoff_levels))

slvt-bad-input:
	@$(call refuses,scripts/check_slvt.py tests/cases/slvt_bad.v,SLVT share)
	@rm -rf $(SLVT_BAD) && mkdir -p $(SLVT_BAD)
	@sed '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /' build/flow/lane/final.def > $(SLVT_BAD)/final.def
	@printf '[files]\ndef = "$(SLVT_BAD)/final.def"\n' > $(SLVT_BAD)/cfr_lane.toml
	@$(call refuses,scripts/check_slvt.py --config $(SLVT_BAD)/cfr_lane.toml > $(SLVT_BAD)/check.log,SLVT share of a final layout)
	@grep '^FAIL cfr_lane' $(SLVT_BAD)/check.log

# CHANNELS AND OUTLINES
channels-check:
	@scripts/check_channels.py build/flow/top/placed.def

channels-bad-input:
	@$(call refuses,scripts/check_channels.py tests/cases/channels_bad.def,channels)

# PROJECTION WAIT
# The projection partition alone, driven at its own ports with streams that the top never
# sends, so that a projection waits for queued matrix writes. It reads its case files,
# which must match their generator, from tests/cases/projection_wait.
PROJECTION_WAIT_BUILD := $(CHECKS_BUILD)/projection_wait
PROJECTION_WAIT_BAD := $(CHECKS_BUILD)/projection_wait_bad
projection_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cfr_projection.json"))["files"]))')

# $(1) the RTL files, $(2) the build folder
projection_wait = mkdir -p $(2) && \
  { verilator --binary --timing --assert +define+CFR_CHECKS -Wno-fatal --timescale 1ns/1ps \
      --top-module cfr_projection_wait_tb -Mdir $(2)/obj -j 4 $(1) rtl/models/*.sv \
      $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/cfr_projection_wait_tb.sv \
      > $(2)/build.log 2>&1 || { tail -5 $(2)/build.log; echo "projection wait: build failed"; false; }; } && \
  { $(2)/obj/Vcfr_projection_wait_tb > $(2)/simulation.log 2>&1; \
    grep -E '^(window |projection wait|FIGURE|BENCH|%Error)' $(2)/simulation.log; \
    [ "$$(grep -v '^- ' $(2)/simulation.log | tail -1)" = "BENCH PASS" ] && ! grep -qE '^%Error|Assertion failed' $(2)/simulation.log; }

projection-wait-check:
	@mkdir -p $(PROJECTION_WAIT_BUILD)
	@python3 tests/cases/projection_wait.py $(PROJECTION_WAIT_BUILD)/case > /dev/null && \
	  diff -r -q $(PROJECTION_WAIT_BUILD)/case tests/cases/projection_wait || \
	  { echo "projection wait: FAIL, tests/cases/projection_wait differs from its generator"; exit 1; }
	@$(call projection_wait,$(projection_rtl),$(PROJECTION_WAIT_BUILD))

# The RTL with the matrix queue's distance test stuck at 0, patched in a copy.
projection-wait-bad-input:
	@rm -rf $(PROJECTION_WAIT_BAD) && mkdir -p $(PROJECTION_WAIT_BAD)/source/rtl
	@cp $(projection_rtl) $(PROJECTION_WAIT_BAD)/source/rtl/
	@patch -s -p1 -d $(PROJECTION_WAIT_BAD)/source < tests/cases/projection_wait_bad.patch
	@$(call refuses,$(call projection_wait,$(addprefix $(PROJECTION_WAIT_BAD)/source/,$(projection_rtl)),$(PROJECTION_WAIT_BAD)),projection wait)

# FLAT TIMING
# The top with its partitions from the sign-off runs' netlists and parasitics, at the slow
# and fast corners in both modes, with the setup and hold slack of each top-level bus.
# OpenSTA runs it for release 1.0. With scan_en at 1 it drops the clock gates' only rising
# arc, whose condition the kit's Liberty leaves for the falling arcs, so in mode shift the
# registers behind clock gates are untimed (tools/README.rst). Release 1.1 runs it in the
# router's timer, which keeps that arc, and allows no bus without a path.
.PHONY: flat-timing
FLAT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_libs = $(foreach vt,LVT RVT SLVT,$(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach macro,fakeram7_128x64 fakeregfile_128x64 fakeram7_256x32 fakeram_256x64,$(FLAT_LIB_DIR)/$(macro).lib)

# FLAT_RUNS names the folder of the three runs, FLAT_OUT the report folder.
FLAT_RUNS := build/signoff
FLAT_OUT := $(CHECKS_BUILD)/flat
FLAT_TIMER := sta -no_splash -threads 4
FLAT_CHECK_FLAGS :=
# project: the top's SDC; signoff: the constraints that the top's sign-off run wrote.
FLAT_CONSTRAINTS := project

flat-timing:
	@mkdir -p $(FLAT_OUT)
	@for mode in func shift; do for corner in SS FF; do \
	  CORNER=$$corner MODE=$$mode LIBS='$(call flat_libs,'$$corner')' SIGNOFF_DIR=$(FLAT_RUNS) \
	    FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS) REPORT_FILE=$(FLAT_OUT)/$$mode\_$$corner.txt $(FLAT_TIMER) -exit scripts/flat_timing.tcl \
	    > $(FLAT_OUT)/$$mode\_$$corner.log 2>&1 || { echo "flat timing: $$mode $$corner did not run"; exit 1; }; \
	  grep -v '^#' $(FLAT_OUT)/$$mode\_$$corner.txt; \
	done; done > $(FLAT_OUT)/summary.txt; status=$$?; cat $(FLAT_OUT)/summary.txt; \
	  [ $$status -eq 0 ] && scripts/check_flat_timing.py $(FLAT_CHECK_FLAGS) $(FLAT_OUT)/summary.txt

.PHONY: flat-timing-bad-input
flat-timing-bad-input:
	@$(call refuses,scripts/check_flat_timing.py tests/cases/flat_timing_bad.txt,flat timing)

# CLOCK TREES
# Skew and insertion delay of every level at the slow and fast corners, from the sign-off
# runs' netlists and parasitics; the top is read flat. It fails on a clock pin that no
# clock reaches.
.PHONY: clock-tree clock-tree-bad-input
clock_tree = LEVEL=$(1) CORNER=$(2) LIBS='$(call flat_libs,'$(2)')' SIGNOFF_DIR=build/signoff REPORT_FILE=$(3) \
  $(PNR_EXE) -threads $(PNR_THREADS) -exit scripts/clock_tree.tcl > $(3:.txt=.log) 2>&1

clock-tree:
	@mkdir -p $(CHECKS_BUILD)/clock_tree
	@status=0; for level in cfr_lane cfr_projection cfr_top; do for corner in SS FF; do \
	  $(call clock_tree,$$level,$$corner,$(CHECKS_BUILD)/clock_tree/$$level\_$$corner.txt) || \
	    { echo "clock tree: $$level $$corner failed"; status=1; }; \
	  grep -v '^# level' $(CHECKS_BUILD)/clock_tree/$$level\_$$corner.txt; \
	done; done > $(CHECKS_BUILD)/clock_tree/summary.txt; cat $(CHECKS_BUILD)/clock_tree/summary.txt; exit $$status

# The lane's final netlist with one register's clock pin tied low.
clock-tree-bad-input:
	@mkdir -p $(CHECKS_BUILD)/clock_tree_bad
	@sed '0,/\.CLK(clknet_[a-z0-9_]*)/s//.CLK(1'"'"'b0)/' build/signoff/cfr_lane/layout/final.v > $(CHECKS_BUILD)/clock_tree_bad/final.v
	@$(call refuses,NETLIST=$(CHECKS_BUILD)/clock_tree_bad/final.v $(call clock_tree,cfr_lane,SS,$(CHECKS_BUILD)/clock_tree_bad/cfr_lane_SS.txt),clock tree)
	@grep -A1 '^# unclocked' $(CHECKS_BUILD)/clock_tree_bad/cfr_lane_SS.txt

# WORST PATHS
# The five worst setup paths at SS and hold paths at FF in mode func of every level's
# sign-off run, each with what dominates it, for the run records.
.PHONY: worst-paths
worst-paths:
	@mkdir -p $(CHECKS_BUILD)
	@for design in cfr_lane cfr_projection cfr_top; do scripts/worst_paths.py build/signoff/$$design 5 || exit 1; done \
	  > $(CHECKS_BUILD)/worst_paths.txt; status=$$?; cat $(CHECKS_BUILD)/worst_paths.txt; exit $$status

# BUS LAYERS
# Wire length of every top-level bus on each layer of the routed top, with its longest
# net and its repeaters. It fails on a bus whose pins join no net.
.PHONY: bus-layers bus-layers-bad-input
bus_layers = DATABASE=$(call final_results,top)/6_final.odb REPORT_FILE=$(1) \
  $(PNR_EXE) -threads $(PNR_THREADS) -exit scripts/bus_layers.tcl > $(1:.txt=.log) 2>&1

bus-layers:
	@mkdir -p $(CHECKS_BUILD)/bus_layers
	@$(call bus_layers,$(CHECKS_BUILD)/bus_layers/bus_layers.txt); status=$$?; \
	  grep -v -e '^#' -e '^FAIL' $(CHECKS_BUILD)/bus_layers/bus_layers.txt | column -t; \
	  grep '^FAIL' $(CHECKS_BUILD)/bus_layers/bus_layers.txt; \
	  [ $$status -eq 0 ] || tail -3 $(CHECKS_BUILD)/bus_layers/bus_layers.log; exit $$status

# A bus named by lane pins that do not exist.
bus-layers-bad-input:
	@mkdir -p $(CHECKS_BUILD)/bus_layers_bad
	@$(call refuses,EXTRA_BUSES='beat_misnamed {u_lane0/beam_input_*}' $(call bus_layers,$(CHECKS_BUILD)/bus_layers_bad/bus_layers.txt),bus layers)
	@grep '^FAIL' $(CHECKS_BUILD)/bus_layers_bad/bus_layers.txt
