# SRAM PATHS
# Worst slack of the paths into each SRAM's pins, out of its read data and on from the
# wrapper's read data register, and into the enable of its clock gates, at one corner, on a routed database with sign-off's
# parasitics. Setup is judged at SS and hold at FF, each in a session of its own.
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(DATABASE)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set report [open $::env(REPORT_FILE) w]
set check [expr {$::env(CORNER) eq "SS" ? "max" : "min"}]

proc worst {args} {
  set paths [find_timing_paths {*}$args -path_delay $::check -group_path_count 1]
  if {[llength $paths] == 0} { return "none" }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

foreach sram [get_cells -filter "ref_name=~fake*"] {
  set name [get_full_name $sram]
  set inputs [get_pins -of_objects $sram -filter "direction==input"]
  set outputs [get_pins -of_objects $sram -filter "direction==output"]
  set wrapper [string range $name 0 [string last . $name]]
  set read_data [get_cells -quiet "${wrapper}read_data*"]
  set into [worst -to $inputs]
  set out [worst -from $outputs]
  set onward [expr {[llength $read_data] ? [worst -from $read_data -to [all_registers -data_pins]] : "none"}]
  set gates [get_cells -quiet "${wrapper}*_gate.u_icg"]
  set enable [expr {[llength $gates] ? [worst -to [get_pins -of_objects $gates -filter "lib_pin_name==ENA"]] : "none"}]
  puts $report [format "%-48s %-4s into %8s  out %8s  onward %8s  gate %8s" $name $::env(CORNER) $into $out $onward $enable]
}
close $report
