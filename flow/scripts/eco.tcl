set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(RCX_RULES) $platform/rcx_patterns.rules

# LIBRARIES
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)

# CONSTRAINTS
# The port budgets count from the built tree, as in the flow after clock tree synthesis.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ROUTING LAYERS
# The database keeps no layer settings, so the flow's are given again.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Extraction into both corners, and the worst slacks as one line of the report.
proc extract_and_report {label spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set line $label
  foreach corner {slow fast} {
    append line [format " setup_%s %.1f tns_%s %.1f hold_%s %.1f" $corner [worst_slack -max -corner $corner] \
      $corner [total_negative_slack -max -corner $corner] $corner [worst_slack -min -corner $corner]]
  }
  puts "eco: $line"
  return $line
}

# BEFORE
set report [open $::env(REPORT_FILE) w]
puts $report [extract_and_report before $::env(REPORT_FILE).before.spef]
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $::env(REPORT_FILE).before_setup
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $::env(REPORT_FILE).before_hold

# REPAIR
# Fillers leave room for the new cells first, and come back once the changed nets are
# routed again.
remove_fillers
source $::env(ECO_REPAIR_SCRIPT)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# AFTER
puts $report [extract_and_report after $::env(REPORT_FILE).after.spef]
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $::env(REPORT_FILE).after_setup
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $::env(REPORT_FILE).after_hold
write_db $::env(ECO_DATABASE)
