set platform $::env(FLOW_HOME)/platforms/asap7
set rcx_rules $platform/rcx_patterns.rules

# LIBRARIES
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ROUTING LAYERS
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# NETLIST QUERIES
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Repeaters are the buffers and inverters that the flow added. Synthesis names its own
# cells by number, and those count as logic.
proc is_repeater {inst} {
  return [expr {[regexp {^(BUF|INV|HB)[0-9x]} [[$inst getMaster] getName]] && ![regexp {^_[0-9]+_$} [$inst getName]]}]
}

proc is_buffer {inst} {
  return [expr {[is_repeater $inst] && ![regexp {^INV} [[$inst getMaster] getName]]}]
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

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc load_iterms {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

proc output_net {inst} {
  return [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
}

proc input_net {inst} {
  return [[lindex [signal_iterms $inst INPUT] 0] getNet]
}

proc loads_within {net members} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [load_iterms $net] {
    if {![dict exists $members [[$iterm getInst] getName]]} {
      return 0
    }
  }
  return 1
}

proc instances_named {prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [string map {\\ ""} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  return $found
}

# A register is a sequential cell that is no partition and no clock gate, whose output
# reaches clock pins through the tree's buffers.
proc is_register {inst} {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return 0
  }
  set nets {}
  foreach iterm [signal_iterms $inst OUTPUT] {
    lappend nets [$iterm getNet]
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach load [load_iterms $net] {
      if {[$load getSigType] eq "CLOCK"} {
        return 0
      }
      if {[regexp {^(BUF|INV|HB)[0-9x]} [[[$load getInst] getMaster] getName]]} {
        lappend nets [output_net [$load getInst]]
      }
    }
  }
  return 1
}

# GROUPS
# Each station moves with the gates before its D pins that serve it alone, and with the
# repeaters between its own cells.
proc grow_group {registers} {
  set members [dict create]
  foreach register $registers {
    dict set members [$register getName] $register
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [dict values $members] {
      foreach iterm [signal_iterms $inst INPUT] {
        if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] ne "D"} {
          continue
        }
        set driver [driver_inst [$iterm getNet]]
        if {$driver eq "" || [dict exists $members [$driver getName]] || [[$driver getMaster] isSequential] ||
            [[$driver getMaster] isBlock] || [is_repeater $driver]} {
          continue
        }
        set private 1
        foreach output [signal_iterms $driver OUTPUT] {
          set private [expr {$private && [loads_within [$output getNet] $members]}]
        }
        if {$private} {
          dict set members [$driver getName] $driver
          set grown 1
        }
      }
      foreach output [signal_iterms $inst OUTPUT] {
        foreach load [load_iterms [$output getNet]] {
          set repeater [$load getInst]
          if {![dict exists $members [$repeater getName]] && [is_repeater $repeater] &&
              [loads_within [output_net $repeater] $members]} {
            dict set members [$repeater getName] $repeater
            set grown 1
          }
        }
      }
    }
  }
  return $members
}

# Buffer chains that feed a group's data pins and nothing else: the old wire into it,
# taken out so that the new distance is buffered afresh.
proc input_chains {members {register_pins {D SI}}} {
  set chain [dict create]
  foreach inst [dict values $members] {
    foreach iterm [signal_iterms $inst INPUT] {
      if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] ni $register_pins} {
        continue
      }
      set net [$iterm getNet]
      while {[set driver [driver_inst $net]] ne "" && ![dict exists $members [$driver getName]] && [is_buffer $driver] &&
             [loads_within $net [dict merge $members $chain]]} {
        dict set chain [$driver getName] $driver
        set net [input_net $driver]
      }
    }
  }
  return $chain
}

set stations {}
foreach index {0 1 2} {
  lappend stations station$index [instances_named "u_credit_return.stage\[$index\]"]
}
set groups [dict create]
foreach {name registers} [concat $stations [list east_reset [instances_named u_output_merge.rst_n_east]]] {
  if {[llength $registers] == 0} {
    error "eco: no registers for $name"
  }
  dict set groups $name [grow_group $registers]
}

# TARGETS
# Columns and channels come from the die and the partitions. The west and east columns
# lie between the die's edges and the partitions, the channels between the rows of
# partitions.
set die [$block getDieArea]
set west_edge [expr {[$die xMin] / $micron}]
set east_edge [expr {[$die xMax] / $micron}]
set partitions_west $east_edge
set partitions_east $west_edge
set partition_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set partitions_west [expr {min($partitions_west, [$box xMin] / $micron)}]
  set partitions_east [expr {max($partitions_east, [$box xMax] / $micron)}]
  lappend partition_rows [list [expr {[$box yMin] / $micron}] [expr {[$box yMax] / $micron}]]
}
set west_column [expr {($west_edge + $partitions_west) / 2}]
set east_column [expr {($partitions_east + $east_edge) / 2}]
set channels {}
set top 0.0
foreach row [lsort -real -index 0 $partition_rows] {
  if {[lindex $row 0] - $top > 1.0} {
    lappend channels [list $top [lindex $row 0]]
  }
  set top [expr {max($top, [lindex $row 1])}]
}
puts "eco: columns x < $partitions_west and x > $partitions_east um, channels $channels"

# The release logic drives the head of the old wire into station 0, and the crossing's
# channel is the one that holds that wire's repeaters.
set old_wire [input_chains [dict get $groups station0] D]
set release {}
set crossing {}
foreach repeater [dict values $old_wire] {
  set driver [driver_inst [input_net $repeater]]
  if {![dict exists $old_wire [$driver getName]]} {
    lappend release [center $driver]
  }
  lappend crossing [center $repeater]
}
set crossing_y [lindex [mean $crossing] 1]
puts [format "eco: old wire into station 0, %d repeaters at y = %.2f um" [dict size $old_wire] $crossing_y]
foreach channel $channels {
  if {$crossing_y >= [lindex $channel 0] && $crossing_y <= [lindex $channel 1]} {
    set crossing_channel $channel
  }
}
if {![info exists crossing_channel]} {
  error "eco: the old wire into station 0 runs in no channel"
}

set counter {}
foreach inst [instances_named u_slot_issue.credits] {
  lappend counter [center $inst]
}

set reset_loads {}
foreach iterm [signal_iterms [lindex [dict values [dict get $groups east_reset]] 0] OUTPUT] {
  set nets [list [$iterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach load [load_iterms $net] {
      if {[is_buffer [$load getInst]]} {
        lappend nets [output_net [$load getInst]]
      } elseif {[[$load getMTerm] getName] ne "SI"} {
        lappend reset_loads [center [$load getInst]]
      }
    }
  }
}

puts [format "eco: release logic at (%.2f, %.2f), credit counter at (%.2f, %.2f), reset loads of the east register at (%.2f, %.2f)" \
  {*}[mean $release] {*}[mean $counter] {*}[mean $reset_loads]]
set targets [dict create \
  station0 [list $east_column [lindex [mean $release] 1]] \
  station1 [list [expr {($west_edge + $east_edge) / 2}] [expr {([lindex $crossing_channel 0] + [lindex $crossing_channel 1]) / 2}]] \
  station2 [list $west_column [lindex [mean $counter] 1]] \
  east_reset [list $east_column [lindex [mean $reset_loads] 1]]]

# A group that lies within a few rows of its target stays where it is.
set near_um 5.0
set moving [dict create]
foreach {name members} $groups {
  set registers {}
  foreach inst [dict values $members] {
    if {[[$inst getMaster] isSequential]} {
      lappend registers [center $inst]
    }
  }
  set offset [distance [mean $registers] [dict get $targets $name]]
  puts [format "eco: %s target (%.2f, %.2f), %d cells, %.1f um away" $name {*}[dict get $targets $name] [dict size $members] $offset]
  if {$offset > $near_um} {
    dict set moving $name $members
  }
}

# TIMING REPORT
# Worst setup at SS and hold at FF into each group's registers and out of them.
set report [open $::env(REPORT_FILE) w]
proc path_slack {delay corner args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -path_delay $delay -corner $corner -group_path_count 10000 -endpoint_path_count 1] {
    if {$worst eq "" || [$path slack] < $worst} {
      set worst [$path slack]
    }
  }
  return [expr {$worst eq "" ? "none" : [sta::format_time $worst 1]}]
}

proc report_groups {label} {
  foreach {name members} $::groups {
    set registers {}
    foreach inst [dict values $members] {
      if {[[$inst getMaster] isSequential]} {
        lappend registers [$inst getName]
      }
    }
    set data_pins {}
    foreach register $registers {
      lappend data_pins {*}[get_pins $register/D] {*}[get_pins $register/SI]
    }
    set line [format "%s %s" $label $name]
    foreach {delay corner} {max slow min fast} {
      append line " into_[expr {$delay eq "max" ? "setup" : "hold"}] [path_slack $delay $corner -to $data_pins]"
      append line " from_[expr {$delay eq "max" ? "setup" : "hold"}] [path_slack $delay $corner -from [get_cells $registers]]"
    }
    puts "eco: $line"
    puts $::report $line
  }
}

proc extract_and_report {label spef} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set line $label
  foreach corner {slow fast} {
    append line [format " setup_%s %.1f tns_%s %.1f hold_%s %.1f" $corner [worst_slack -max -corner $corner] \
      $corner [total_negative_slack -max -corner $corner] $corner [worst_slack -min -corner $corner]]
  }
  puts "eco: $line"
  puts $::report $line
  report_groups $label
}

# BEFORE
extract_and_report before $::env(REPORT_FILE).before.spef
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $::env(REPORT_FILE).before_setup
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $::env(REPORT_FILE).before_hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_FILE).before_limits

# EDITS
# The incremental session of the global router follows every edit until it is closed.
global_route -start_incremental
if {[info exists ::env(GLOBAL_ROUTE_ONLY)]} {
  estimate_parasitics -global_routing
  puts [format "eco: global_route_start setup_slow %.1f hold_fast %.1f" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
  report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $::env(REPORT_FILE).start_setup
}
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
set touched [dict create]
set removed [dict create]
set moved [dict create]
set clock_cells [dict create]

proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc touch_new_cells {} {
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} {
      foreach iterm [concat [signal_iterms $inst INPUT] [signal_iterms $inst OUTPUT]] {
        touch [$iterm getNet]
      }
    }
  }
}

proc remove_buffer {inst} {
  set input [input_net $inst]
  set output [output_net $inst]
  foreach load [load_iterms $output] {
    $load disconnect
    $load connect $input
  }
  dict set ::removed [$inst getName] [[$inst getMaster] getName]
  touch $input
  [lindex [signal_iterms $inst INPUT] 0] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# OLD WIRES
# A buffer chain into a group is taken out where it leads away from the new place, that
# is where its driver is nearer to the target than the chain's last buffer. A chain that
# leads toward the target stays, and only its last net grows.
foreach {name members} $moving {
  set target [dict get $targets $name]
  set chains [input_chains $members]
  foreach buffer_name [dict keys $chains] {
    set last [dict get $chains $buffer_name]
    if {[dict exists $removed $buffer_name] || ![loads_within [output_net $last] $members]} {
      continue
    }
    set chain [list $last]
    while {[dict exists $chains [[set driver [driver_inst [input_net [lindex $chain end]]]] getName]]} {
      lappend chain $driver
    }
    set away [expr {[distance [center $driver] $target] < [distance [center $last] $target]}]
    puts [format "eco: chain of %d buffers into %s from %s %s" [llength $chain] $name [$driver getName] [expr {$away ? "taken out" : "kept"}]]
    if {$away} {
      foreach inst $chain {
        remove_buffer $inst
      }
    }
  }
}

# MOVES
set moving_cells [dict create]
foreach {name members} $moving {
  set moving_cells [dict merge $moving_cells $members]
}
foreach {name members} $moving {
  lassign [dict get $targets $name] x y
  foreach inst [dict values $members] {
    set from [center $inst]
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $micron - [$master getWidth] / 2.0)}] [expr {round($y * $micron - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    dict set moved [$inst getName] [list [$master getName] $from]
    foreach iterm [concat [signal_iterms $inst INPUT] [signal_iterms $inst OUTPUT]] {
      touch [$iterm getNet]
    }
  }
}

# TREE PINS
# A moved cell's pins on a buffer tree (scan enable, reset) join a net of the same tree and
# polarity that reaches within a few microns of the new place. Failing that, they join a
# net of the opposite polarity that is nearer than their own by as much again, through a
# new inverter beside that net's driver, and else keep their own net, which repair then
# buffers. No pin takes a port's own net, which keeps its port buffer.
#
# A clock pin always takes the nearest leaf that already clocks registers, so that it stays
# on the ungated clock. Where that leaf reaches no nearer than the same few microns, the
# moved registers get a copy of the leaf's buffer, placed beside it on the same input net.
# A long stub on the leaf itself, or on its input net, slowed the clock of the output
# FIFO's control registers by 20 ps, and their paths are the top's closest.
set nearby_um 20.0
set tree_inverter INVx2_ASAP7_75t_R
set far_clocks [dict create]
set inverted [dict create]
proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|HB)[0-9x]} [[$inst getMaster] getName]]
}

proc tree_nets {net} {
  while {[set driver [driver_inst $net]] ne "" && [is_tree_cell $driver]} {
    set net [input_net $driver]
  }
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net polarity
    lappend found $net $polarity
    foreach load [load_iterms $net] {
      set inst [$load getInst]
      if {[is_tree_cell $inst]} {
        set flip [regexp {^INV} [[$inst getMaster] getName]]
        lappend queue [list [output_net $inst] [expr {$polarity ^ $flip}]]
      }
    }
  }
  return $found
}

proc clocks_registers {net} {
  foreach load [load_iterms $net] {
    if {[$load getSigType] eq "CLOCK" && [is_register [$load getInst]] && ![dict exists $::moving_cells [[$load getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc reach {net target} {
  set nearest ""
  foreach iterm [$net getITerms] {
    if {[dict exists $::moving_cells [[$iterm getInst] getName]]} {
      continue
    }
    set gap [distance [center [$iterm getInst]] $target]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
    }
  }
  return $nearest
}

foreach {name members} $moving {
  set target [dict get $targets $name]
  foreach inst [dict values $members] {
    foreach iterm [signal_iterms $inst INPUT] {
      set net [$iterm getNet]
      set driver [driver_inst $net]
      if {$driver eq "" || ![is_tree_cell $driver] || [loads_within $net $moving_cells]} {
        continue
      }
      set clock [expr {[$iterm getSigType] eq "CLOCK"}]
      set own_polarity ""
      set branches [tree_nets $net]
      foreach {branch polarity} $branches {
        if {$branch eq $net} {
          set own_polarity $polarity
        }
      }
      set best $net
      set best_reach [reach $net $target]
      set own_reach $best_reach
      set opposite ""
      foreach {branch polarity} $branches {
        if {[llength [$branch getBTerms]] > 0 || ($clock && ![clocks_registers $branch])} {
          continue
        }
        set gap [reach $branch $target]
        if {$gap eq ""} {
          continue
        }
        if {$polarity != $own_polarity} {
          if {!$clock && ($opposite eq "" || $gap < $opposite_reach)} {
            set opposite $branch
            set opposite_reach $gap
          }
        } elseif {($clock || $gap < $nearby_um) && ($best_reach eq "" || $gap < $best_reach)} {
          set best $branch
          set best_reach $gap
        }
      }
      if {!$clock && $best eq $net && $opposite ne "" && $opposite_reach < $own_reach - $nearby_um} {
        dict lappend inverted [$opposite getName] $iterm
        continue
      }
      if {$clock && $best_reach > $nearby_um} {
        dict lappend far_clocks [$best getName] $iterm
        continue
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        touch $net
        touch $best
        puts [format "eco: %s/%s from %s to %s (%.1f um)" [$inst getName] [[$iterm getMTerm] getName] [$net getName] [$best getName] $best_reach]
        if {$clock} {
          dict lappend clock_cells [[driver_inst $net] getName] "[$net getName] loses [$inst getName]"
          dict lappend clock_cells [[driver_inst $best] getName] "[$best getName] gains [$inst getName]"
        }
      }
    }
  }
}

set copies 0
foreach {leaf_name iterms} $far_clocks {
  set leaf [$block findNet $leaf_name]
  set leaf_buffer [driver_inst $leaf]
  set parent [input_net $leaf_buffer]
  set copy [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_eco_$copies]
  set copy_net [odb::dbNet_create $block clknet_eco_$copies]
  incr copies
  $copy_net setSigType CLOCK
  [$copy findITerm [[[lindex [signal_iterms $leaf_buffer INPUT] 0] getMTerm] getName]] connect $parent
  [$copy findITerm [[[lindex [signal_iterms $leaf_buffer OUTPUT] 0] getMTerm] getName]] connect $copy_net
  $copy setLocation {*}[$leaf_buffer getLocation]
  $copy setPlacementStatus PLACED
  touch $parent
  touch $copy_net
  dict lappend clock_cells [$copy getName] "copy of [$leaf_buffer getName] on [$parent getName]"
  dict lappend clock_cells [[driver_inst $parent] getName] "[$parent getName] gains [$copy getName]"
  foreach iterm $iterms {
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $copy_net
    touch $net
    dict lappend clock_cells [[driver_inst $net] getName] "[$net getName] loses [[$iterm getInst] getName]"
    dict lappend clock_cells [$copy getName] "[$copy_net getName] gains [[$iterm getInst] getName]"
    puts [format "eco: %s/CLK from %s to %s, a copy of %s" [[$iterm getInst] getName] [$net getName] [$copy_net getName] [$leaf_buffer getName]]
  }
}

set inverters 0
foreach {branch_name iterms} $inverted {
  set branch [$block findNet $branch_name]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $tree_inverter] eco_inverter$inverters]
  set inverter_net [odb::dbNet_create $block eco_inverter_net$inverters]
  incr inverters
  foreach mterm [[$inverter getMaster] getMTerms] {
    switch [$mterm getIoType] {
      INPUT {[$inverter findITerm [$mterm getName]] connect $branch}
      OUTPUT {[$inverter findITerm [$mterm getName]] connect $inverter_net}
    }
  }
  $inverter setLocation {*}[[driver_inst $branch] getLocation]
  $inverter setPlacementStatus PLACED
  touch $branch
  touch $inverter_net
  foreach iterm $iterms {
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $inverter_net
    touch $net
    puts [format "eco: %s/%s from %s to %s, inverted from %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$net getName] [$inverter_net getName] $branch_name]
  }
}

global_connect

# LOAD ISOLATION
# A moved pin on a net whose driver and other loads stay behind is fed by a buffer of its
# own beside that driver, so that the new wire is no load on the old net.
set isolation_buffer BUFx2_ASAP7_75t_R
set isolated [dict create]
foreach {name members} $moving {
  foreach inst [dict values $members] {
    foreach iterm [signal_iterms $inst INPUT] {
      set net [$iterm getNet]
      set driver [driver_inst $net]
      if {[$iterm getSigType] eq "CLOCK" || $driver eq "" || [dict exists $moving_cells [$driver getName]] ||
          [loads_within $net $moving_cells] || [reach $net [dict get $targets $name]] < $nearby_um} {
        continue
      }
      dict lappend isolated [list [$net getName] $name] "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach {key pins} $isolated {
  lassign $key net_name name
  set net [$block findNet $net_name]
  insert_buffer -buffer_cell $isolation_buffer -load_pins [get_pins $pins] \
    -location [center [driver_inst $net]] -buffer_name eco_isolation -net_name eco_isolation_net
  touch $net
  puts "eco: isolation buffer for $pins on $net_name"
}

# Repeaters that the rewiring left without loads go too.
set idle 1
while {$idle} {
  set idle 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [load_iterms $net]] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [driver_inst $net]
    if {$driver ne "" && [is_buffer $driver]} {
      dict set removed [$driver getName] [[$driver getMaster] getName]
      touch [input_net $driver]
      [lindex [signal_iterms $driver INPUT] 0] disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      dict unset touched $name
      set idle 1
    }
  }
}

# REPAIR
# Only the touched nets are open to repair: every other net is marked dont_touch for its
# length, and the cells keep their footprints. The cells that stay are locked from here to
# the legal placement, because the repair's own placement of its buffers shifted two
# neighbours in the east column by a site.
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $moved [$inst getName]] && [dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held_cells $inst
  }
}
touch_new_cells
estimate_parasitics -placement
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design -match_cell_footprint
foreach net $held_nets {
  $net setDoNotTouch 0
}

touch_new_cells

# LEGAL PLACEMENT
# Only the moved and the new cells are legalized.
detailed_placement
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# GLOBAL ROUTE
global_route -end_incremental -congestion_report_file $::env(REPORT_FILE).congestion
estimate_parasitics -global_routing
set line global_route
foreach corner {slow fast} {
  append line [format " setup_%s %.1f hold_%s %.1f" $corner [worst_slack -max -corner $corner] $corner [worst_slack -min -corner $corner]]
}
puts "eco: $line"
puts $report $line
report_groups global_route
if {[info exists ::env(GLOBAL_ROUTE_ONLY)]} {
  report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $::env(REPORT_FILE).global_route_setup
  close $report
  exit
}

# DETAILED ROUTE
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORT_FILE).drc

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# AFTER
extract_and_report after $::env(REPORT_FILE).after.spef
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $::env(REPORT_FILE).after_setup
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $::env(REPORT_FILE).after_hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_FILE).after_limits
write_db $::env(ECO_DATABASE)

# CHANGED CELLS
foreach name [lsort -dictionary [dict keys $moved]] {
  lassign [dict get $moved $name] master from
  set inst [$block findInst $name]
  set line [format "moved %s %s (%.2f, %.2f) to (%.2f, %.2f)" $name $master {*}$from {*}[center $inst]]
  puts "eco: $line"
  puts $report $line
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [[$inst getMaster] getName]} {
    set line "resized $name [dict get $start_cells $name] to [[$inst getMaster] getName]"
    puts "eco: $line"
    puts $report $line
  }
}
foreach name [lsort -dictionary [dict keys $removed]] {
  set line "removed $name [dict get $removed $name]"
  puts "eco: $line"
  puts $report $line
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set line [format "added %s %s (%.2f, %.2f) on %s" [$inst getName] [[$inst getMaster] getName] {*}[center $inst] [[output_net $inst] getName]]
  puts "eco: $line"
  puts $report $line
}
foreach name [lsort -dictionary [dict keys $clock_cells]] {
  set line "clock $name [join [dict get $clock_cells $name] {, }]"
  puts "eco: $line"
  puts $report $line
}
close $report
