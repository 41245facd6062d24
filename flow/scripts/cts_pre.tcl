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

# PORT BUFFERS
# Timing repair in placement rebuffered one of the top's scan inputs and left the port
# driving a scan select gate with no buffer between (scan_in[2] after commit 852cc87). Each
# input but the clock gets a buffer back here, and every port buffer is kept from later repair.
if {[[ord::get_db_block] getName] eq "cfr_top"} {
  set block [ord::get_db_block]
  set restored 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} continue
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads [$net getITerms]
    set first_master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] != 1 || ![string match BUF* [$first_master getName]]} {
      insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name port_buffer
      incr restored
    }
  }
  if {$restored} {
    detailed_placement
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    foreach iterm [$net getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set_dont_touch [[$iterm getInst] getName]
      }
    }
  }
  puts "ports: $restored input buffers restored"
}
