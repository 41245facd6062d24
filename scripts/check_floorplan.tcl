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

# Settings of the flow, from the shared configuration and then the level's own.
proc setting {name} {
  set value ""
  foreach path $::env(CONFIG_FILES) {
    set file [open $path]
    foreach line [split [read $file] "\n"] {
      if {[regexp "^\\s*export\\s+$name\\s*\\+?=\\s*(.*)$" $line -> found]} {
        set value [string trim $found]
      }
    }
    close $file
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
set cell_area 0.0
set macros {}
set cells {}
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
# each chain ends at the first partition's scan_in[k].
set flops 0
set plain 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
  } elseif {[string match DFF* $master]} {
    incr plain
  }
}
if {$plain} {
  fail "$plain flip-flops are not scan flip-flops"
}
# The next flip-flop of a chain, through the buffers and inverters that placement and
# repair put on the way.
proc next_flop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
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

set stitched 0
set chains 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or open"
    continue
  }
  set net [$port getNet]
  set length 0
  while {$length <= $flops} {
    set next [next_flop $net]
    if {$next eq "NULL"} break
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set end [expr {$level eq "top" ? "scan_in\[$chain\]" : "scan_out\[$chain\]"}]
  if {$length == 0} {
    fail "chain $chain has no flip-flop"
  } elseif {![reaches $net $end]} {
    fail "chain $chain does not end at $end"
  } else {
    incr chains
    set stitched [expr {$stitched + $length}]
  }
}
if {$chains == 8 && $stitched == $flops && $flops > 0} {
  pass "8 chains through $flops scan flip-flops"
} else {
  fail "$chains chains through $stitched of $flops scan flip-flops"
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
