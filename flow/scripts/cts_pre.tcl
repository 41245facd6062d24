# CLOCK WIRES
# The platform's estimate of 51 ohm/um for clock wires is far above M5, where the trunks run.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before
# the registers around them. Their clock pins leave the clock net here and join the
# register tree after it is built (cts_post.tcl). The partitions at the top have a scan
# enable pin and stay on the tree, which balances them by the insertion delay of their views.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master findMTerm scan_en] ne "NULL"} continue
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::sram_clock_pins [list $inst $pin]
    $iterm disconnect
  }
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
