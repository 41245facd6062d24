# PLACEMENT REGIONS
# Each unit of the top's own logic is held to the boxes of its region from the bus plan
# (TOP_REGIONS, entries NAME:PATTERNS:BOXES with patterns and boxes split by commas and
# semicolons). Regions are inclusive, so repair and clock buffers may still use their room.
# Patterns match names without the database's escapes, and a cell joins the first region
# that names it.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach entry $::env(TOP_REGIONS) {
  lassign [split $entry :] name patterns boxes
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box [split $boxes {;}] {
    lassign [split $box ,] x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] \
      [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern [split $patterns ,] {
      if {[string match $pattern $plain]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "regions: no instance matches $patterns"
  }
  puts "regions: $name holds $members cells"
}

# INPUT CONES
# The gates ahead of a region's registers that match TOP_REGION_CONES carry synthesis names,
# which no pattern can name. They join their register's region, TOP_REGION_CONE_DEPTH gates
# deep, up to the next register, port or partition, where a gate drives nothing else. A
# shared gate, such as the reset's, stays free. Left free, the credit return's input
# gates and the credit release logic were placed in the south channel, 120 to 240 um from
# their stations.
proc join_cone {group inst depth} {
  if {$depth == 0} return
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set gate [$driver getInst]
      set master [$gate getMaster]
      if {[$gate getGroup] ne "NULL" || [$master isBlock] || [$gate isFixed]} continue
      if {[regexp {^(DFF|SDF|ICG|DLL|DHL|TIE)} [$master getName]]} continue
      set shared 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getInst] getGroup] ne $group} {
          set shared 1
        }
      }
      if {$shared || [llength [$net getBTerms]]} continue
      $group addInst $gate
      incr ::cone_cells
      join_cone $group $gate [expr {$depth - 1}]
    }
  }
}

if {[info exists ::env(TOP_REGION_CONES)]} {
  set ::cone_cells 0
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL"} continue
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $::env(TOP_REGION_CONES) {
      if {[string match $pattern $plain]} {
        join_cone $group $inst $::env(TOP_REGION_CONE_DEPTH)
        break
      }
    }
  }
  puts "regions: $::cone_cells gates of the input cones join their registers' regions"
}
