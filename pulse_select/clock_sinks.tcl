# Clock arrival at the new flip-flops of the 2.1 lane, against the other sinks of their
# leaves and every register of the lane, from a sign-off run's netlist and parasitics in
# mode func. The leaves are those of the even select and arming registers, which the new
# flip-flops join. With no list of used spares (2.0) only the leaves are reported.
set run $::env(RUN_DIR)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $run/layout/final.v
link_design cfr_lane
set ::clock_tree_built 1
read_sdc constraints/cfr_lane.func.sdc
unset_timing_derate
read_spef $run/parasitics/$::env(CORNER).spef
set_propagated_clock [all_clocks]

proc arrival {pin} {
  return [expr {[get_property $pin arrival_max_rise]}]
}

# NEW SINKS
set new_cells {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set list_file [open $::env(USED_SPARES)]
  gets $list_file
  while {[gets $list_file line] >= 0} {
    lassign [split $line \t] cell master group role kind
    if {$kind eq "DFF"} {
      lappend new_cells $cell
    }
  }
  close $list_file
}

# LEAVES
set leaves {}
foreach register {u_config.pulse_select[0]$_DFFE_PP_ u_canceller.u_queue.arm_select[0]$_DFFE_PP_} {
  lappend leaves [get_name [get_nets -of_objects [get_pins $register/CLK]]]
}
set report [open $::env(REPORT_FILE) w]
puts $report "# corner $::env(CORNER), arrival of the rising clock edge in ps, derates off"
foreach leaf $leaves {
  set others {}
  set new {}
  foreach pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
    set cell [get_name [get_cells -of_objects $pin]]
    if {[lsearch -exact $new_cells $cell] >= 0} {
      lappend new [list $cell [arrival $pin]]
    } else {
      lappend others [arrival $pin]
    }
  }
  puts $report [format "leaf %s: %d other sinks, %.1f to %.1f" $leaf [llength $others] \
    [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others]]
  foreach pair $new {
    puts $report [format "  new sink %s: %.1f" {*}$pair]
  }
}
# The unused spare flip-flops have their clock pins on a tie net, so no clock reaches them.
set all {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set value [arrival $pin]
  if {abs($value) > 1e6} {
    incr unclocked
    continue
  }
  lappend all $value
}
puts $report [format "every clocked register: %d sinks, %.1f to %.1f, skew %.1f; %d clock pins that no clock reaches" [llength $all] \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $unclocked]
close $report
