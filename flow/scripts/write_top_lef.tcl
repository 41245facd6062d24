read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set pin_layer [[ord::get_db_tech] findLayer M9]

# SUPPLY PINS
# Every M9 strap of VDD and VSS becomes a shape of its supply pin, where the bumps land.
# The pins are added in this session only, and the database is not written back.
set pins {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bpin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  $bpin setPlacementStatus FIRM
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $pin_layer} {
        continue
      }
      odb::dbBox_create $bpin $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr straps
    }
  }
  if {$straps == 0} {
    puts "FAIL $name has no strap on M9"
    exit 1
  }
  puts "$name: $straps M9 straps as pin shapes"
}

set lef_file $::env(LEF_FILE)
write_abstract_lef -bloat_occupied_layers $lef_file

# M9 OBSTRUCTION
# The writer blocks the whole of M9, pins included, with one box. That box is cut into
# slabs at the x edges of the pins, and each slab keeps what no pin covers, so that M9
# stays blocked everywhere but on the pins.
proc microns {value} {
  return [regsub {\.?0+$} [format %.3f [expr {$value / double($::micron)}]] ""]
}

proc dbu {value} {
  return [expr {round($value * $::micron)}]
}

set handle [open $lef_file]
set lines [split [read $handle] "\n"]
close $handle

set obstruction [lsearch -exact $lines "  OBS"]
set layer [lsearch -start [expr {max($obstruction, 0)}] -regexp $lines {^\s+LAYER M9 ;$}]
set rect [lindex $lines [expr {$layer + 1}]]
if {$obstruction < 0 || $layer < 0 || ![regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $rect -> x0 y0 x1 y1]
    || [string match "*RECT*" [lindex $lines [expr {$layer + 2}]]]} {
  puts "FAIL $lef_file has no single M9 obstruction box to cut"
  exit 1
}
lassign [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]] x0 y0 x1 y1

set edges [list $x0 $x1]
foreach pin $pins {
  lappend edges [lindex $pin 0] [lindex $pin 2]
}
set edges [lsort -integer -unique $edges]
set cut {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set spans {}
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    if {$px0 <= $left && $px1 >= $right} {
      lappend spans [list $py0 $py1]
    }
  }
  set bottom $y0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $bottom} {
      lappend cut "     RECT  [microns $left] [microns $bottom] [microns $right] [microns $low] ;"
    }
    set bottom [expr {max($bottom, $high)}]
  }
  if {$bottom < $y1} {
    lappend cut "     RECT  [microns $left] [microns $bottom] [microns $right] [microns $y1] ;"
  }
}

set lines [lreplace $lines [expr {$layer + 1}] [expr {$layer + 1}] {*}$cut]
set handle [open $lef_file w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "M9 obstruction: [llength $cut] boxes around [llength $pins] pin shapes"
