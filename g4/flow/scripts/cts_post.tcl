# SPARE FLIP-FLOPS OFF THE LEAF SEARCH
# Release 1.0's hook hangs each SRAM clock pin on the leaf of the nearest flip-flop, and a
# spare flip-flop's clock pin sits on its group's tie net, which has no leaf buffer. The
# spare clock pins leave that net while the hook runs and join it again after, and the
# spares are touchable only meanwhile.
set ::spare_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  lappend ::spare_clock_pins [list $inst $clock [$clock getNet]]
  $inst setDoNotTouch 0
  $clock disconnect
}

source $::env(SCRIPTS_HOOKS)/cts_post.tcl

foreach entry $::spare_clock_pins {
  lassign $entry inst clock net
  $clock connect $net
  $inst setDoNotTouch 1
}
puts "clock: [llength $::spare_clock_pins] spare flip-flops tied again"
