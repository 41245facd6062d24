# SRAM CLOCK GATES
# The four 3.0 SRAM wrappers under random reads, writes, idle runs and a reset in the middle,
# with scan_en low. Every read must return the word last written, and every macro clock pin
# must rise in the cycles of a registered request or a reset and in no other. A gate stuck
# open changes no output, so the system bench cannot see it. The bad inputs tie the pulse
# SRAM's gate open and the delay line's read gate shut.
.PHONY: power-sram-gate-check power-sram-gate-bad-input

POWER_SRAM_GATE = $(POWER_BUILD)/checks_work/sram_gate
POWER_SRAM_GATE_BAD = $(POWER_BUILD)/checks_work/sram_gate_bad
power_sram_gate_rtl := cfr_clock_gate.sv cfr_weight_ram.sv cfr_pulse_ram.sv cfr_matrix_ram.sv cfr_delay_ram.sv

# The check reads the copy as make power-source leaves it and never builds it.
power_sram_gate_copy = for file in models $(power_sram_gate_rtl); do [ -e $(POWER_SOURCE)/rtl/$$file ] || \
  { echo "sram gate: FAIL, $(POWER_SOURCE)/rtl/$$file is missing, run make power-source first"; exit 1; }; done

# $(1) folder of the wrappers' RTL, $(2) the build folder
power_sram_gate = mkdir -p $(2) && \
  { verilator --binary --timing --assert +define+CFR_CHECKS -Wno-fatal --timescale 1ns/1ps \
      --top-module sram_gate_tb -Mdir $(2)/obj -j 2 $(addprefix $(1)/,$(power_sram_gate_rtl)) $(POWER_SOURCE)/rtl/models/*.sv \
      $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/mutants/sram_gate_tb.sv \
      > $(2)/build.log 2>&1 || { tail -5 $(2)/build.log; echo "sram gate: build failed"; false; }; } && \
  { $(2)/obj/Vsram_gate_tb > $(2)/simulation.log 2>&1; \
    grep -E '^(sram gate|%Error)' $(2)/simulation.log | head -8; \
    [ "$$(grep -v '^- ' $(2)/simulation.log | tail -1)" = "BENCH PASS" ] && ! grep -qE '^%Error|Assertion failed' $(2)/simulation.log; }

power-sram-gate-check:
	@$(power_sram_gate_copy)
	@rm -rf $(POWER_SRAM_GATE)
	@$(call power_sram_gate,$(POWER_SOURCE)/rtl,$(POWER_SRAM_GATE)) && \
	  echo "release 3.0 sram gate: every macro clock edge is in a request or reset cycle, and every read is right" || \
	  { echo "release 3.0 sram gate: FAIL"; exit 1; }

# Each mutant is applied to its own copy of the wrappers and must fail on its own symptom.
power-sram-gate-bad-input:
	@$(power_sram_gate_copy)
	@rm -rf $(POWER_SRAM_GATE_BAD)
	@for mutant in open closed; do \
	  mkdir -p $(POWER_SRAM_GATE_BAD)/$$mutant/source/rtl && \
	  cp $(addprefix $(POWER_SOURCE)/rtl/,$(power_sram_gate_rtl)) $(POWER_SRAM_GATE_BAD)/$$mutant/source/rtl/ && \
	  patch -s -p1 -d $(POWER_SRAM_GATE_BAD)/$$mutant/source < tests/mutants/power_gate_$$mutant.patch || exit 1; \
	  $(call refuses,$(call power_sram_gate,$(POWER_SRAM_GATE_BAD)/$$mutant/source/rtl,$(POWER_SRAM_GATE_BAD)/$$mutant),sram gate ($$mutant)); \
	done
	@grep -q '^sram gate: FAIL, cycle .*pulse SRAM clk, extra edge' $(POWER_SRAM_GATE_BAD)/open/simulation.log || \
	  { echo "sram gate (open): FAIL, the bad input failed, but not on extra edges of the pulse SRAM"; exit 1; }
	@grep -qE '^sram gate: FAIL, cycle .*delay register file (rclk, missed edge|, read of)' $(POWER_SRAM_GATE_BAD)/closed/simulation.log || \
	  { echo "sram gate (closed): FAIL, the bad input failed, but not on the delay line's read port"; exit 1; }
