set db [ord::get_db]
set step $::env(ECO_STEP)

# DESIGN
# budget and layout start from the routed 2.0 lane with its spare cells. netlist adds the
# same gates, under the names that layout used, to the 2.0 synthesis netlist, which has no
# spares and no scan chains.
if {$step eq "netlist"} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design cfr_lane
} else {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_db $::env(DATABASE)
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "eco: FAIL, $message"
  exit 1
}

# Register names keep the escaped brackets of the netlist, as in u_config.pulse_select\[0\].
proc find_register {name bit suffix} {
  set full "$name\\\[$bit\\\]$suffix"
  set inst [$::block findInst $full]
  if {$inst eq "NULL"} {
    fail "no cell $full"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_inst {net} {
  set iterm [driver $net]
  if {$iterm eq ""} {
    fail "net [$net getName] has no driving cell"
  }
  return [$iterm getInst]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_register {inst} {
  return [regexp {^(SDFH|DFFH)} [master_of $inst]]
}

# TAPS
# The select registers of 2.0 are enable registers, mapped to an AO32 ahead of each:
# D = load & ~reset & data | q & ~load, where load is the register-2 write or reset. The
# arming copies have D = hold & q | arming & select. The nets are found from the registers,
# and their structure is checked first.
set select_even [list]
set arm_even [list]
foreach bit {0 1 2} {
  lappend select_even [find_register u_config.pulse_select $bit {$_DFFE_PP_}]
  lappend arm_even [find_register u_canceller.u_queue.arm_select $bit {$_DFFE_PP_}]
}
set select_mux [driver_inst [pin_net [lindex $select_even 0] D]]
set arm_mux [driver_inst [pin_net [lindex $arm_even 0] D]]
foreach inst [list $select_mux $arm_mux] {
  if {![string match AO32x* [master_of $inst]]} {
    fail "[$inst getName] is [master_of $inst], where the 2.0 lane has an AO32"
  }
}
set load_even [pin_net $select_mux A1]
set load_mux [driver_inst $load_even]
if {![string match AO32x* [master_of $load_mux]]} {
  fail "the register-2 load is driven by [master_of $load_mux], where the 2.0 lane has an AO32"
}

set tap [dict create]
dict set tap load_even $load_even
dict set tap register_write [pin_net $load_mux A1]
dict set tap reset_n [pin_net $select_mux A2]
foreach bit {0 1 2} {
  set mux [driver_inst [pin_net [lindex $select_even $bit] D]]
  dict set tap data_$bit [pin_net $mux A3]
}
foreach bit {0 1 2 3} {
  dict set tap address_n_$bit [pin_net [find_register in_address $bit {$_DFF_P_}] QN]
}
dict set tap hold [pin_net $arm_mux A1]
dict set tap arming [pin_net $arm_mux B2]
dict set tap select_even_qn [pin_net [lindex $select_even 0] QN]
dict set tap arm_even_qn [pin_net [lindex $arm_even 0] QN]
dict set tap clock_config [pin_net [lindex $select_even 0] CLK]
dict set tap clock_queue [pin_net [lindex $arm_even 0] CLK]
if {$step eq "netlist"} {
  dict set tap scan_en [[$block findBTerm scan_en] getNet]
} else {
  dict set tap scan_en [pin_net [lindex $select_even 0] SE]
}
dict for {name net} $tap {
  puts "eco: tap $name = [$net getName]"
}

# BANK 1 SELECT LOADS
# Each load of an arming copy is judged by the generator registers that it reaches within
# three cells. Loads of antenna 2k+1's bank alone move to the new copy, with their polarity;
# a buffer or inverter that feeds both banks is walked through.
proc reach {inst depth} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set other [$load getInst]
      if {[is_register $other]} {
        lappend found [$other getName]
      } elseif {$depth > 0} {
        set found [concat $found [reach $other [expr {$depth - 1}]]]
      }
    }
  }
  return [lsort -unique $found]
}

proc banks {registers} {
  set kinds {}
  foreach name $registers {
    if {[regexp {antenna.?\[(\d)\\?\]\.u_bank} $name -> antenna]} {
      lappend kinds bank$antenna
    } else {
      lappend kinds other
    }
  }
  return [lsort -unique $kinds]
}

proc bank_loads {net inverted} {
  set moves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} continue
    set kinds [banks [reach $inst 2]]
    if {$kinds eq "bank1"} {
      lappend moves [list $iterm $inverted]
    } elseif {[lsearch $kinds bank1] >= 0} {
      if {[regexp {^INVx} [master_of $inst]]} {
        set moves [concat $moves [bank_loads [pin_net $inst Y] [expr {!$inverted}]]]
      } elseif {[regexp {^BUFx} [master_of $inst]]} {
        set moves [concat $moves [bank_loads [pin_net $inst Y] $inverted]]
      } else {
        fail "[$inst getName] ([master_of $inst]) feeds bank 1 and $kinds"
      }
    }
  }
  return $moves
}

set bank_moves [dict create]
foreach bit {0 1 2} {
  set moves [bank_loads [pin_net [lindex $arm_even $bit] QN] 1]
  dict set bank_moves $bit $moves
  set true_count 0
  foreach move $moves {
    if {![lindex $move 1]} {
      incr true_count
    }
  }
  puts "eco: bank 1 select loads of bit $bit: [llength $moves], [expr {[llength $moves] - $true_count}] of them inverted"
}

# FUNCTION
# Three odd select registers, written by register 2 or 4 and cleared by reset, and their
# arming copies. A spare flip-flop gives only QN, so each stores the inverse of its next
# state, and QN is the register's value. Its D is ~(write & data | keep & q | scan_en & scan_in),
# so with scan_en high a new stage passes its scan input on without inversion.
# Each role: name, kind, anchor ("select", "arm" or "loads"), logical pins.
set roles {
  {address_2      INV  select {a address_n_2}}
  {address_high_n NAND select {a register_write b address_2}}
  {address_low    NAND select {a address_n_1 b address_n_0}}
  {decode_4       NOR  select {a address_high_n b address_low}}
  {keep_odd_n     AOI  select {a decode_4 b address_n_3 c load_even}}
  {load_odd       INV  select {a keep_odd_n}}
  {keep_odd       NOR  select {a scan_en b load_odd}}
  {write_odd_n    NAND select {a reset_n b load_odd}}
  {write_odd      NOR  select {a scan_en b write_odd_n}}
  {arm_keep       NOR  arm    {a scan_en b arming}}
  {arm_write      NOR  arm    {a scan_en b hold}}
}
foreach bit {0 1 2} {
  lappend roles [list select_scan_$bit NAND select [list a scan_en b select_even_qn]]
  lappend roles [list select_hold_$bit NAND select [list a keep_odd b select_odd_$bit]]
  lappend roles [list select_next_$bit NAND select [list a select_hold_$bit b select_scan_$bit]]
  lappend roles [list select_d_$bit AOI select [list a write_odd b data_$bit c select_next_$bit]]
  lappend roles [list select_odd_$bit DFF select [list d select_d_$bit clock clock_config]]
}
foreach bit {0 1 2} {
  lappend roles [list arm_scan_$bit NAND arm [list a scan_en b arm_even_qn]]
  lappend roles [list arm_hold_$bit NAND arm [list a arm_keep b arm_odd_$bit]]
  lappend roles [list arm_next_$bit NAND arm [list a arm_hold_$bit b arm_scan_$bit]]
  lappend roles [list arm_d_$bit AOI arm [list a arm_write b select_odd_$bit c arm_next_$bit]]
  lappend roles [list arm_odd_$bit DFF arm [list d arm_d_$bit clock clock_queue]]
}

# Output drivers for the moved loads, by polarity.
foreach bit {0 1 2} {
  set true_count 0
  set inverted_count 0
  foreach move [dict get $bank_moves $bit] {
    if {[lindex $move 1]} {
      incr inverted_count
    } else {
      incr true_count
    }
  }
  if {$true_count} {
    lappend roles [list arm_true_$bit BUF loads [list a arm_odd_$bit]]
  }
  if {$inverted_count} {
    lappend roles [list arm_inverted_$bit INV loads [list a arm_odd_$bit]]
  }
}

# KINDS
# A spare NAND2 serves a NAND role, and so do an OAI21 with A2 left on the tie-low net
# (~(A1 & B)) and an AOI21 with B left on it (~(A1 & A2)). Masters in order of preference,
# each with its pins for the logical pins a, b, c, and the output.
set kinds {
  NAND {{NAND2x1 {A B} Y} {OAI21x1 {A1 B} Y} {AOI21x1 {A1 A2} Y}}
  NOR  {{NOR2x1 {A B} Y}}
  AOI  {{AOI21x1 {A1 A2 B} Y}}
  INV  {{INVx2 {A} Y} {INVx4 {A} Y}}
  BUF  {{BUFx4 {A} Y} {BUFx2 {A} Y}}
  DFF  {{DFFHQNx1 {D CLK} QN}}
}
set kinds [dict create {*}$kinds]

proc role_pins {role} {
  lassign $role name kind anchor pins
  set names {}
  dict for {pin signal} $pins {
    lappend names $signal
  }
  return $names
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

# SCAN ORDER
# Each stage's scan NAND takes the register before it in the chain. With the order known,
# the scan roles are rewritten; the last new stage feeds the even register 1.
proc chain_roles {roles chain_order} {
  set result {}
  foreach role $roles {
    lassign $role name kind cluster pins
    if {[regexp {^(select|arm)_scan_(\d)$} $name -> register bit]} {
      set order [dict get $chain_order $register]
      set position [lsearch $order $bit]
      set previous [expr {$position == 0 ? "${register}_even_qn" : "${register}_odd_[lindex $order [expr {$position - 1}]]"}]
      set role [list $name $kind $cluster [list a scan_en b $previous]]
    }
    lappend result $role
  }
  return $result
}

# SPARES
# layout and budget choose among the spares by place; netlist reads the choice back.
set spares {}
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_\d+_} [$inst getName]]} {
    lappend spares $inst
  }
}

proc signal_point {signal cluster} {
  if {[dict exists $::placed $signal]} {
    return [dict get $::placed $signal]
  }
  set net [dict get $::tap $signal]
  lassign [dict get $::anchors $cluster] x0 y0
  set best ""
  set best_distance 1e9
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance < $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  return $best
}

proc group_of {inst} {
  regexp {^spare_g(\d+)_} [$inst getName] -> group
  return [scan $group %d]
}

if {$step ne "netlist"} {
  set anchors [dict create select [center [lindex $select_even 0]] arm [center [lindex $arm_even 0]]]
  foreach bit {0 1 2} {
    set sum_x 0.0
    set sum_y 0.0
    foreach move [dict get $bank_moves $bit] {
      lassign [center [[lindex $move 0] getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength [dict get $bank_moves $bit]]
    dict set anchors loads_$bit [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  # Each role goes to the free spare nearest the mean of its inputs and its loads. The first
  # round places new signals at their cluster's anchor, and three more rounds follow the
  # spares that the round before chose. Scarce kinds choose first.
  set placed [dict create]
  # STAGES
  # A register stage (flip-flop, AOI21, and the hold and next NANDs) comes from one group, so
  # that its own nets stay inside the group: the NAND2 gives the next state, the OAI21 the
  # hold term. The group nearest each stage's place is taken: between the even select and its
  # arming copy for a select stage, between the arming copy and the moved loads for an
  # arming stage.
  set stage_group [dict create]
  set stage_members {NAND2x1 next OAI21x1 hold AOI21x1 d DFFHQNx1 odd}
  foreach stage {select_0 select_1 select_2 arm_0 arm_1 arm_2} {
    lassign [split $stage _] register bit
    lassign [center [lindex $select_even $bit]] select_x select_y
    lassign [center [lindex $arm_even $bit]] arm_x arm_y
    lassign [dict get $anchors loads_$bit] loads_x loads_y
    if {$register eq "select"} {
      set want [list [expr {($select_x * 2 + $arm_x) / 3}] [expr {($select_y * 2 + $arm_y) / 3}]]
    } else {
      set want [list [expr {($arm_x * 2 + $loads_x) / 3}] [expr {($arm_y * 2 + $loads_y) / 3}]]
    }
    set best ""
    set best_distance 1e9
    foreach group_tie [$block getInsts] {
      if {![regexp {^spare_g(\d+)_tie$} [$group_tie getName] -> group]} continue
      set group [scan $group %d]
      if {[lsearch [dict values $stage_group] $group] >= 0} continue
      lassign [center $group_tie] x y
      set distance [expr {abs($x - [lindex $want 0]) + abs($y - [lindex $want 1])}]
      if {$distance < $best_distance} {
        set best $group
        set best_distance $distance
      }
    }
    dict set stage_group $stage $best
  }
  # The new stages of each register enter its chain in the order that makes the shortest
  # walk from the even register 0, from group to group.
  set chain_order [dict create]
  foreach register {select arm} {
    set even [expr {$register eq "select" ? $select_even : $arm_even}]
    lassign [center [lindex $even 0]] x y
    set remaining {0 1 2}
    set stage_order {}
    while {[llength $remaining]} {
      set best ""
      set best_distance 1e9
      foreach bit $remaining {
        lassign [center [$block findInst [format "spare_g%02d_tie" [dict get $stage_group ${register}_$bit]]]] gx gy
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$distance < $best_distance} {
          set best $bit
          set best_distance $distance
          set next_point [list $gx $gy]
        }
      }
      lappend stage_order $best
      set remaining [lsearch -all -inline -not -exact $remaining $best]
      lassign $next_point x y
    }
    dict set chain_order $register $stage_order
  }
  set roles [chain_roles $roles $chain_order]

  set order {}
  foreach role $roles {
    if {[regexp {^(select|arm)_(hold|next|d|odd)_\d$} [lindex $role 0]]} {
      lappend order $role
    }
  }
  foreach kind {AOI NOR DFF NAND INV BUF} {
    foreach role $roles {
      if {[lindex $role 1] eq $kind && [lsearch -exact $order $role] < 0} {
        lappend order $role
      }
    }
  }

  proc stage_spare {stage_group name} {
    if {![regexp {^(select|arm)_(hold|next|d|odd)_(\d)$} $name -> register part bit]} {
      return ""
    }
    set group [dict get $stage_group ${register}_$bit]
    foreach spare $::spares {
      if {[group_of $spare] != $group} continue
      foreach {master member} $::stage_members {
        if {$member eq $part && [string match ${master}_* [master_of $spare]] && ![dict exists $::taken [$spare getName]]} {
          return $spare
        }
      }
    }
    fail "group $group has no free spare for $name"
  }

  for {set round 0} {$round < 4} {incr round} {
    set taken [dict create]
    set choice [dict create]
    foreach role $order {
      lassign $role name kind cluster pins
      set spare [stage_spare $stage_group $name]
      if {$spare ne ""} {
        foreach candidate [dict get $kinds $kind] {
          if {[string match [lindex $candidate 0]_* [master_of $spare]]} {
            set chosen $candidate
            break
          }
        }
        dict set taken [$spare getName] 1
        lassign [center $spare] x y
        dict set choice $name [list $spare $chosen $x $y]
        continue
      }
      set anchor_name [expr {$cluster eq "loads" ? "loads_[string index $name end]" : $cluster}]
      set points {}
      foreach signal [role_pins $role] {
        if {[dict exists $tap $signal] || [dict exists $placed $signal]} {
          lappend points [signal_point $signal $anchor_name]
        } else {
          lappend points [dict get $anchors $anchor_name]
        }
      }
      foreach other $roles {
        if {[lsearch -exact [role_pins $other] $name] >= 0} {
          set other_name [lindex $other 0]
          lappend points [expr {[dict exists $placed $other_name] ? [dict get $placed $other_name] : [dict get $anchors $anchor_name]}]
        }
      }
      if {$cluster eq "loads"} {
        lappend points [dict get $anchors $anchor_name] [dict get $anchors $anchor_name]
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      set want_x [expr {$sum_x / [llength $points]}]
      set want_y [expr {$sum_y / [llength $points]}]

      set best ""
      set best_cost 1e9
      set rank 0
      foreach candidate [dict get $kinds $kind] {
        set master_prefix [lindex $candidate 0]
        foreach spare $spares {
          if {[dict exists $taken [$spare getName]]} continue
          if {![string match ${master_prefix}_* [master_of $spare]]} continue
          lassign [center $spare] x y
          # A second-choice master costs 4 um, so a NAND2 wins unless another is much nearer.
          set cost [expr {abs($x - $want_x) + abs($y - $want_y) + 4.0 * $rank}]
          if {$cost < $best_cost} {
            set best [list $spare $candidate]
            set best_cost $cost
          }
        }
        incr rank
      }
      if {$best eq ""} {
        fail "no free spare for $name ($kind)"
      }
      dict set taken [[lindex $best 0] getName] 1
      dict set choice $name [concat $best [list $want_x $want_y]]
    }
    set placed [dict create]
    dict for {name chosen} $choice {
      dict set placed $name [center [lindex $chosen 0]]
    }
  }
} else {
  # The list that layout wrote names each role's spare and master.
  set choice [dict create]
  set list_file [open $::env(SPARE_LIST)]
  gets $list_file
  set chain_order [dict create select {} arm {}]
  set scan_from [dict create]
  while {[gets $list_file line] >= 0} {
    lassign [split $line \t] name master group role kind category previous
    if {$role eq "tie"} continue
    if {$kind eq "DFF"} {
      dict set scan_from $role $previous
    }
    foreach candidate [dict get $kinds $kind] {
      if {[string match [lindex $candidate 0]_* $master]} {
        set chosen $candidate
      }
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    dict set choice $role [list $inst $chosen 0 0]
  }
  close $list_file

  # The chain order back from the scan inputs that layout recorded.
  foreach register {select arm} {
    set previous_cell [[lindex [expr {$register eq "select" ? $select_even : $arm_even}] 0] getName]
    set order {}
    for {set step_index 0} {$step_index < 3} {incr step_index} {
      dict for {role from} $scan_from {
        if {[string match ${register}_odd_* $role] && $from eq $previous_cell} {
          lappend order [string index $role end]
          set previous_cell [[lindex [dict get $choice $role] 0] getName]
        }
      }
    }
    if {[llength $order] != 3} {
      fail "the list of used spares gives the $register chain as {$order}"
    }
    dict set chain_order $register $order
  }
  set roles [chain_roles $roles $chain_order]
  dict for {role chosen} $choice {
    set group [group_of [lindex $chosen 0]]
    if {[$block findNet [format "spare_g%02d_tie_lo" $group]] eq "NULL"} {
      set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] [format "spare_g%02d_tie" $group]]
      set tie_net [odb::dbNet_create $block [format "spare_g%02d_tie_lo" $group]]
      [$tie findITerm L] connect $tie_net
    }
  }
}

# ROUTING SET-UP
# The router follows every edit from here on and routes again the nets that they touch.
if {$step ne "netlist"} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
}
if {$step eq "layout"} {
  global_route -start_incremental
}

# CONNECTIONS
# Every input of a used spare leaves the tie-low net, except the one that makes an OAI21 or
# AOI21 a NAND, and its output drives a new net.
set changed_nets [dict create]
proc touch {net} {
  dict set ::changed_nets [$net getName] $net
}

# New nets are named pulse_select_ and their role. A new register's output net takes the
# name of its RTL register instead, since the spare flip-flop keeps its own name and
# sign-off's rtl check pairs registers by cell or output net. The arming copy of antenna
# 2k+1 goes by the bank port that it feeds, as the elaborated RTL names it.
proc net_name {role} {
  if {[regexp {^select_odd_(\d)$} $role -> bit]} {
    return "u_config.pulse_select_odd\\\[$bit\\\]"
  }
  if {[regexp {^arm_odd_(\d)$} $role -> bit]} {
    return "u_canceller.antenna\\\[1\\\].u_bank.arm_select\\\[$bit\\\]"
  }
  return pulse_select_$role
}

# The spares are do-not-touch, so that repair leaves them alone. A used one is released for
# its connections and marked again after them.
set role_net [dict create]
foreach role $roles {
  set name [lindex $role 0]
  lassign [dict get $choice $name] inst candidate
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block [net_name $name]]
  [$inst findITerm [lindex $candidate 2]] connect $net
  dict set role_net $name $net
}

foreach role $roles {
  lassign $role name kind cluster pins
  lassign [dict get $choice $name] inst candidate
  set tie_net [$block findNet [format "spare_g%02d_tie_lo" [group_of $inst]]]
  if {$tie_net eq "NULL"} {
    fail "[$inst getName] has no tie-low net"
  }
  touch $tie_net
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      $iterm connect $tie_net
    }
  }
  set physical_pins [lindex $candidate 1]
  set index 0
  dict for {pin signal} $pins {
    set physical [lindex $physical_pins $index]
    incr index
    set net [expr {[dict exists $role_net $signal] ? [dict get $role_net $signal] : [dict get $tap $signal]}]
    set iterm [$inst findITerm $physical]
    $iterm disconnect
    $iterm connect $net
    touch $net
  }
}

foreach role $roles {
  [lindex [dict get $choice [lindex $role 0]] 0] setDoNotTouch 1
}

# Loads of antenna 2k+1's bank.
set moved 0
dict for {bit moves} $bank_moves {
  foreach move $moves {
    lassign $move iterm inverted
    set old [$iterm getNet]
    touch $old
    $iterm disconnect
    set role [expr {$inverted ? "arm_inverted_$bit" : "arm_true_$bit"}]
    $iterm connect [dict get $role_net $role]
    incr moved
  }
}
puts "eco: $moved bank 1 select loads moved"

# SCAN CHAINS
# The three odd selects enter the chain between select bits 0 and 1, and the three odd
# arming copies that between arming bits 0 and 1.
if {$step ne "netlist"} {
  foreach {first second last} [list [lindex $select_even 0] [lindex $select_even 1] select_odd_[lindex [dict get $chain_order select] end] \
                                    [lindex $arm_even 0] [lindex $arm_even 1] arm_odd_[lindex [dict get $chain_order arm] end]] {
    set si [$second findITerm SI]
    if {[$si getNet] ne [pin_net $first QN]} {
      fail "[$second getName] does not follow [$first getName] in its chain"
    }
    touch [$si getNet]
    $si disconnect
    $si connect [dict get $role_net $last]
  }
}
global_connect

# LIST OF USED SPARES
# One line a cell: its name, master, group, role and kind, and the tie cells of the groups
# touched, whose nets are routed again.
set category_of {
  address_* decode  decode_* decode  keep_odd* enable  load_odd enable  arm_keep enable
  arm_write enable  *_hold_* enable  write_odd* reset  *_scan_* scan  *_next_* scan
  *_d_* data  select_odd_* register  arm_odd_* register  arm_true_* output  arm_inverted_* output
}
proc category {name} {
  foreach {pattern category} $::category_of {
    if {[string match $pattern $name]} {
      return $category
    }
  }
  return other
}

if {$step ne "netlist"} {
  set used_groups {}
  set list_file [open $::env(SPARE_LIST) w]
  puts $list_file "cell\tmaster\tgroup\trole\tkind\tcategory\tscan_input"
  foreach role $roles {
    lassign $role name kind
    lassign [dict get $choice $name] inst
    set previous ""
    if {$kind eq "DFF"} {
      regexp {^(select|arm)_odd_(\d)$} $name -> register bit
      set order [dict get $chain_order $register]
      set position [lsearch $order $bit]
      set previous [expr {$position == 0 ? [[lindex [expr {$register eq "select" ? $select_even : $arm_even}] 0] getName] \
                                         : [[lindex [dict get $choice ${register}_odd_[lindex $order [expr {$position - 1}]]] 0] getName]}]
    }
    puts $list_file "[$inst getName]\t[master_of $inst]\t[group_of $inst]\t$name\t$kind\t[category $name]\t$previous"
    lappend used_groups [group_of $inst]
  }
  foreach group [lsort -integer -unique $used_groups] {
    set tie [$block findInst [format "spare_g%02d_tie" $group]]
    puts $list_file "[$tie getName]\t[master_of $tie]\t$group\ttie\tTIE\ttie"
  }
  close $list_file
}

# NETLIST
if {$step eq "netlist"} {
  write_verilog $::env(OUTPUT)
  puts "eco: [llength $roles] gates and registers added to the synthesis netlist"
  exit 0
}

# BUDGET
# Places, groups, cell types and nets, with the estimated wire of every net that a spare
# drives, before any routing.
set report [open $::env(REPORT_FILE) w]
proc line {text} {
  puts $::report $text
  puts "eco: $text"
}
proc point {xy} {
  return [format "(%.1f, %.1f)" {*}$xy]
}

line "PLACES"
foreach bit {0 1 2} {
  line "select register $bit [point [center [lindex $select_even $bit]]], arming register $bit [point [center [lindex $arm_even $bit]]]"
}
line "register-2 load [point [center $load_mux]], select multiplexer [point [center $select_mux]], arming multiplexer [point [center $arm_mux]]"
foreach bit {0 1 2} {
  set xs {}
  set ys {}
  foreach move [dict get $bank_moves $bit] {
    lassign [center [[lindex $move 0] getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  line [format "bank 1 loads of bit %d: %d pins in x %.1f to %.1f, y %.1f to %.1f" $bit [llength $xs] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

line "ROLES"
set by_type [dict create]
set by_group [dict create]
foreach role $roles {
  lassign $role name kind
  lassign [dict get $choice $name] inst candidate want_x want_y
  lassign [center $inst] x y
  set type [lindex $candidate 0]
  line [format "%-16s %-4s %-8s %-26s %-9s group %2d at %s, %.1f um from its mean point" $name $kind [category $name] \
    [$inst getName] $type [group_of $inst] [point [list $x $y]] [expr {abs($x - $want_x) + abs($y - $want_y)}]]
  dict incr by_type "$type [category $name]"
  dict lappend by_group [group_of $inst] $type
}

line "GROUPS"
set group_masters {NAND2x1 1 NOR2x1 1 AOI21x1 1 OAI21x1 1 INVx2 1 INVx4 1 BUFx2 1 BUFx4 1 DFFHQNx1 2}
foreach group [lsort -integer [dict keys $by_group]] {
  set tie [$block findInst [format "spare_g%02d_tie" $group]]
  line "group $group at [point [center $tie]]: [lsort [dict get $by_group $group]]"
}
set group_count [dict size $by_group]
line "TYPES"
foreach {master per_group} $group_masters {
  set used 0
  set parts {}
  dict for {key count} $by_type {
    if {[lindex $key 0] eq $master} {
      incr used $count
      lappend parts "[lindex $key 1] $count"
    }
  }
  line [format "%-9s used %2d of %2d in the %d groups touched (%s)" $master $used [expr {$per_group * $group_count}] $group_count [join $parts ", "]]
}

# The ECO's nets: every new net, every 2.0 net that gains or loses a pin, and the tie-low net
# of every group touched.
set new_count [dict size $role_net]
set new_names [lmap net [dict values $role_net] {$net getName}]
set old_count 0
set tie_count 0
dict for {name net} $changed_nets {
  if {[string match spare_g*_tie_lo $name]} {
    incr tie_count
  } elseif {[lsearch -exact $new_names $name] < 0} {
    incr old_count
  }
}
# The detailed router also moves a few wires of neighbouring nets whose pins do not change,
# so the estimate allows one such net for every ten of the ECO's own.
set own_count [expr {$new_count + $old_count + $tie_count}]
set neighbour_count [expr {($own_count + 9) / 10}]
line "NETS"
line "new $new_count, 2.0 nets changed $old_count, tie-low nets $tie_count, neighbours moved by the router $neighbour_count, estimate of nets rerouted [expr {$own_count + $neighbour_count}]"

# Wire of each new net as its half perimeter, and its slew at the slow corner from the
# placement estimate.
estimate_parasitics -placement
line "DRIVE"
set longest [dict create]
foreach role $roles {
  set name [lindex $role 0]
  lassign [dict get $choice $name] inst candidate
  set net [dict get $role_net $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [expr {[llength [$net getITerms]] - 1}]
  set pin [get_pins [$inst getName]/[lindex $candidate 2]]
  set slew [get_property $pin slew_max]
  line [format "%-16s %-9s %2d loads, %5.1f um, slew %5.1f ps at SS" $name [lindex $candidate 0] $loads $length $slew]
}
close $report

if {$step eq "budget"} {
  exit 0
}

# ROUTING
# Only the ECO's nets are routed again: their old wires go, the global router routes them
# from the incremental start, and the detailed router follows. Every other wire, the fill
# and every cell stay as in 2.0.
set routed 0
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr routed
}
puts "eco: [dict size $role_net] new nets, $routed nets to route"
set nets_file [open $::env(REPORT_FILE).nets w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $nets_file $name
}
close $nets_file
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORT_FILE).drc -verbose 1
check_placement

# TIMING OF THE NEW PATHS
set ::env(RCX_RULES) $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORT_FILE).spef
read_spef -corner slow $::env(REPORT_FILE).spef
read_spef -corner fast $::env(REPORT_FILE).spef
set timing [open $::env(REPORT_FILE).timing w]
foreach corner {slow fast} {
  puts $timing [format "%s setup %.1f hold %.1f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $timing
set new_registers {}
foreach role $roles {
  if {[lindex $role 1] eq "DFF"} {
    lappend new_registers [get_cells [[lindex [dict get $choice [lindex $role 0]] 0] getName]]
  }
}
report_checks -path_delay max -corner slow -to $new_registers -group_path_count 6 -digits 1 >> $::env(REPORT_FILE).timing
report_checks -path_delay min -corner fast -to $new_registers -group_path_count 6 -digits 1 >> $::env(REPORT_FILE).timing
report_checks -path_delay max -corner slow -from $new_registers -group_path_count 6 -digits 1 >> $::env(REPORT_FILE).timing
report_checks -path_delay min -corner fast -from $new_registers -group_path_count 6 -digits 1 >> $::env(REPORT_FILE).timing

# Hold on the new paths at the fast corner, into and out of the new registers, against the
# flow's hold margin. Below it, the paths would need delay from spare buffers, which this
# script does not insert: it stops instead.
set worst_hold 1e9
foreach direction {-to -from} {
  foreach path [find_timing_paths -path_delay min -corner fast $direction $new_registers -group_path_count 50 -endpoint_path_count 1] {
    set worst_hold [expr {min($worst_hold, [get_property $path slack])}]
  }
}
puts "eco: worst hold on the new paths [format %.1f $worst_hold] ps at the fast corner, margin $::env(HOLD_SLACK_MARGIN) ps"
if {$worst_hold < $::env(HOLD_SLACK_MARGIN)} {
  fail "hold on the new paths is [format %.1f $worst_hold] ps, below the margin: they need spare delay buffers"
}
write_db $::env(ECO_DATABASE)
