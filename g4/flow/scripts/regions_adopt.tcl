# CELLS INSIDE THE REGIONS
# The detailed placer keeps every cell outside a group out of its region. Repair and port
# buffers that global placement and resizing left inside a region join its group, so that
# they are legalized where they stand. So do cells left over a partition within 40 um of a
# region, as the placer would else push them past the region, up to 100 um from their loads.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reach [expr {40 * $micron}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getBBox]
  }
}
set boxes {}
foreach group [$block getGroups] {
  foreach box [[$group getRegion] getBoundaries] {
    lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc box_distance {x y x1 y1 x2 y2} {
  set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
  set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
  return [expr {$dx + $dy}]
}

set adopted 0
set over_partitions 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  set over 0
  foreach box $partitions {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set over 1
      break
    }
  }
  set nearest "NULL"
  set nearest_distance [expr {$over ? $reach : 1}]
  foreach entry $boxes {
    lassign $entry group x1 y1 x2 y2
    set distance [box_distance $x $y $x1 $y1 $x2 $y2]
    if {$distance < $nearest_distance} {
      set nearest $group
      set nearest_distance $distance
    }
  }
  if {$nearest ne "NULL"} {
    $nearest addInst $inst
    incr adopted
    incr over_partitions $over
  }
}
puts "regions: $adopted cells join the groups, $over_partitions of them from over a partition"
