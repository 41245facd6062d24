# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin joins the leaf net of the register clocked nearest to it, so the
# SRAM is clocked with the registers that feed and take its data.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend leaves [list $x $y [$clock getNet]]
}
foreach entry $::sram_clock_pins {
  lassign $entry inst pin
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [lindex $leaf 2]
    }
  }
  $iterm connect $best
  puts "clock: [$inst getName]/$pin on [$best getName]"
}

# PORT BUDGETS AFTER THE TREE
# The SDC is read again now that the tree is built, so that at_mean_arrival counts the
# port delays from the registers' mean clock arrival. Timing repair follows it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
