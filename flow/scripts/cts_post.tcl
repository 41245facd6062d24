# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own, driven from the net that feeds the leaf
# buffer of the registers clocked nearest to it. The SRAM is then clocked with the
# registers that feed and take its data, and its pin and wire add no load to their leaf,
# whose slew would otherwise break the clock pin limit.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend leaves [list $x $y [$clock getNet]]
}
set count 0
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
  set leaf_buffer ""
  foreach load [$best getITerms] {
    if {[$load isOutputSignal]} {
      set leaf_buffer [$load getInst]
    }
  }
  set trunk [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$count]
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "clock: [$inst getName]/$pin on [$buffer getName] beside [$leaf_buffer getName]"
  incr count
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
