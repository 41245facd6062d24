# Skew and insertion delay of the clock tree at one level and corner, from a sign-off
# run's final netlist and extracted parasitics, in mode func. At the top the partitions
# are read flat, each with its own parasitics by instance path, so that their registers
# count with the delay of the top's tree in front of them.
#
# Environment: LEVEL (cfr_lane, cfr_projection or cfr_top), CORNER (SS or FF), LIBS,
# SIGNOFF_DIR (the folder that holds the sign-off runs), REPORT_FILE. NETLIST replaces
# the level's final netlist, to try the check on a bad input.
#
# Insertion delay is the late arrival of the rising clock edge at a clock pin, from the
# clock port, with the derates taken off; skew is the spread of that arrival over a group.
# A register or SRAM clock pin that no clock reaches is listed and fails the check.
set level $::env(LEVEL)
set corner $::env(CORNER)
set runs $::env(SIGNOFF_DIR)

foreach lib $::env(LIBS) {
  read_liberty $lib
}

set partitions {}
if {$level eq "cfr_top"} {
  set partitions {u_lane0 cfr_lane u_lane1 cfr_lane u_lane2 cfr_lane u_lane3 cfr_lane u_projection cfr_projection}
  read_verilog $runs/cfr_lane/layout/final.v
  read_verilog $runs/cfr_projection/layout/final.v
}
if {[info exists ::env(NETLIST)]} {
  read_verilog $::env(NETLIST)
} else {
  read_verilog $runs/$level/layout/final.v
}
link_design $level
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
unset_timing_derate
read_spef $runs/$level/parasitics/$corner.spef
foreach {instance partition} $partitions {
  read_spef -path $instance $runs/$partition/parasitics/$corner.spef
}
set_propagated_clock [all_clocks]

# GROUPS
# Registers and SRAM clock pins, each partition's apart at the top.
proc group_of {pin} {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set kind registers
  if {[string match fake* $cell]} {
    set kind SRAMs
  }
  if {[regexp {^(u_lane[0-3]|u_projection)/} $name -> instance]} {
    return "$instance $kind"
  }
  return "own $kind"
}

set groups [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e9} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict lappend groups [group_of $pin] $arrival
}

set report [open $::env(REPORT_FILE) w]
puts $report "# level corner group kind pins min_ps mean_ps max_ps skew_ps"
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  set min [tcl::mathfunc::min {*}$values]
  set max [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%s %s %s %d %.1f %.1f %.1f %.1f" $level $corner $key [llength $values] $min $mean $max [expr {$max - $min}]]
}
puts $report "# unclocked [llength $unclocked]"
foreach name [lrange $unclocked 0 9] {
  puts $report "#   $name"
}
close $report
if {[dict size $groups] == 0 || [llength $unclocked] > 0} {
  puts "clock tree: [llength $unclocked] clock pins without a clock, [dict size $groups] groups"
  exit 1
}
