set corner $::env(VIEW_CORNER)
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set design [[ord::get_db_block] getName]

# The SDC is read without its drivers (WRITE_VIEWS), as the model would otherwise count
# the clock port's driver into every arc. The routed tree is propagated, so the model
# carries the insertion delay that the top balances against.
set ::env(WRITE_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -ext_model_file $rules
write_spef $::env(VIEW_DIR)/${design}_$corner.spef
read_spef $::env(VIEW_DIR)/${design}_$corner.spef
set_clock_latency -source 0 [all_clocks]

# One corner a session, because with several corners loaded every view would get the slow
# corner's clock-to-output.
write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
