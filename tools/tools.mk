# SYNTHESIS
SYNTH_EXE := gatesyn
SYNTH_THREADS := 4
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null)

# Synthesis of one level: $(1) top module, $(2) output folder. The caller sets
# SYNTH_FILES, SYNTH_LIBERTY, SYNTH_SDC and SYNTH_BLACKBOXES in the environment.
define run_synthesis
SYNTH_TOP=$(1) SYNTH_OUT=$(abspath $(2)) SYNTH_THREADS=$(SYNTH_THREADS) \
  $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
endef

# PLACE AND ROUTE
# OpenROAD-flow-scripts runs on this executable, which takes OpenROAD's commands.
PNR_EXE := /usr/local/bin/laypnr
PNR_THREADS := 4
PNR_VERSION := $(shell $(PNR_EXE) --version 2>/dev/null)

# The repair step of the ECO on a routed database (flow/scripts/eco.tcl).
PNR_ECO_REPAIR := tools/eco_repair.tcl

# A script in a fresh session, with the environment of the caller.
define run_pnr_script
$(PNR_EXE) -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)
endef

# EQUIVALENCE
EQUIV_EXE := eqcheck
EQUIV_COMMA := ,

# Equivalence of a level's placed netlist with its RTL, in mode func. The job runs in the
# real build folder, with its inputs one folder below, and scan_out is taken off both sides.
# $(1) top module, $(2) job folder, $(3) placed netlist, $(4) RTL files, $(5) Liberty files,
# $(6) synthesis stages, $(7) modules kept as black boxes, $(8) partition pins that the
# chains took over, as INSTANCE.PIN=NET, $(9) optional stages of a second synthesis, which
# guide the search beside $(6).
define run_equivalence
@rm -rf $(2) && mkdir -p $(2)/in
@python3 scripts/remove_ports.py $(3) $(2)/in/net.v --top $(1) --port scan_out $(foreach pin,$(8),--rejoin $(pin))
@$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(5),--lib $(lib)) $(foreach box,$(7),--blackbox $(box)) --remove-port scan_out --findings $(2)/in/findings.txt \
  -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1 || (tail -20 $(2)/ref.log; exit 1)
@cp -r $(6) $(2)/in/stages
$(if $(9),@cp -r $(9) $(2)/in/stages_second)
@sed -e 's|@TOP@|$(1)|' -e "s|@LIBERTY@|$(foreach lib,$(5),'$(lib)',)|" -e 's|,]|]|' \
  -e "s|@SECOND_HINTS@|$(if $(9),$(EQUIV_COMMA) 'in/stages_second')|" tools/eqcheck.yaml > $(2)/job.yaml
@cd $(2) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef

# SIMULATION
SIM_EXE := poppy

# A four-state run of a bench from unknown registers, which fails on $error or a failed
# assertion: $(1) top module, $(2) file list, $(3) log.
define run_simulation
$(SIM_EXE) sim --seed 1 --top $(1) -f $(2) > $(3) 2>&1
endef

# The same run of a bench around a netlist, with the cell models' specify blocks off, so
# that the cells switch without delay as the RTL does.
define run_netlist_simulation
$(SIM_EXE) sim --seed 1 -nospecify --top $(1) -f $(2) > $(3) 2>&1
endef
