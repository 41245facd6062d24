# SRAM CLOCK GATES ON THE REGISTER TREE
# Release 1.0 hung a buffer of its own for each SRAM clock pin on the net that feeds the leaf
# buffer of the registers clocked nearest to the pin. Each SRAM clock gate takes that buffer's
# place in the SRAM's clock branch, so the SRAM is clocked with the registers that feed and
# take its data. Spare flip-flops, whose clock pins sit on tie nets, are left out of the search.
set block [ord::get_db_block]
set leaves {}

# A leaf below another clock gate would gate the SRAM too: only buffers that trace back to
# the clock port through buffers alone are taken.
proc ungated_clock {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
# The top has no SRAM, and release 2.0's first hook of its tree runs there in place of ours.
if {![info exists ::sram_clock_gates]} { set ::sram_clock_gates {} }
foreach inst [expr {[llength $::sram_clock_gates] ? [$block getInsts] : {}}] {
  if {[info exists ::env(SPARE_PREFIX)] && [string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [$clock getNet]
  set leaf_buffer ""
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} { set leaf_buffer [$load getInst] }
  }
  if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} continue
  if {![ungated_clock [[$leaf_buffer findITerm A] getNet]]} continue
  lassign [$inst getLocation] x y
  lappend leaves [list $x $y $leaf_buffer]
}
# Synthesis keeps the wrapper's one-drive gate. Placed near its enable, it drove the SRAM's
# pin with a slew of 400 ps and a clock 190 ps late; beside the pin, a four-drive gate still
# gave 100 ps and 75 ps. Each gate is therefore made the eight-drive one and moved beside its
# SRAM's clock pin, where release 1.0 put its buffer, and detailed placement legalizes it.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
foreach entry $::sram_clock_gates {
  lassign $entry gate sram_pin
  $gate swapMaster $gate_master
  lassign [$sram_pin getAvgXY] found x y
  $gate setLocation [expr {$x - [$gate_master getWidth]}] $y
  $gate setPlacementStatus PLACED
  set clock [$gate findITerm CLK]
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [lindex $leaf 2]
    }
  }
  if {$best eq ""} {
    error "clock: no leaf buffer for [$gate getName]"
  }
  set trunk [[$best findITerm A] getNet]

  # The gate is about 20 ps slower than the buffer that it replaces, and at the leaf buffer's
  # input the SRAM was clocked some 30 ps after release 2.1. One level up the tree makes up for it.
  foreach iterm [$trunk getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set trunk [[[$iterm getInst] findITerm A] getNet]
    }
  }
  $clock connect $trunk
  puts "clock: [$gate getName] on [$trunk getName], above [$best getName]"
}
puts "clock: [llength $::sram_clock_gates] SRAM clock gates on the register tree"

# Release 2.0's hook: spare flip-flops off the leaf search, then release 1.0's, which finds no
# SRAM clock pin of its own here, reads the SDC again and repairs timing.
source $::env(POWER_G4_CTS_POST)
