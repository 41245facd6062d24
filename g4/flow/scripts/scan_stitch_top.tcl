set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chain_count 8

# SCAN FLIP-FLOPS BY COLUMN
# Each column's registers stay together. The west column runs from south to north, then
# the channels from west to east. The east side runs along the north channel's east end
# from west to east, down the east column and back along the south channel's east end.
# The west column and the channels share the first chains and the east side the rest, in
# proportion to their registers, so that no chain holds registers of both.
set west_edge [expr {$::env(SCAN_WEST_EDGE) * $micron}]
set east_edge [expr {$::env(SCAN_EAST_EDGE) * $micron}]
set east_column [expr {$::env(SCAN_EAST_COLUMN) * $micron}]
set middle_y [expr {[[$block getDieArea] yMax] / 2}]
set west {}
set middle {}
set north {}
set column {}
set south {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  if {$x < $west_edge} {
    lappend west $entry
  } elseif {$x < $east_edge} {
    lappend middle $entry
  } elseif {$x >= $east_column} {
    lappend column $entry
  } elseif {$y > $middle_y} {
    lappend north $entry
  } else {
    lappend south $entry
  }
}
set west [concat [lsort -integer -index 2 $west] [lsort -integer -index 1 $middle]]
set east [concat [lsort -integer -index 1 $north] [lsort -integer -decreasing -index 2 $column] \
            [lsort -integer -decreasing -index 1 $south]]
set total [expr {[llength $west] + [llength $east]}]
set west_chains [expr {max(1, min($chain_count - 1, int(round($chain_count * [llength $west] / double($total)))))}]
set bands {}
foreach {side chains} [list $west $west_chains $east [expr {$chain_count - $west_chains}]] {
  set count [llength $side]
  for {set part 0} {$part < $chains} {incr part} {
    lappend bands [lrange $side [expr {$part * $count / $chains}] [expr {($part + 1) * $count / $chains - 1}]]
  }
}
puts "scan: $total scan flip-flops in $chain_count chains, [llength $west] west and in the channels on $west_chains, [llength $east] east"

# STITCHING
set scan_en_low "NULL"
# ASAP7's scan flip-flop gives only QN, so each chain inverts at every stage.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lindex $bands $chain]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  # At the top, scan_in already feeds the partitions' chains, which now follow the top's own.
  set partition_pins [$net getITerms]
  foreach iterm $partition_pins {
    $iterm disconnect
  }

  foreach entry $band {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $net
    }
  }

  # The partitions' chains take the top's chain only in shift. With scan_en low they keep
  # scan_in, as the RTL connects them, so that the stitched netlist stays equivalent to it.
  if {[llength $partition_pins]} {
    lassign [[lindex $partition_pins 0] getAvgXY] found pin_x pin_y
    if {$scan_en_low eq "NULL"} {
      set scan_en_net [[$block findBTerm scan_en] getNet]
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] scan_en_low_inv]
      set scan_en_low [odb::dbNet_create $block scan_en_low]
      [$inverter findITerm A] connect $scan_en_net
      [$inverter findITerm Y] connect $scan_en_low
      $inverter setLocation $pin_x $pin_y
      $inverter setPlacementStatus PLACED
    }
    set select [odb::dbInst_create $block [[ord::get_db] findMaster AO22x1_ASAP7_75t_R] "scan_select_$chain"]
    set partition_net [odb::dbNet_create $block "scan_partition_in\[$chain\]"]
    [$select findITerm A1] connect $scan_en_net
    [$select findITerm A2] connect $net
    [$select findITerm B1] connect $scan_en_low
    [$select findITerm B2] connect [$scan_in getNet]
    [$select findITerm Y] connect $partition_net
    $select setLocation $pin_x $pin_y
    $select setPlacementStatus PLACED
    foreach iterm $partition_pins {
      $iterm connect $partition_net
    }
    puts "scan: chain $chain has [llength $band] flip-flops ahead of the partitions"
    continue
  }

  # The RTL ties scan_out low. Where a buffer drives the port from the tie, the buffer
  # now takes the chain, else the port is moved to the chain's last net.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set driver "NULL"
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set driver_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  if {$driver_inst ne "NULL" && [string match BUF* [[$driver_inst getMaster] getName]]} {
    set input [$driver_inst findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    $scan_out disconnect
    $scan_out connect $net
    set tie_net $port_net
  }

  # A tie cell left with no load goes.
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan: chain $chain has [llength $band] flip-flops"
}
