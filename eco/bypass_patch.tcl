# Registers by their RTL name, without the suffix that synthesis appends. The database
# escapes the brackets of a name that is no bus.
array set register {}
foreach inst $start_cells {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> name]} {
    set register($name) $inst
  }
}

proc register_inst {name} {
  if {![info exists ::register($name)]} {
    error "register $name is not in the database"
  }
  return $::register($name)
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# NEW REGISTERS
# Of the master in flop_master, named as synthesis names them from the patched RTL, so that
# the equivalence checks pair them.
set new_flops {}
foreach {port name} {
  bypass0 {u_config.bypass[0]$_DFFE_PP_}
  bypass1 {u_config.bypass[1]$_DFFE_PP_}
  record_bypass0 {record_bypass[0]$_DFFE_PP_}
  record_bypass1 {record_bypass[1]$_DFFE_PP_}
} {
  set inst [odb::dbInst_create $block $flop_master [string map {[ \\[ ] \\]} $name]]
  lappend new_flops $inst
  set flop_of($port) $inst
}

# PATCH PORTS
# Each port of the patch netlist joins a net of the database: a register's inverted output,
# the old input net of a register that the patch feeds, or a new register's input.
array set port_net {}
foreach {port name} {
  reset_qn reset in_token_qn in_token in_config_qn in_config in_broadcast_qn in_broadcast
  in_lane_qn[0] in_lane[0] in_lane_qn[1] in_lane[1] strap_qn[0] strap[0] strap_qn[1] strap[1]
  in_target_qn[0] in_target[0] in_target_qn[1] in_target[1]
  in_data_qn[0] in_data[0] in_data_qn[1] in_data[1]
  in_slot_qn[0] in_slot[0] in_slot_qn[1] in_slot[1] in_slot_qn[2] in_slot[2]
  record_valid_qn u_peak_detector.record_valid second_record_qn u_peak_detector.second_record
} {
  set port_net($port) [pin_net [register_inst $name] QN]
}
for {set bit 0} {$bit < 8} {incr bit} {
  set port_net(in_address_qn\[$bit\]) [pin_net [register_inst "in_address\[$bit\]"] QN]
}
foreach bit {0 1} {
  set port_net(bypass_qn\[$bit\]) [pin_net $flop_of(bypass$bit) QN]
  set port_net(record_bypass_qn\[$bit\]) [pin_net $flop_of(record_bypass$bit) QN]
  set port_net(bypass_d\[$bit\]) [pin_net $flop_of(bypass$bit) D]
  set port_net(record_bypass_d\[$bit\]) [pin_net $flop_of(record_bypass$bit) D]
}

# The masked record bits are hit (tail bit 18), index and set (tail bits 12 to 0).
set fed {}
foreach bit {0 1} {
  lappend fed "arm_d\[$bit\]" "arm_new_d\[$bit\]" "u_canceller.u_queue.arm\[$bit\]"
}
foreach {port tail} {0 0 1 1 2 2 3 3 4 4 5 5 6 6 7 7 8 8 9 9 10 10 11 11 12 12 13 18} {
  lappend fed "tail_d\[$port\]" "tail_new_d\[$port\]" "u_peak_scaler.u_record_buffer.tail\[$tail\]"
}
set changed_nets {}
foreach {old_port new_port name} $fed {
  set inst [register_inst $name]
  set iterm [$inst findITerm D]
  set old_net [$iterm getNet]
  set new_net [odb::dbNet_create $block "eco_bypass_[string map {[ _ ] {} . _} $name]_d"]
  $iterm disconnect
  $iterm connect $new_net
  set port_net($old_port) $old_net
  set port_net($new_port) $new_net
  lappend changed_nets $old_net
  puts "eco: [$inst getName] D now from [$new_net getName], was [$old_net getName]"
}

# PATCH CELLS
source $::env(PATCH_CELLS)
set new_cells {}
foreach cell $patch_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch cell master $master_name is not in the libraries"
  }
  set inst [odb::dbInst_create $block $master "eco_bypass[string trim $name _]"]
  lappend new_cells $inst
  foreach {pin net_name} $pins {
    if {[info exists port_net($net_name)]} {
      set net $port_net($net_name)
    } elseif {[regexp {^_[0-9]+_$} $net_name]} {
      set net [$block findNet "eco_bypass_net[string trim $net_name _]"]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_bypass_net[string trim $net_name _]"]
      }
    } else {
      error "patch port $net_name has no net in the database"
    }
    [$inst findITerm $pin] connect $net
  }
}
foreach {name net} [array get port_net] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    error "patch port $name joins nothing on [$net getName]"
  }
}
