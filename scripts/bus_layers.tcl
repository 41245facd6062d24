read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# BUSES
# A bus is named by the partition pins and top ports that it joins. Its nets run from those
# pins through any buffers and inverters to the next logic cell, register or partition.
# The credit return has no such pins: its east-to-west wire carries the release logic's
# output into the first station, so it is taken as the stations' whole input cone (cone:),
# back through logic as well to the registers and ports that feed it.
set buses {
  beat_west       {u_lane0/beam_in_* u_lane2/beam_in_*}
  beat_lanes      {u_lane1/beam_in_* u_lane3/beam_in_*}
  antenna_lanes   {u_lane1/ant_in_data* u_lane3/ant_in_data*}
  antenna_east    {u_lane1/ant_out_* u_lane3/ant_out_*}
  peak            {u_projection/peak*}
  coefficient     {u_projection/coef*}
  matrix_writes   {u_projection/cfg_*}
  credit_return   {cone:u_credit_return.stage*/D u_credit_return.stage*/QN}
  beam_stream     {beam_*}
  antenna_stream  {ant_*}
  scan_chains     {u_lane*/scan_in* u_lane*/scan_out* u_projection/scan_in* u_projection/scan_out* scan_in* scan_out*}
  scan_enable     {scan_en}
}
# EXTRA_BUSES adds buses in the same form, to try the check on a broken name.
if {[info exists ::env(EXTRA_BUSES)]} {
  lappend buses {*}$::env(EXTRA_BUSES)
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)[0-9x]} [[$inst getMaster] getName]]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

# PIN TRACE
# An input pin of a partition or an output port is followed back to its driver, an output
# pin or an input port forward to its loads, through every repeater on the way. A cone
# goes back through logic too, up to registers, partitions and ports.
proc follow {net toward} {
  upvar nets nets repeaters repeaters visited visited
  if {[dict exists $visited "[$net getName] $toward"]} {
    return
  }
  dict set visited "[$net getName] $toward" 1
  dict set nets [$net getName] $net
  if {$toward in {driver cone}} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      if {[is_repeater $inst]} {
        dict set repeaters [$inst getName] [$master getName]
      } elseif {$toward ne "cone" || [$master isBlock] || [$master isSequential]} {
        continue
      }
      foreach input [signal_iterms $inst INPUT] {
        follow [$input getNet] $toward
      }
    }
  } else {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [is_repeater $inst]} {
        dict set repeaters [$inst getName] [[$inst getMaster] getName]
        foreach output [signal_iterms $inst OUTPUT] {
          follow [$output getNet] loads
        }
      }
    }
  }
}

# Pins that match one pattern, as pairs of net and direction of the trace.
proc seeds_of {pattern} {
  set block [ord::get_db_block]
  set found {}
  set cone [regsub {^cone:} $pattern "" pattern]
  if {[regexp {^(.*)/([^/]*)$} $pattern -> inst_pattern pin_pattern]} {
    foreach inst [$block getInsts] {
      if {![string match $inst_pattern [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match $pin_pattern [[$iterm getMTerm] getName]]} {
          continue
        }
        if {$cone} {
          lappend found $net cone
        } else {
          lappend found $net [expr {[$iterm getIoType] eq "INPUT" ? "driver" : "loads"}]
        }
      }
    }
  } else {
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || ![string match $pattern [$bterm getName]]} {
        continue
      }
      lappend found $net [expr {[$bterm getIoType] eq "INPUT" ? "loads" : "driver"}]
    }
  }
  return $found
}

# LAYER LENGTHS
# Centre-line length of every routed segment of a net, by layer, in database units.
# Patches and vias add no length.
set decoder [odb::dbWireDecoder]
proc layer_lengths {net} {
  global decoder
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  $decoder begin $wire
  set layer ""
  set last ""
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION - $::odb::dbWireDecoder_SHORT - $::odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set last ""
      } \
      $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        }
        set last $point
      } \
      $::odb::dbWireDecoder_VIA - $::odb::dbWireDecoder_TECH_VIA {
        if {$opcode == $::odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        set top [[$via getTopLayer] getName]
        set layer [expr {$layer eq $top ? [[$via getBottomLayer] getName] : $top}]
      }
  }
  return $lengths
}

# REPORT
set report [open $::env(REPORT_FILE) w]
puts $report "# $::env(DATABASE), lengths in um"
puts $report "bus pins nets repeaters [join $layers { }] total longest_net longest"
set details {}
set failures 0
foreach {bus patterns} $buses {
  set nets [dict create]
  set repeaters [dict create]
  set visited [dict create]
  set pins 0
  set missing {}
  foreach pattern $patterns {
    set seeds [seeds_of $pattern]
    if {[llength $seeds] == 0} {
      lappend missing $pattern
    }
    foreach {net toward} $seeds {
      incr pins
      follow $net $toward
    }
  }
  if {[dict size $nets] == 0 || [llength $missing] > 0} {
    puts $report "FAIL $bus: no nets at [join $missing {, }]"
    incr failures
    continue
  }

  set totals [dict create]
  set longest_name ""
  set longest 0
  foreach name [lsort -dictionary [dict keys $nets]] {
    set lengths [layer_lengths [dict get $nets $name]]
    set sum 0
    dict for {layer length} $lengths {
      dict incr totals $layer $length
      incr sum $length
    }
    if {$sum > $longest} {
      set longest $sum
      set longest_name $name
    }
  }

  # Repeaters by the step that added them, as their names tell (hold, load_slew, wire and
  # the like), and by cell. Inverters that synthesis placed behind a register's inverted
  # output keep its numbered names and are counted apart.
  set steps [dict create]
  set cells [dict create]
  foreach {inst master} $repeaters {
    if {[regexp {^_[0-9]+_$} $inst]} {
      dict incr steps synthesis
    } else {
      dict incr steps [regsub {_?[0-9]+$} $inst ""]
      dict incr cells $master
    }
  }
  set added [expr {[dict size $repeaters] - ([dict exists $steps synthesis] ? [dict get $steps synthesis] : 0)}]
  set row [list $bus $pins [dict size $nets] $added]
  set sum 0
  foreach layer $layers {
    set length [expr {[dict exists $totals $layer] ? [dict get $totals $layer] : 0}]
    incr sum $length
    lappend row [format %.1f [expr {$length / $micron}]]
  }
  lappend row [format %.1f [expr {$sum / $micron}]] $longest_name [format %.1f [expr {$longest / $micron}]]
  puts $report [join $row " "]

  foreach {label counts} [list by_step $steps by_cell $cells] {
    set items {}
    foreach key [lsort [dict keys $counts]] {
      lappend items "$key [dict get $counts $key]"
    }
    lappend details "# repeaters of $bus $label: [expr {[llength $items] ? [join $items {, }] : {none}}]"
  }
}
foreach line $details {
  puts $report $line
}
close $report

if {$failures > 0} {
  puts "bus layers: $failures buses without nets"
  exit 1
}
