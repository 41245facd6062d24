set level $::env(LEVEL)
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc pass {text} {
  puts "ok   $text"
}

# Settings of the flow, from the shared configuration and then the level's own. A line
# that ends in a backslash goes on in the next, as in make.
proc setting {name} {
  set value ""
  foreach path $::env(CONFIG_FILES) {
    set file [open $path]
    set text [regsub -all {\\\n\s*} [read $file] " "]
    close $file
    foreach line [split $text "\n"] {
      if {[regexp "^\\s*export\\s+$name\\s*\\+?=\\s*(.*)$" $line -> found]} {
        set value [string trim $found]
      }
    }
  }
  return $value
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { return [expr {$value / $::micron}] }

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# UTILIZATION
# Cells, taps and macros over the core, 56% +-1 in each partition. The rule holds for the
# placed partitions: a filled layout also carries the clock tree and the repair of later
# stages, so its fillers and decaps are left out and its utilization is only reported.
set spare_prefix [setting SPARE_PREFIX]
proc is_spare {inst} {
  expr {$::spare_prefix ne "" && [string equal -length [string length $::spare_prefix] $::spare_prefix [$inst getName]]}
}

set cell_area 0.0
set spare_area 0.0
set macros {}
set cells {}
set spares {}
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr fillers
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
    if {[is_spare $inst]} {
      lappend spares $inst
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$fillers} {
  puts [format "skip utilization %.1f%% of a filled layout, without its %d fillers and decaps" $utilization $fillers]
} elseif {$level ne "top"} {
  if {abs($utilization - 56.0) <= 1.0} {
    pass [format "utilization %.1f%%" $utilization]
  } else {
    fail [format "utilization %.1f%%, not 56%% +-1" $utilization]
  }
}

# SPARE CELLS
# Cells named with SPARE_PREFIX stand in groups, each of the cells of SPARE_GROUP and a
# tie-low cell gNN_tie. They count in the utilization above and are reported apart from the
# function's cells. Every input of a group is on its tie cell's net, which reaches nothing
# else, and every output is open, so no spare switches or joins a chain. A group pushed
# aside by a macro may stand close to its neighbour, so the spacing rule judges the median
# distance from a group to its nearest, which must be within a quarter of SPARE_PITCH, and
# allows no nearest neighbour closer than a quarter pitch or further than 1.5 pitches.
proc kind_of {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} kind
  return $kind
}

# USED SPARES
# USED_SPARES names the list of the spares that an ECO put to use, one line a cell after a
# header, with tab-separated cell, master, group, role, kind, category and, for a flip-flop,
# the cell whose QN is its scan input. A used spare is judged as logic: its inputs leave the
# tie net, and a used flip-flop joins its chain through a scan multiplexer of spare gates.
# Every other spare is judged as above.
set used [dict create]
set used_file [expr {[info exists ::env(USED_SPARES)] ? $::env(USED_SPARES) : ""}]
if {$used_file ne "" && ![file readable $used_file]} {
  fail "the list of used spares $used_file is missing"
} elseif {$used_file ne ""} {
  set file [open $used_file]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set unparsed 0
  if {![string match "cell\tmaster\tgroup\trole\tkind\tcategory*" [lindex $lines 0]]} {
    fail "the list of used spares $used_file has no header line"
  }
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    lassign $fields cell master group role kind category scan_input
    if {[llength $fields] < 6 || $cell eq "" || $master eq "" || $kind eq ""} {
      incr unparsed
      puts "     unparsed line of the list of used spares: $line"
      continue
    }
    dict set used $cell [dict create master $master role $role kind $kind scan_input $scan_input]
  }
  if {$unparsed} {
    fail "$unparsed lines of the list of used spares are not cell, master, group, role, kind, category and scan input"
  } elseif {[dict size $used] == 0} {
    fail "the list of used spares $used_file names no cell"
  }
  if {$spare_prefix eq ""} {
    fail "a list of used spares is given, but SPARE_PREFIX is not set"
  }

  # Cells and masters of the list
  set wrong 0
  set listed_flops 0
  set listed_ties 0
  dict for {cell entry} $used {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      set problem "is missing"
    } elseif {[[$inst getMaster] getName] ne [dict get $entry master]} {
      set problem "is [[$inst getMaster] getName], the list gives [dict get $entry master]"
    } else {
      incr listed_flops [expr {[dict get $entry kind] eq "DFF"}]
      incr listed_ties [expr {[dict get $entry kind] eq "TIE"}]
      continue
    }
    incr wrong
    if {$wrong <= 3} {
      puts "     $cell $problem"
    }
  }
  if {$wrong} {
    fail "$wrong of [dict size $used] cells of the list of used spares are missing or of another master"
  } elseif {[dict size $used]} {
    pass "[dict size $used] cells of the list of used spares with their listed masters, $listed_flops of them flip-flops and $listed_ties tie cells"
  }
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      return [$net getName]
    }
  }
  return ""
}

if {$spare_prefix ne ""} {
  set group_pattern "^[regsub -all {[][{}()*+?.\\^$|]} $spare_prefix {\\&}]g(\[0-9\]+)_"
  set groups [dict create]
  set ungrouped 0
  foreach inst $spares {
    if {[regexp $group_pattern [$inst getName] -> group]} {
      dict lappend groups $group $inst
    } else {
      incr ungrouped
      if {$ungrouped <= 3} {
        puts "     [$inst getName] has the spare prefix but no group number"
      }
    }
  }
  if {$ungrouped} {
    fail "$ungrouped cells named $spare_prefix* belong to no group"
  }

  # Count and kinds
  set kinds [dict create]
  set ties 0
  foreach inst $spares {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      incr ties
    } else {
      dict incr kinds [kind_of $inst]
    }
  }
  set count [expr {[llength $spares] - $ties}]
  set kind_list {}
  foreach kind [lsort [dict keys $kinds]] {
    lappend kind_list "[dict get $kinds $kind] $kind"
  }
  if {[dict size $groups] == 0} {
    fail "no spare cells named $spare_prefix*"
  } else {
    pass [format "%d spare cells and %d tie cells in %d groups, %.2f%% of the core: %s" \
      $count $ties [dict size $groups] [expr {100.0 * $spare_area / $core_area}] [join $kind_list ", "]]
  }

  # Composition of each group
  set expected [lsort [setting SPARE_GROUP]]
  set incomplete 0
  dict for {group members} $groups {
    set found {}
    foreach inst $members {
      if {[$inst getName] ne "${spare_prefix}g${group}_tie"} {
        lappend found [kind_of $inst]
      }
    }
    if {[lsort $found] ne $expected || [$block findInst "${spare_prefix}g${group}_tie"] eq "NULL"} {
      incr incomplete
      if {$incomplete <= 3} {
        puts "     spare group $group holds [lsort $found]"
      }
    }
  }
  if {$expected eq ""} {
    fail "SPARE_GROUP is not set, so the spare groups cannot be judged"
  } elseif {$incomplete} {
    fail "$incomplete of [dict size $groups] spare groups do not hold a tie cell and $expected"
  } elseif {[dict size $groups]} {
    pass "every spare group holds a tie cell and $expected"
  }

  # Ties and open outputs
  set loose 0
  set unlisted {}
  dict for {group members} $groups {
    set tie [$block findInst "${spare_prefix}g${group}_tie"]
    set tie_net NULL
    if {$tie ne "NULL"} {
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie_net [$iterm getNet]
        }
      }
    }
    if {$tie_net eq "NULL"} {
      incr loose
      puts "     spare group $group has no tie net"
      continue
    }
    foreach iterm [$tie_net getITerms] {
      if {[lsearch -exact $members [$iterm getInst]] < 0} {
        incr loose
        if {$loose <= 3} {
          puts "     [[$iterm getInst] getName] [[$iterm getMTerm] getName] is on the tie net of spare group $group"
        }
      }
    }
    foreach inst $members {
      if {$inst eq $tie} continue
      # With a list, a spare that drives a net is in use, so it must be listed.
      if {$used_file ne ""} {
        if {[dict exists $used [$inst getName]]} continue
        set driven [driven_net $inst]
        if {$driven ne ""} {
          lappend unlisted [list [$inst getName] $driven]
          continue
        }
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne $tie_net} {
          set wrong "is not on its group's tie net"
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          set wrong "drives [$net getName]"
        } else {
          continue
        }
        incr loose
        if {$loose <= 3} {
          puts "     [$inst getName] [[$iterm getMTerm] getName] $wrong"
        }
      }
    }
  }
  set unused [expr {$used_file ne "" ? "unused " : ""}]
  if {$loose} {
    fail "$loose ${unused}spare pins are off their tie net or not open"
  } elseif {[dict size $groups]} {
    pass "every ${unused}spare input on its group's tie net, every ${unused}spare output open"
  }
  if {$used_file ne ""} {
    foreach entry [lrange $unlisted 0 2] {
      puts "     [lindex $entry 0] drives [lindex $entry 1]"
    }
    if {[llength $unlisted]} {
      fail "[llength $unlisted] spares drive a net but are missing from the list of used spares"
    } else {
      pass "every spare that drives a net is in the list of used spares"
    }
  }

  # Spacing between neighbouring groups
  set centres {}
  dict for {group members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
      set box [$inst getBBox]
      set x [expr {$x + [um [$box xCenter]]}]
      set y [expr {$y + [um [$box yCenter]]}]
    }
    lappend centres [list $group [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set nearest {}
  foreach centre $centres {
    lassign $centre group x y
    set closest ""
    foreach other $centres {
      lassign $other neighbour u v
      if {$neighbour eq $group} continue
      set distance [expr {hypot($x - $u, $y - $v)}]
      if {$closest eq "" || $distance < [lindex $closest 0]} {
        set closest [list $distance $group $neighbour]
      }
    }
    if {$closest ne ""} {
      lappend nearest $closest
    }
  }
  set pitch [setting SPARE_PITCH]
  if {$pitch eq ""} {
    fail "SPARE_PITCH is not set, so the spacing of spare groups cannot be judged"
  } elseif {[llength $nearest] < 2} {
    fail "[dict size $groups] spare groups, too few to judge their spacing"
  } else {
    set nearest [lsort -real -index 0 $nearest]
    set middle [expr {[llength $nearest] / 2}]
    set median [expr {[llength $nearest] % 2 ? [lindex $nearest $middle 0] :
                      ([lindex $nearest $middle-1 0] + [lindex $nearest $middle 0]) / 2.0}]
    lassign [lindex $nearest 0] closest first second
    lassign [lindex $nearest end] farthest lonely
    set spacing [format "spare groups %.1f um from their nearest neighbour (median, %.1f to %.1f um), pitch %s um" \
      $median $closest $farthest $pitch]
    if {$closest < 0.25 * $pitch} {
      puts [format "     spare groups %s and %s stand %.1f um apart" $first $second $closest]
    }
    if {$farthest > 1.5 * $pitch} {
      puts [format "     spare group %s stands %.1f um from its nearest neighbour" $lonely $farthest]
    }
    if {abs($median - $pitch) > 0.25 * $pitch || $closest < 0.25 * $pitch || $farthest > 1.5 * $pitch} {
      fail $spacing
    } else {
      pass $spacing
    }
  }
}

# MACROS
# Each partition's SRAMs are flush with the north edge of the core, and turn their pin
# edge (west in the LEF) toward the middle of the core. At the top, lanes 0 and 1 are R0
# above the projection partition and lanes 2 and 3 are MX below it.
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  set box [$inst getBBox]
  if {$level eq "top"} {
    set master [[$inst getMaster] getName]
    set expected R0
    if {$master eq "cfr_lane" && [regexp {([0-9]+)$} $name -> lane] && $lane >= 2} {
      set expected MX
    }
  } else {
    set expected [expr {([$box xMin] + [$box xMax]) / 2 < $core_middle ? "MY" : "R0"}]
    if {abs([$box yMax] - [$core yMax]) > 0.048 * $micron} {
      fail "$name is not flush with the north edge of the core"
    }
  }
  if {$orientation eq $expected} {
    pass "$name is $orientation"
  } else {
    fail "$name is $orientation, not $expected"
  }
}

# KEEP-OUTS
# No cell stands within the macro halo of the configuration.
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
if {$level eq "top"} {
  set halo_x 0
  set halo_y 0
}
set crowded 0
foreach inst $macros {
  set box [$inst getBBox]
  set x_min [expr {[$box xMin] - $halo_x * $micron}]
  set x_max [expr {[$box xMax] + $halo_x * $micron}]
  set y_min [expr {[$box yMin] - $halo_y * $micron}]
  set y_max [expr {[$box yMax] + $halo_y * $micron}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x_min && [$cell_box xMin] < $x_max && [$cell_box yMax] > $y_min && [$cell_box yMin] < $y_max} {
      incr crowded
      if {$crowded <= 3} {
        puts "     [$cell getName] lies within the halo of [$inst getName]"
      }
    }
  }
}
if {$crowded == 0} {
  pass "no cell within $halo_x x $halo_y um of a macro"
} else {
  fail "$crowded cells within $halo_x x $halo_y um of a macro"
}

# PLACEMENT REGIONS
# Each unit of TOP_REGIONS (NAME:PATTERNS:BOXES, patterns split by commas and boxes, each
# x1,y1,x2,y2 in um, by semicolons) holds every placed cell whose name without the
# database's escapes matches one of its patterns inside the union of its boxes. A cell that
# the patterns of several units match belongs to the first of them. Regions are inclusive,
# so other cells may stand in them as well.
proc subtract {pieces cut} {
  lassign $cut u1 v1 u2 v2
  set left {}
  foreach piece $pieces {
    lassign $piece x1 y1 x2 y2
    if {$u2 <= $x1 || $u1 >= $x2 || $v2 <= $y1 || $v1 >= $y2} {
      lappend left $piece
      continue
    }
    if {$u1 > $x1} { lappend left [list $x1 $y1 $u1 $y2] }
    if {$u2 < $x2} { lappend left [list $u2 $y1 $x2 $y2] }
    set middle_x1 [expr {max($x1, $u1)}]
    set middle_x2 [expr {min($x2, $u2)}]
    if {$v1 > $y1} { lappend left [list $middle_x1 $y1 $middle_x2 $v1] }
    if {$v2 < $y2} { lappend left [list $middle_x1 $v2 $middle_x2 $y2] }
  }
  return $left
}

set claimed [dict create]
foreach entry [setting TOP_REGIONS] {
  set fields [split $entry :]
  set region_boxes {}
  foreach box [split [lindex $fields 2] {;}] {
    set corners [split $box ,]
    if {[llength $corners] != 4} {
      set region_boxes {}
      break
    }
    set scaled {}
    foreach value $corners {
      if {![string is double -strict $value]} {
        set scaled {}
        break
      }
      lappend scaled [expr {round($value * $micron)}]
    }
    if {[llength $scaled] != 4} {
      set region_boxes {}
      break
    }
    lappend region_boxes $scaled
  }
  lassign $fields name patterns
  if {[llength $fields] != 3 || $patterns eq "" || [llength $region_boxes] == 0} {
    fail "TOP_REGIONS entry $entry is not NAME:PATTERN\[,PATTERN\]:x1,y1,x2,y2\[;x1,y1,x2,y2\]"
    continue
  }
  set members 0
  set outside {}
  foreach inst $cells {
    if {![$inst isPlaced]} continue
    set plain [string map {\\ {}} [$inst getName]]
    if {[dict exists $claimed $plain]} continue
    set matched 0
    foreach pattern [split $patterns ,] {
      if {[string match $pattern $plain]} {
        set matched 1
        break
      }
    }
    if {!$matched} continue
    dict set claimed $plain $name
    incr members
    set box [$inst getBBox]
    set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    foreach region_box $region_boxes {
      set pieces [subtract $pieces $region_box]
    }
    if {[llength $pieces]} {
      set distance ""
      foreach region_box $region_boxes {
        lassign $region_box x1 y1 x2 y2
        set dx [expr {max($x1 - [$box xCenter], 0, [$box xCenter] - $x2)}]
        set dy [expr {max($y1 - [$box yCenter], 0, [$box yCenter] - $y2)}]
        if {$distance eq "" || hypot($dx, $dy) < $distance} {
          set distance [expr {hypot($dx, $dy)}]
        }
      }
      lappend outside [list [um $distance] $plain [um [$box xMin]] [um [$box yMin]]]
    }
  }

  # The cells furthest out first, those whose centre is inside but not the whole cell last.
  foreach cell [lrange [lsort -real -decreasing -index 0 $outside] 0 2] {
    lassign $cell distance plain x y
    if {$distance > 0} {
      puts [format "     %s at (%.3f, %.3f) is %.3f um outside region %s" $plain $x $y $distance $name]
    } else {
      puts [format "     %s at (%.3f, %.3f) is partly outside region %s" $plain $x $y $name]
    }
  }
  set boxes_text [expr {[llength $region_boxes] == 1 ? "box" : "[llength $region_boxes] boxes"}]
  if {$members == 0} {
    fail "no placed cell matches the patterns of region $name"
  } elseif {[llength $outside]} {
    fail "[llength $outside] of $members cells of region $name are outside its $boxes_text"
  } else {
    pass "$members cells of region $name inside its $boxes_text"
  }
}

# PIN SIDES
proc side_of {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

switch $level {
  lane {
    set sides {beam_in_* west ant_in_* west beam_out_* east ant_out_* east peak_* south coef_* south}
  }
  projection {
    set sides {peak0_* north coef0_* north peak1_* north coef1_* north
               peak2_* south coef2_* south peak3_* south coef3_* south cfg_* west}
  }
  top {
    set sides {beam_* west ant_* east}
  }
}
foreach {pattern side} $sides {
  set wrong 0
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    incr count
    if {[side_of $bterm] ne $side} {
      incr wrong
    }
  }
  if {$count == 0} {
    fail "no port matches $pattern"
  } elseif {$wrong} {
    fail "$wrong of $count $pattern pins are not on the $side edge"
  } else {
    pass "$count $pattern pins on the $side edge"
  }
}

# FEEDTHROUGHS
# Each fed-through bit leaves a lane at the height where it enters, so that the wire to the
# next lane crosses the channel straight: beam_in_X and beam_out_X, ant_in_data[i] and
# ant_out_data[64+i].
if {$level eq "lane"} {
  set pairs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^beam_in_(.*)$} $name -> field]} {
      lappend pairs $name beam_out_$field
    } elseif {[regexp {^ant_in_data\[(\d+)\]$} $name -> bit]} {
      lappend pairs $name "ant_out_data\[[expr {$bit + 64}]\]"
    }
  }
  set offset 0
  set worst 0.0
  foreach {in out} $pairs {
    set out_term [$block findBTerm $out]
    if {$out_term eq "NULL"} {
      fail "$in has no feedthrough output $out"
      continue
    }
    set in_box [[$block findBTerm $in] getBBox]
    set out_box [$out_term getBBox]
    set distance [expr {abs([um [expr {[$in_box yCenter] - [$out_box yCenter]}]])}]
    if {$distance > 0.001} {
      incr offset
      set worst [expr {max($worst, $distance)}]
    }
  }
  if {[llength $pairs] == 0} {
    fail "no fed-through pins"
  } elseif {$offset} {
    fail [format "%d of %d fed-through outputs are off their input's height, up to %.3f um" $offset [expr {[llength $pairs] / 2}] $worst]
  } else {
    pass "[expr {[llength $pairs] / 2}] fed-through outputs at their input's height"
  }
}

# The peak and coefficient pins of a lane stand in the middle third of its south edge.
if {$level eq "lane"} {
  set third [expr {[$die dx] / 3.0}]
  foreach bterm [$block getBTerms] {
    if {![string match peak_* [$bterm getName]] && ![string match coef_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    if {[$box xMin] < $third || [$box xMax] > 2 * $third} {
      fail "[$bterm getName] is outside the middle third of the south edge"
    }
  }
}

# PINS OF A REFERENCE LEF
# With REFERENCE_LEF in the environment, the level keeps the width of the reference's macro
# and every pin on its south, west and east edges, on the same layer with the same shape at
# the same place from the die's lower left corner. The north edge may move, so its pins
# are free.
proc reference_pins {path name} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set inside 0
  set size {}
  set pins [dict create]
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set inside [expr {$macro eq $name}]
      continue
    }
    if {!$inside} continue
    if {$pin eq ""} {
      if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
        set size [list $width $height]
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set use SIGNAL
        set shapes {}
      } elseif {[regexp {^\s*END\s+(\S+)} $line -> ending] && $ending eq $name} {
        break
      }
      continue
    }
    regexp {^\s*USE\s+(\S+)\s*;} $line -> use
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      lappend shapes [list $layer $x1 $y1 $x2 $y2]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> ending] && $ending eq $pin} {
      if {$use ni {POWER GROUND}} {
        dict set pins $pin $shapes
      }
      set pin ""
    }
  }
  return [list $size $pins]
}

# A shape as its layer and corners in database units, from the die's lower left corner.
proc shape_key {layer x1 y1 x2 y2} {
  return [list $layer [expr {round($x1 * $::micron)}] [expr {round($y1 * $::micron)}] \
    [expr {round($x2 * $::micron)}] [expr {round($y2 * $::micron)}]]
}

proc bterm_shapes {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set shapes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  return [lsort $shapes]
}

set reference_lef [expr {[info exists ::env(REFERENCE_LEF)] ? $::env(REFERENCE_LEF) : ""}]
if {$reference_lef ne "" && ![file readable $reference_lef]} {
  fail "the reference LEF $reference_lef is missing"
} elseif {$reference_lef ne ""} {
  lassign [reference_pins $reference_lef [$block getName]] size pins
  if {[llength $size] != 2 || [dict size $pins] == 0} {
    fail "the reference LEF $reference_lef has no macro [$block getName] with a size and pins"
  } else {
    set width [lindex $size 0]
    set width_key [expr {round($width * $micron)}]
    if {[$die dx] == $width_key} {
      pass [format "width %.3f um as in the reference" [um [$die dx]]]
    } else {
      fail [format "width %.3f um, the reference's is %.3f um" [um [$die dx]] $width]
    }

    # Reference pins on the south, west and east edges.
    set held [dict create]
    dict for {pin shapes} $pins {
      set keys {}
      set edge 0
      foreach shape $shapes {
        set key [shape_key {*}$shape]
        lappend keys $key
        lassign $key layer x1 y1 x2 y2
        if {$x1 <= 0 || $x2 >= $width_key || $y1 <= 0} {
          set edge 1
        }
      }
      if {$edge} {
        dict set held $pin [lsort $keys]
      }
    }
    set moved 0
    set seen [dict create]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set side [side_of $bterm]
      if {[dict exists $held $name]} {
        dict set seen $name 1
        if {[bterm_shapes $bterm] eq [dict get $held $name]} continue
        set problem "is not where the reference has it"
      } elseif {$side in {south west east}} {
        set problem "is on the $side edge but not in the reference"
      } else {
        continue
      }
      incr moved
      if {$moved <= 3} {
        set box [$bterm getBBox]
        puts [format "     %s at (%.3f, %.3f) %s" $name [um [expr {[$box xMin] - [$die xMin]}]] \
          [um [expr {[$box yMin] - [$die yMin]}]] $problem]
      }
    }
    set missing [expr {[dict size $held] - [dict size $seen]}]
    if {$missing} {
      fail "$missing pins of the reference's south, west and east edges are missing"
    }
    if {$moved} {
      fail "$moved pins on the south, west and east edges differ from the reference"
    } elseif {$missing == 0} {
      pass "[dict size $held] pins on the south, west and east edges where the reference has them"
    }
  }
}

# ROUTING LAYERS
# Partitions route on M1 to M6 and bring their supply out on M6, the top routes up to M7.
set top_layer [expr {$level eq "top" ? "M7" : "M6"}]
set configured [setting MAX_ROUTING_LAYER]
if {$configured eq $top_layer} {
  pass "routing up to $configured"
} else {
  fail "MAX_ROUTING_LAYER is $configured, not $top_layer"
}
set highest [[[ord::get_db] getTech] findLayer $top_layer]
set too_high 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$highest getRoutingLevel]} {
        incr too_high
      }
    }
  }
}
if {$level ne "top"} {
  if {$too_high} {
    fail "$too_high pin shapes above $top_layer"
  } else {
    pass "every pin on $top_layer or below"
  }
}

# SCAN CHAINS
# Eight chains from scan_in[k] to scan_out[k], through every flip-flop once. At the top
# each chain ends at the first partition's scan_in[k]. Spare flip-flops are tied off and
# stay out of the chains, so the spare cells are left out here. A used spare flip-flop is a
# register, so it must be on a chain.
set flops 0
set plain 0
set used_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[is_spare $inst]} {
    if {[dict exists $used [$inst getName]] && [string match DFF* $master]} {
      incr used_flops
    }
    continue
  }
  if {[string match SDFH* $master]} {
    incr flops
  } elseif {[string match DFF* $master]} {
    incr plain
  }
}
if {$plain} {
  fail "$plain flip-flops are not scan flip-flops"
}

# Scan multiplexers of used spares
# A used spare flip-flop (DFFHQNx1) takes D = ~(write & data | keep & q | scan_en & scan_in)
# from a scan NAND of scan_en and the scan input, a next NAND of the hold and scan terms, and
# an AOI21 whose B is the next NAND. A NAND may be an OAI21 with A2 on the tie-low net or an
# AOI21 with B on it. Each NAND master is given with its live inputs and its tied one.
set nand_pins {NAND2x1 {{A B} {}} OAI21x1 {{A1 B} A2} AOI21x1 {{A1 A2} B}}
set scan_enables [dict create]
if {$used_file ne ""} {
  foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]] && [$inst findITerm SE] ne "NULL" && [[$inst findITerm SE] getNet] ne "NULL"} {
      dict set scan_enables [[[$inst findITerm SE] getNet] getName] 1
    }
  }
}

proc pin_net_name {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

proc tied_low {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The used spare of a kind that a net drives on one of the given pins; NAND takes the live
# inputs of the load's master.
proc used_load {net kind pins} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![dict exists $::used [$inst getName]] || [dict get $::used [$inst getName] kind] ne $kind} continue
    set allowed $pins
    if {$kind eq "NAND" && [dict exists $::nand_pins [kind_of $inst]]} {
      set allowed [lindex [dict get $::nand_pins [kind_of $inst]] 0]
    }
    if {[[$iterm getMTerm] getName] in $allowed} {
      return $inst
    }
  }
  return "NULL"
}

# From an input of a used NAND: the flip-flop behind it, a problem, or nothing where the NAND
# is no scan NAND (no live input on scan_en).
proc scan_stage {iterm} {
  set inst [$iterm getInst]
  set name [$inst getName]
  set pin [[$iterm getMTerm] getName]
  if {[dict get $::used $name kind] ne "NAND" || ![dict exists $::nand_pins [kind_of $inst]]} {
    return {NULL {}}
  }
  lassign [dict get $::nand_pins [kind_of $inst]] live tied
  set enables {}
  foreach input $live {
    if {[dict exists $::scan_enables [pin_net_name $inst $input]]} {
      lappend enables $input
    }
  }
  if {[llength $enables] == 0} {
    return {NULL {}}
  }
  if {$pin ni $live} {
    return [list NULL "$name, which takes the chain on $pin, where it must be tied low"]
  }
  if {$pin in $enables} {
    return [list NULL "$name, which takes the chain on its scan_en input $pin"]
  }
  foreach input $tied {
    if {![tied_low $inst $input]} {
      return [list NULL "$name, whose $input is off the tie-low net"]
    }
  }
  set next [used_load [output_net $inst] NAND {}]
  if {$next eq "NULL"} {
    return [list NULL "$name, which drives no next NAND"]
  }
  foreach input [lindex [dict get $::nand_pins [kind_of $next]] 1] {
    if {![tied_low $next $input]} {
      return [list NULL "[$next getName], whose $input is off the tie-low net"]
    }
  }
  set gate [used_load [output_net $next] AOI B]
  if {$gate eq "NULL"} {
    return [list NULL "[$next getName], which drives no AOI21 on B"]
  }
  set flop [used_load [output_net $gate] DFF D]
  if {$flop eq "NULL"} {
    return [list NULL "[$gate getName], which drives no used flip-flop on D"]
  }
  return [list $flop {}]
}

# The next flip-flop of a chain, through the buffers and inverters that placement and
# repair put on the way. With a list of used spares, an SI comes before a scan NAND at the
# same depth, and a scan NAND that the chain cannot pass is kept in stage_problem.
proc next_flop {net} {
  set ::stage_problem ""
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    set entries {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[dict exists $::used [$inst getName]]} {
          lappend entries $iterm
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    foreach iterm $entries {
      lassign [scan_stage $iterm] flop problem
      if {$flop ne "NULL"} {
        return $flop
      }
      if {$problem ne ""} {
        set ::stage_problem $problem
      }
    }
    set nets $further
  }
  return "NULL"
}

# Whether a net reaches a port or a partition pin, through buffers and inverters. At the
# top it also passes a chain's select gate ahead of the first partition, from the gate's
# chain input A2 (A1 is scan_en; B1 and B2 carry scan_in with scan_en low).
proc reaches {net name} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} { return 1 }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq $name} { return 1 }
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|HB)} $master] || ([string match AO22* $master] && $pin eq "A2")} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  return 0
}

set chained [expr {$flops + $used_flops}]
set what [expr {$used_flops ? "scan and used spare flip-flops" : "scan flip-flops"}]
set stitched 0
set chains 0
set behind [dict create]
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or open"
    continue
  }
  set net [$port getNet]
  set length 0
  set previous ""
  while {$length <= $chained} {
    set next [next_flop $net]
    if {$next eq "NULL"} break
    incr length
    dict set behind [$next getName] $previous
    set previous [$next getName]
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
  set end [expr {$level eq "top" ? "scan_in\[$chain\]" : "scan_out\[$chain\]"}]
  if {$stage_problem ne ""} {
    fail "chain $chain stops at the scan multiplexer of $stage_problem"
  } elseif {$length == 0} {
    fail "chain $chain has no flip-flop"
  } elseif {![reaches $net $end]} {
    fail "chain $chain does not end at $end"
  } else {
    incr chains
    set stitched [expr {$stitched + $length}]
  }
}
if {$chains == 8 && $stitched == $chained && $flops > 0} {
  pass "8 chains through $chained $what"
} else {
  fail "$chains chains through $stitched of $chained $what"
}

# Each used flip-flop must follow the scan input that the list gives.
if {$used_file ne ""} {
  set astray 0
  set listed 0
  dict for {cell entry} $used {
    if {[dict get $entry kind] ne "DFF"} continue
    incr listed
    if {![dict exists $behind $cell]} {
      set problem "is on no chain"
    } elseif {[dict get $behind $cell] ne [dict get $entry scan_input]} {
      set problem "follows [dict get $behind $cell], the list gives [dict get $entry scan_input]"
    } else {
      continue
    }
    incr astray
    if {$astray <= 3} {
      puts "     $cell $problem"
    }
  }
  puts "     chains of [join $lengths {, }] flip-flops"
  if {$astray} {
    fail "$astray of $listed used spare flip-flops are not on a chain behind their listed scan input"
  } else {
    pass "$listed used spare flip-flops on their chains, each behind its listed scan input"
  }
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
