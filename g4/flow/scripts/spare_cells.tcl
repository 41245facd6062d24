# SPARE CELLS
# Groups of spare cells for a metal-only change after tape-out, added after global placement,
# when the chains are stitched, so that no spare flip-flop joins one. Each group holds the
# cells of SPARE_GROUP and a tie-low cell that ties every input of the group: data, clock
# and enable alike, so that the flip-flops never switch and every output stays open.
# Groups stand about SPARE_PITCH apart in each box of SPARE_BOXES (x1,y1,x2,y2 in um, the
# core by default), in a grid that is a single line along a box narrower than the pitch. A point inside a macro moves sideways out of it. Every spare cell is
# named SPARE_PREFIX, the group's number and its own, and is marked do-not-touch, so that
# repair leaves it as it is. The hook runs inside a procedure, so shared values are global. Detailed placement then legalizes the groups where they stand.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set kinds $::env(SPARE_GROUP)
set pitch $::env(SPARE_PITCH)
set flavour R
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$flavour]

set core [$block getCoreArea]
set core_box [join [list [expr {[$core xMin] / double($micron)}] [expr {[$core yMin] / double($micron)}] \
                         [expr {[$core xMax] / double($micron)}] [expr {[$core yMax] / double($micron)}]] ,]
set boxes [expr {[info exists ::env(SPARE_BOXES)] && $::env(SPARE_BOXES) ne "" ? $::env(SPARE_BOXES) : [list $core_box]}]

# Macros and partitions, each with a 1 um margin.
set ::spare_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_keepouts [list [expr {[$box xMin] / double($micron) - 1.0}] [expr {[$box yMin] / double($micron) - 1.0}] \
                           [expr {[$box xMax] / double($micron) + 1.0}] [expr {[$box yMax] / double($micron) + 1.0}]]
  }
}

# The width of a group's row of cells, in um.
set ::spare_group_width 0.0
foreach kind [concat $kinds TIELOx1] {
  set master [$db findMaster ${kind}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "spare cells: no master ${kind}_ASAP7_75t_$flavour"
  }
  set ::spare_group_width [expr {$::spare_group_width + [$master getWidth] / double($micron)}]
}

# A point whose group row would overlap a keep-out moves to the nearer side of it.
proc free_point {x y} {
  foreach box $::spare_keepouts {
    lassign $box x1 y1 x2 y2
    if {$y >= $y1 && $y <= $y2 && $x + $::spare_group_width / 2 >= $x1 && $x - $::spare_group_width / 2 <= $x2} {
      if {$x - $x1 < $x2 - $x} {
        set x [expr {$x1 - $::spare_group_width / 2 - 0.5}]
      } else {
        set x [expr {$x2 + $::spare_group_width / 2 + 0.5}]
      }
    }
  }
  return [list $x $y]
}

set points {}
foreach box $boxes {
  lassign [split $box ,] x1 y1 x2 y2
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  set across [expr {max(1, int(round($width / $pitch)))}]
  set up [expr {max(1, int(round($height / $pitch)))}]
  for {set j 0} {$j < $up} {incr j} {
    for {set i 0} {$i < $across} {incr i} {
      set x [expr {$x1 + ($i + 0.5) * $width / $across}]
      set y [expr {$y1 + ($j + 0.5) * $height / $up}]
      lappend points [free_point $x $y]
    }
  }
}

# GROUPS
set group 0
set count 0
foreach point $points {
  lassign $point x y
  set tie [odb::dbInst_create $block $tie_master [format "%sg%02d_tie" $prefix $group]]
  set tie_net [odb::dbNet_create $block [format "%sg%02d_tie_lo" $prefix $group]]
  [$tie findITerm L] connect $tie_net
  set cell_x [expr {$x - $::spare_group_width / 2}]
  set members [list $tie]
  set index 0
  foreach kind $kinds {
    set master [$db findMaster ${kind}_ASAP7_75t_$flavour]
    set inst [odb::dbInst_create $block $master [format "%sg%02d_%d_%s" $prefix $group $index [string tolower $kind]]]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    lappend members $inst
    incr index
  }
  foreach inst $members {
    $inst setLocation [expr {round($cell_x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set cell_x [expr {$cell_x + [[$inst getMaster] getWidth] / double($micron)}]
    incr count
  }
  incr group
}
global_connect
puts "spare cells: $group groups, $count cells with their tie cells, prefix $prefix, pitch $pitch um"
