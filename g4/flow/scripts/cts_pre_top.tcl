# Release 1.0's hook sets the clock wires' values by hand, which ends the estimates from the
# extraction rules, so the rules are read again after it.
source $::env(SCRIPTS_HOOKS)/cts_pre.tcl
source $::env(LAYER_PARASITICS_FILE)
