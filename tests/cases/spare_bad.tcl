# Deliberately bad input for scripts/write_spare_table.tcl: writes a copy of a final database with one spare cell's input cut from its tie net (cut) or with the spare no longer do-not-touch (touch).
# Usage: MODE=cut|touch DATABASE=ODB SPARE=INSTANCE OUT_DATABASE=COPY laypnr -exit tests/cases/spare_bad.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set inst [$block findInst $::env(SPARE)]
if {$inst eq "NULL"} {
  puts "no instance $::env(SPARE) in $::env(DATABASE)"
  exit 1
}

# The database refuses to disconnect a do-not-touch cell, so the flag is cleared for the cut.
$inst setDoNotTouch 0
switch $::env(MODE) {
  cut {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
    if {![llength $pins]} {
      puts "$::env(SPARE) has no connected input to cut"
      exit 1
    }
    set iterm [lindex $pins 0]
    set net [[$iterm getNet] getName]
    $iterm disconnect
    $inst setDoNotTouch 1
    puts "cut $::env(SPARE)/[[$iterm getMTerm] getName] from $net"
  }
  touch {
    puts "cleared do-not-touch on $::env(SPARE)"
  }
  default {
    puts "unknown mode $::env(MODE)"
    exit 1
  }
}
write_db $::env(OUT_DATABASE)
