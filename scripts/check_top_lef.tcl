set supplies {VDD POWER VSS GROUND}
set failures 0

proc judge {ok text} {
  puts "[expr {$ok ? {ok  } : {FAIL}}] $text"
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  return [regsub {\.?0+$} [format %.3f [expr {$value / double($::micron)}]] ""]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc shifted {box dx dy} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

# ROUTED STRAPS
read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set design [$block getName]
set layer [[ord::get_db_tech] findLayer M9]
foreach {name use} $supplies {
  set boxes {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  dict set straps $name [lsort -integer -index 0 $boxes]
  judge [llength $boxes] "$name has [llength $boxes] M9 straps in the routed $design"
}
ord::clear

# TRIAL PARENT
# The LEF on its own, with the technology, as the chip reads it. The parent places the
# block once, off its origin, and draws its own M9 strap of the right supply over every
# strap of the routed top.
read_lef $::env(TECH_LEF)
read_lef $::env(LEF_FILE)
set db [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL $::env(LEF_FILE) has no macro $design"
  exit 1
}
set layer [[$db getTech] findLayer M9]
set parent [odb::dbBlock_create [odb::dbChip_create $db] trial]
set inst [odb::dbInst_create $parent $master u_top]
set dx [expr {40 * $micron}]
set dy [expr {30 * $micron}]
$inst setLocation $dx $dy
$inst setPlacementStatus PLACED

set obstruction {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq $layer} {
    lappend obstruction [shifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $dx $dy]
  }
}

# SUPPLY PINS
# Each of the parent's straps must lie exactly on one M9 shape of its own supply's pin and
# clear of the M9 obstruction, and the pin must have no M9 shape besides.
set all_shapes {}
foreach {name use} $supplies {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    judge 0 "$name is no pin of $design"
    continue
  }
  judge [expr {[$mterm getSigType] eq $use}] "$name is a pin with USE $use[expr {[$mterm getSigType] eq $use ? "" : ", not [$mterm getSigType]"}]"
  set net [odb::dbNet_create $parent $name]
  $net setSpecial
  $net setSigType $use
  set iterm [$inst findITerm $name]
  $iterm connect $net
  $iterm setSpecial

  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $layer} {
        lappend shapes [shifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $dx $dy]
      }
    }
  }
  lappend all_shapes {*}$shapes

  set routed [dict get $straps $name]
  set swire [odb::dbSWire_create $net ROUTED]
  set landing {}
  set missing {}
  set covered {}
  foreach strap $routed {
    set strap [shifted $strap $dx $dy]
    odb::dbSBox_create $swire $layer {*}$strap STRIPE
    if {$strap ni $shapes} {
      lappend missing [microns [expr {([lindex $strap 0] + [lindex $strap 2]) / 2 - $dx}]]
    }
    lappend landing $strap
  }
  foreach box [lsort -unique [concat $landing $shapes]] {
    foreach blocked $obstruction {
      if {[overlaps $box $blocked]} {
        lappend covered [microns [expr {([lindex $box 0] + [lindex $box 2]) / 2 - $dx}]]
        break
      }
    }
  }
  set centres [lmap strap $routed {microns [expr {([lindex $strap 0] + [lindex $strap 2]) / 2}]}]
  set spans [lsort -unique [lmap strap $routed {format "y = %s to %s" [microns [lindex $strap 1]] [microns [lindex $strap 3]]}]]
  set extra [expr {[llength $shapes] - [llength $routed] + [llength $missing]}]
  judge [llength $shapes] "$name has [llength $shapes] pin shapes on M9"
  if {$missing eq {} && $extra == 0} {
    judge 1 "$name pin shapes on M9 match the [llength $routed] straps of the routed $design at x = [join $centres {, }], [join $spans {, }]"
  } else {
    set found {}
    if {$missing ne {}} {
      lappend found "no pin shape on the strap at x = [join $missing {, }]"
    }
    if {$extra} {
      lappend found "$extra pin shapes on no strap"
    }
    judge 0 "$name pin shapes on M9 do not match the [llength $routed] straps of the routed $design: [join $found {, and }]"
  }
  if {$covered eq {}} {
    judge 1 "$name pin shapes on M9 are clear of the M9 obstruction"
  } else {
    judge 0 "$name straps or pin shapes lie under the M9 obstruction at x = [join [lsort -real -unique $covered] {, }]"
  }
}

# OBSTRUCTION ELSEWHERE
# The M9 obstruction and the supply pins together must cover the whole outline, swept in
# slabs between the x edges of every box.
set outline [shifted [list 0 0 [$master getWidth] [$master getHeight]] $dx $dy]
lassign $outline ox0 oy0 ox1 oy1
set boxes [concat $obstruction $all_shapes]
set edges [list $ox0 $ox1]
foreach box $boxes {
  lappend edges {*}[lmap x [list [lindex $box 0] [lindex $box 2]] {expr {min(max($x, $ox0), $ox1)}}]
}
set edges [lsort -integer -unique $edges]
set open {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set top $oy0
  foreach box [lsort -integer -index 1 $boxes] {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $left && $x1 >= $right && $y0 <= $top} {
      set top [expr {max($top, $y1)}]
    }
  }
  if {$top < $oy1} {
    lappend open "x = [microns [expr {$left - $dx}]] to [microns [expr {$right - $dx}]]"
  }
}
judge [expr {$open eq {}}] "M9 is blocked or a supply pin over the whole outline[expr {$open eq {} ? "" : ", but open at [join [lrange $open 0 4] {, }]"}]"

if {$failures} {
  puts "top LEF: failed, $failures findings"
  exit 1
}
puts "top LEF: $::env(LEF_FILE) passes in the trial parent"
