# WORKLOAD POWER ESTIMATE
# The power of a partition on the workload at TT, from the router's own report on one stage of
# its layout, with the activity of the bench run around that stage's netlist:
#   make power-estimate LEVEL=lane|projection STAGE=place|cts|final
# Placement prices wires from where the cells stand and has no clock tree yet. The tree stage
# prices them the same way with the tree built, and the final stage reads the flow's SPEF.
# The rules read the flow's outputs and build none.
.PHONY: power-estimate power-estimate-bad-input

include tools/power_sim.mk

# SETTINGS
# This file is read before power_recovery.mk sets POWER_BUILD, so the names below are expanded
# late. Another build is read with POWER_ESTIMATE_BUILD (its flow/, source/ and design
# descriptions), a flow folder alone with POWER_ESTIMATE_FLOW.
power_level = $(or $(LEVEL),lane)
power_stage = $(or $(STAGE),place)
POWER_ESTIMATE_BUILD ?= $(POWER_BUILD)
POWER_ESTIMATE_FLOW ?= $(POWER_ESTIMATE_BUILD)/flow
POWER_ESTIMATE_SOURCE ?= $(POWER_ESTIMATE_BUILD)/source
POWER_ESTIMATE_DESIGN ?= $(POWER_ESTIMATE_BUILD)/cfr_$(power_level).json
POWER_ESTIMATE_LIMITS ?= signoff/cfr_$(power_level)_3_0.limits.toml
POWER_ESTIMATE_SIGNOFF ?= build/signoff/cfr_$(power_level)_3_0/report.json
POWER_ESTIMATE_TEST ?= workload
# Under this share of pins with activity from the simulation, the estimate rests on defaults.
POWER_ESTIMATE_MINIMUM ?= 95
power_estimate_tag = $(if $(filter-out $(POWER_FLOW),$(POWER_ESTIMATE_FLOW)),$(subst /,_,$(POWER_ESTIMATE_FLOW))/)
POWER_ESTIMATE_DIR ?= $(POWER_BUILD)/estimate/$(power_estimate_tag)$(power_level)_$(power_stage)
power_estimate_label = $(power_level) $(power_stage)$(if $(power_estimate_tag), ($(POWER_ESTIMATE_FLOW)))

# STAGES
power_results = $(POWER_ESTIMATE_FLOW)/$(power_level)/orfs/results/asap7/cfr_$(power_level)
power_database_place = $(power_results)/base/3_place.odb
power_database_cts = $(power_results)/base/4_cts.odb
power_database_final = $(power_results)/final/6_final.odb
power_sdc_place = $(power_results)/base/3_place.sdc
power_sdc_cts = $(power_results)/base/4_cts.sdc
power_sdc_final = $(power_results)/final/6_final.sdc
power_spef_final = $(power_results)/final/6_final.spef

# The flow's placed netlist is read as it is. The netlists of the later stages are written from
# their databases, with the tree's buffers and the repairs.
power_netlist = $(if $(filter place,$(power_stage)),$(POWER_ESTIMATE_FLOW)/$(power_level)/placed.v,$(POWER_ESTIMATE_DIR)/netlist.v)
power_estimate_inputs = $(power_database_$(power_stage)) $(power_sdc_$(power_stage)) $(power_spef_$(power_stage)) \
  $(if $(filter place,$(power_stage)),$(power_netlist)) $(POWER_ESTIMATE_DESIGN) $(POWER_ESTIMATE_LIMITS) \
  $(POWER_ESTIMATE_SOURCE)/design.json

# BENCH
# The instance that sign-off measures, under the bench's top, from the design description.
power_bench_key = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"][sys.argv[2]])' $(POWER_ESTIMATE_DESIGN)
POWER_ESTIMATE_INSTANCE ?= $(shell $(power_bench_key) instance 2>/dev/null)
power_bench_top = $(shell $(power_bench_key) top 2>/dev/null)
power_scope = $(power_bench_top).$(POWER_ESTIMATE_INSTANCE)
power_simulation = $(call run_activity_simulation,$(power_bench_top),$(CURDIR)/$(POWER_ESTIMATE_DIR)/bench/files.f,$(power_scope),$(CURDIR)/$(POWER_ESTIMATE_DIR)/simulation.saif,$(CURDIR)/$(POWER_ESTIMATE_DIR)/simulation.log,+test=$(POWER_ESTIMATE_TEST) +period_ns=1)

# ESTIMATE
# The bench runs in the copy, whose case folders it reads. One thread for the router keeps
# the whole estimate within the machine's share.
power-estimate: PNR_THREADS := 1
power-estimate:
	@case "$(power_level) $(power_stage)" in lane\ place|lane\ cts|lane\ final|projection\ place|projection\ cts|projection\ final) ;; \
	  *) echo "estimate $(power_estimate_label): FAIL, LEVEL is lane or projection and STAGE is place, cts or final"; exit 1 ;; esac
	@for file in $(power_estimate_inputs); do \
	  [ -f $$file ] || { echo "estimate $(power_estimate_label): FAIL, $$file is missing"; exit 1; }; done
	@[ -n "$(POWER_ESTIMATE_INSTANCE)" ] && [ -n "$(power_bench_top)" ] || \
	  { echo "estimate $(power_estimate_label): FAIL, $(POWER_ESTIMATE_DESIGN) names no bench top and instance"; exit 1; }
	@rm -rf $(POWER_ESTIMATE_DIR) && mkdir -p $(POWER_ESTIMATE_DIR)
	@echo "estimate $(power_estimate_label): $(power_scope) on $(power_database_$(power_stage))"
	$(if $(filter place,$(power_stage)),,@DATABASE=$(power_database_$(power_stage)) NETLIST_FILE=$(power_netlist) \
	  $(call run_pnr_script,flow/scripts/write_netlist.tcl,$(POWER_ESTIMATE_DIR)/write_netlist.log))
	@power_recovery/netlist_bench.sh $(power_level) $(POWER_ESTIMATE_SOURCE) $(power_netlist) $(POWER_ESTIMATE_DIR)/bench
	@(cd $(POWER_ESTIMATE_SOURCE) && $(power_simulation)); status=$$?; \
	  grep -qx 'BENCH PASS' $(POWER_ESTIMATE_DIR)/simulation.log && [ $$status -eq 0 ] || \
	  { grep -m 1 '^BENCH FAIL' $(POWER_ESTIMATE_DIR)/simulation.log | cut -c1-200; \
	    echo "estimate $(power_estimate_label): FAIL, the bench on the netlist did not end in BENCH PASS (simulator exit $$status), see $(POWER_ESTIMATE_DIR)/simulation.log"; exit 1; }
	@python3 power_recovery/activity.py $(POWER_ESTIMATE_DIR)/simulation.saif $(power_netlist) --module cfr_$(power_level) \
	  --scope $(power_scope) --out $(POWER_ESTIMATE_DIR)/pins.saif
	@POWER_LIBS='$(call kit_libs,TT) $(call macro_libs,$(power_level))' DATABASE=$(power_database_$(power_stage)) \
	  STAGE_SDC=$(power_sdc_$(power_stage)) SPEF_FILE=$(power_spef_$(power_stage)) REPORT_DIR=$(POWER_ESTIMATE_DIR) \
	  ACTIVITY_FILE=$(POWER_ESTIMATE_DIR)/pins.saif ACTIVITY_SCOPE=$(subst .,/,$(power_scope)) \
	  $(call run_pnr_script,power_recovery/workload_power.tcl,$(POWER_ESTIMATE_DIR)/power.log)
	@python3 power_recovery/power_summary.py $(POWER_ESTIMATE_DIR) --label '$(power_estimate_label)' --limits $(POWER_ESTIMATE_LIMITS) \
	  --activity $(POWER_ESTIMATE_DIR)/simulation.saif --minimum $(POWER_ESTIMATE_MINIMUM) --signoff $(POWER_ESTIMATE_SIGNOFF)
	@echo "estimate $(power_estimate_label): reports in $(POWER_ESTIMATE_DIR)"

# BAD INPUTS
# The lane's placement in a flow folder that has none, with a workload that the bench has no
# case for, and with the activity of the projection partition, whose names match almost no pin
# of the lane. Each must fail with its own line.
POWER_ESTIMATE_BAD = $(POWER_BUILD)/estimate/bad_input

# $(1) case, $(2) settings, $(3) the FAIL line's text
power_estimate_refuses = $(call refuses,$(MAKE) --no-print-directory power-estimate LEVEL=lane STAGE=place \
  POWER_ESTIMATE_DIR=$(POWER_ESTIMATE_BAD)/$(1) $(2) > $(POWER_ESTIMATE_BAD)/$(1).log 2>&1,power estimate ($(1))); \
  grep -q '^estimate lane place.*: FAIL, .*$(3)' $(POWER_ESTIMATE_BAD)/$(1).log || \
    { tail -5 $(POWER_ESTIMATE_BAD)/$(1).log; echo "power estimate ($(1)): FAIL, the bad input failed for another reason"; exit 1; }; \
  grep -m 1 '^estimate lane place.*: FAIL' $(POWER_ESTIMATE_BAD)/$(1).log

power-estimate-bad-input:
	@rm -rf $(POWER_ESTIMATE_BAD) && mkdir -p $(POWER_ESTIMATE_BAD)/empty_flow
	@$(call power_estimate_refuses,missing_layout,POWER_ESTIMATE_FLOW=$(POWER_ESTIMATE_BAD)/empty_flow,is missing)
	@$(call power_estimate_refuses,missing_case,POWER_ESTIMATE_TEST=no_such_case,did not end in BENCH PASS)
	@$(call power_estimate_refuses,other_instance,POWER_ESTIMATE_INSTANCE=dut.u_projection,have activity from the simulation)
