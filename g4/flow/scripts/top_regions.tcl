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
