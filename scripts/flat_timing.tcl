# Flat timing of the top with its partitions, from the sign-off runs' final netlists and
# parasitics. Environment: CORNER (SS or FF), MODE (func or shift), LIBS, SIGNOFF_DIR (the
# folder holding cfr_top, cfr_lane and cfr_projection of the sign-off runs), REPORT_FILE.
set corner $::env(CORNER)
set mode $::env(MODE)
set runs $::env(SIGNOFF_DIR)

foreach lib $::env(LIBS) {
  read_liberty $lib
}

# NETLISTS
foreach level {cfr_lane cfr_projection cfr_top} {
  read_verilog $runs/$level/layout/final.v
}
link_design cfr_top
# CONSTRAINTS
# The top's SDC places each port budget at the clock pin of the top register nearest the
# mean clock arrival. Read here, flat and before the parasitics, that mean takes in the
# partitions' registers too: in the derivative's top it picked a pin 27.9 ps earlier than
# sign-off's, so every input path read 27.9 ps better and every output path worse
# (runs/g4_flat.rst, Port budgets). With FLAT_CONSTRAINTS=signoff the job reads instead the
# constraints that the top's sign-off run wrote for this mode and corner, which name
# sign-off's pin, in ns and fF. Release 1.0's job in OpenSTA keeps the top's SDC: in mode
# shift OpenSTA gives sign-off's pin, behind a clock gate, no rising clock, and every port
# path would drop out.
if {[info exists ::env(FLAT_CONSTRAINTS)] && $::env(FLAT_CONSTRAINTS) eq "signoff"} {
  set constraints $runs/cfr_top/timing/$mode/$corner/effective.sdc
  if {![file readable $constraints]} {
    puts "flat timing: FAIL, the top's run wrote no $constraints"
    exit 1
  }
  set_cmd_units -time ns -capacitance fF
  read_sdc $constraints
  set_cmd_units -time ps -capacitance fF
} else {
  set ::clock_tree_built 1
  read_sdc constraints/cfr_top.$mode.sdc
}

# PARASITICS
# Each partition's own nets come from its own extraction, read under every instance path.
read_spef $runs/cfr_top/parasitics/$corner.spef
foreach instance {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $instance $runs/cfr_lane/parasitics/$corner.spef
}
read_spef -path u_projection $runs/cfr_projection/parasitics/$corner.spef
set_propagated_clock [all_clocks]

# BUSES
# A bus is named by the partition pins that its paths cross.
set buses {
  beat_west      {u_lane0/beam_in_* u_lane2/beam_in_*}
  beat_lanes     {u_lane1/beam_in_* u_lane3/beam_in_*}
  antenna_lanes  {u_lane1/ant_in_data* u_lane3/ant_in_data*}
  antenna_east   {u_lane1/ant_out_* u_lane3/ant_out_*}
  peak           {u_projection/peak*}
  coefficient    {u_projection/coef*}
  matrix_writes  {u_projection/cfg_*}
}

set report [open $::env(REPORT_FILE) w]
puts $report "# bus mode corner setup_slack_ps hold_slack_ps pins"
foreach {bus patterns} $buses {
  set pins [get_pins $patterns]
  set row [list $bus $mode $corner]
  foreach delay {max min} {
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      lappend row none
    } else {
      lappend row [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
    }
  }
  lappend row [llength $pins]
  puts $report [join $row " "]
}

# WHOLE DESIGN
puts $report "# worst of the whole flat design"
puts $report "all $mode $corner [format %.1f [sta::worst_slack -max]] [format %.1f [sta::worst_slack -min]] -"
close $report

# ENDPOINTS
# FLAT_ENDPOINTS names register inputs inside the top, as pairs of a name and pin patterns,
# whose worst slack goes to a report of its own beside REPORT_FILE. An empty pin list would
# time every endpoint, so a name that matches no pin is reported as missing.
if {[info exists ::env(FLAT_ENDPOINTS)]} {
  set endpoints [open $::env(REPORT_FILE).endpoints w]
  puts $endpoints "# endpoint mode corner setup_slack_ps hold_slack_ps pins"
  foreach {name patterns} $::env(FLAT_ENDPOINTS) {
    set pins [get_pins -quiet $patterns]
    set row [list $name $mode $corner]
    foreach delay {max min} {
      if {[llength $pins] == 0} {
        lappend row missing
        continue
      }
      set ends [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        lappend row none
      } else {
        lappend row [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
      }
    }
    lappend row [llength $pins]
    puts $endpoints [join $row " "]
  }
  close $endpoints
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(REPORT_FILE).paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(REPORT_FILE).paths
