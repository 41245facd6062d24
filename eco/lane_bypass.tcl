set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(RCX_RULES) $platform/rcx_patterns.rules

# LIBRARIES AND DATABASE
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

proc extract_and_report {label spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set line $label
  foreach corner {slow fast} {
    append line [format " setup_%s %.1f tns_%s %.1f hold_%s %.1f" $corner [worst_slack -max -corner $corner] \
      $corner [total_negative_slack -max -corner $corner] $corner [worst_slack -min -corner $corner]]
  }
  puts "eco: $line"
  return $line
}

set report [open $::env(REPORT_FILE) w]
puts $report [extract_and_report before $::env(REPORT_FILE).before.spef]

# The router follows every edit from here, and routes again what they touched.
global_route -start_incremental

# THE 1.0 CELLS
# Every cell of the routed database stays where it is. Their names are kept in a list so
# that only the cells added here are legalized later. Fillers leave room for the new cells
# and come back at the end.
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend start_cells $inst
  }
}

# PATCH
# The bypass logic joins the 1.0 registers; the new registers are scan flip-flops.
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
source [file join [file dirname [info script]] bypass_patch.tcl]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK, SCAN ENABLE AND SCAN CHAINS
# A new register takes the clock leaf, scan enable net and chain of the nearest 1.0
# register on the ungated clock, and enters that register's chain just ahead of it.
proc nearest_register {x y} {
  set best ""
  set best_distance 1e18
  foreach inst $::start_cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![regexp {^clknet_leaf_[0-9]+_clk$} [$clock getName]]} continue
    lassign [location $inst] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# New cells start at the mean of the 1.0 pins on their nets, twice over, so that cells
# joined only to new cells follow their neighbours.
proc place_near_pins {insts} {
  for {set round 0} {$round < 3} {incr round} {
    foreach inst $insts {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          if {$round == 0 && [lsearch -exact $::start_cells $other_inst] < 0} continue
          if {[$other_inst getPlacementStatus] eq "NONE"} continue
          lassign [location $other_inst] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
      }
    }
  }
}
place_near_pins [concat $new_cells $new_flops]

set scan_en_net ""
foreach inst $new_flops {
  lassign [location $inst] x y
  set next [nearest_register $x $y]
  [$inst findITerm CLK] connect [[$next findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  set next_si [$next findITerm SI]
  set chain_net [$next_si getNet]
  $next_si disconnect
  [$inst findITerm SI] connect $chain_net
  $next_si connect [pin_net $inst QN]
  lappend changed_nets $chain_net
  puts "eco: [$inst getName] at $x $y, clock [[[$inst findITerm CLK] getNet] getName], ahead of [$next getName] in its chain"
}
global_connect

# LEGAL PLACEMENT OF THE NEW CELLS
# The 1.0 cells are locked, so that only the new cells move to legal sites.
foreach inst $start_cells {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $start_cells {
  $inst setPlacementStatus PLACED
}
check_placement

# HOLD REPAIR
# The new scan hops run from a register to its neighbour, so they get delay buffers. The
# 1.0 cells are kept as they are.
foreach inst $start_cells {
  set_dont_touch [get_cells -quiet [$inst getName]]
}
estimate_parasitics -placement
repair_timing -hold -hold_margin [expr {$::env(HOLD_SLACK_MARGIN) * 1e-3}] -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
foreach inst $start_cells {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $start_cells {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTING
# Global route again, then detailed route on the nets that the ECO changed and on every
# new net; the other wires stay as the 1.0 router left them.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK" && [$net getSigType] ne "SCAN"} continue
  if {[$net getWire] eq "NULL"} {
    lappend touched $net
  }
}
foreach net $changed_nets {
  if {[lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}
puts "eco: [llength $new_cells] patch cells, [llength $new_flops] registers, [llength $touched] nets to route"
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORT_FILE).drc -verbose 1

# FILL AND REPORT
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts $report [extract_and_report after $::env(REPORT_FILE).after.spef]
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $::env(REPORT_FILE).after_setup
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $::env(REPORT_FILE).after_hold

set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" && [lsearch -exact $start_cells $inst] < 0} {
    incr added
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
  }
}
puts $report "cells added $added"
close $report
write_db $::env(ECO_DATABASE)
