# WORKLOAD ACTIVITY
# The run of a bench around a netlist as run_netlist_simulation makes it, which also writes
# the switching activity of one instance over the whole run as SAIF. The kit's cells are
# leaves of that file: it holds the nets of the instance's own module, and no pin of a cell.
# $(1) top module, $(2) file list, $(3) instance as a dotted path from the top, $(4) SAIF file,
# $(5) log, $(6) plusargs.
POWER_SIM_THREADS := 1

define run_activity_simulation
$(SIM_EXE) sim --seed 1 -nospecify --threads $(POWER_SIM_THREADS) --build-threads $(POWER_SIM_THREADS) --timescale 1ns/1ps \
  --top $(1) -f $(2) --activity $(4) --activity-scope $(3) $(6) > $(5) 2>&1
endef
