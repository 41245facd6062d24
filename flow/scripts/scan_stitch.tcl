set block [ord::get_db_block]
set chain_count 8

# SCAN FLIP-FLOPS BY LOCATION
# The core is cut into eight bands from south to north, and each band is one chain that
# runs from west to east, so that a chain starts near its scan_in pin.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set total [llength $flops]
puts "scan: $total scan flip-flops in $chain_count chains"

# STITCHING
set scan_en_low "NULL"
# ASAP7's scan flip-flop gives only QN, so each chain inverts at every stage.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set band [lsort -integer -index 1 [lrange $flops $first $last]]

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
