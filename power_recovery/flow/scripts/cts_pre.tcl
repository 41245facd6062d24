# CLOCK WIRES
# As in release 1.0: the platform's estimate for clock wires is far above M5, where the trunks run.
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# Each SRAM clock pin is driven by the clock gate of its wrapper, through at most the buffers
# that repair put on that net. The tree builder would put the gates beside the SRAMs on a
# tree of their own, so each gate's clock pin leaves the clock net here and joins the
# register tree after it is built (cts_post.tcl). The SRAM pins stay on their gates. A pin
# driven by anything else stops the step, since its SRAM would run ungated.
set ::sram_clock_pins {}
set ::sram_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master findMTerm scan_en] ne "NULL"} continue
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set gate ""
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
      }
      if {$driver eq ""} break
      set driver_master [[$driver getMaster] getName]
      if {[string match ICG* $driver_master]} {
        set gate $driver
        break
      }
      if {![string match BUF* $driver_master]} break
      set net [[$driver findITerm A] getNet]
    }
    if {$gate eq ""} {
      error "clock: [$inst getName]/$pin is not driven by a clock gate"
    }
    $net setSigType CLOCK
    [$iterm getNet] setSigType CLOCK
    set clock [$gate findITerm CLK]
    if {[$clock getNet] ne "NULL"} {
      $clock disconnect
      lappend ::sram_clock_gates [list $gate $iterm]
    }
    puts "clock: [$inst getName]/$pin behind [$gate getName]"
  }
}
puts "clock: [llength $::sram_clock_gates] SRAM clock gates held off the tree"
