set block [ord::get_db_block]
set design [$block getName]
set micron [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Ports of one group in bit order, so that both ends of a channel wire match.
proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Lower edge of a macro whose top is flush with the north edge of the core. Macros snap
# to the 48 nm track grid, so the edge is rounded down onto it.
proc below_north {height} {
  return [expr {floor(($::core_top - $height) / 0.048) * 0.048}]
}

# One pin after another from a start point along an edge. Horizontal layers serve the
# west and east edges, vertical ones the north and south edges.
proc place_row {names edge start pitch} {
  set die_width $::die_width
  set die_height $::die_height
  set position $start
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $position] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $die_width $position] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $position 0] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $position $die_height] -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
  return $position
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set ::die_width [expr {[$die dx] / double($micron)}]
set ::die_height [expr {[$die dy] / double($micron)}]
set die_width $::die_width
set die_height $::die_height
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set ::core_top [expr {[$core yMax] / double($micron)}]
set core_top $::core_top
puts "floorplan: die $die_width x $die_height um, core $core_left $core_bottom $core_right $core_top"

# Three M4 tracks between pins on the side edges and three M5 tracks on the others.
set pin_pitch 0.144

switch $design {
  cfr_lane {
    # MACROS
    # The SRAMs are flush with the north edge of the core. The west two turn their pin
    # edge east (MY) and the east two keep it west, so every pin edge faces a logic channel
    # of at least 14 um, in which rows still get taps.
    set pulse_tables [instances_of fakeram7_256x32]
    set weights [instances_of fakeram7_128x64]
    set delay_line [instances_of fakeregfile_128x64]
    place_macro -macro_name [lindex $pulse_tables 0] -location [list $core_left [below_north 42.0]] -orientation MY
    set core_width [expr {$core_right - $core_left}]
    set weights_x [expr {$core_left + round(0.25 * $core_width / 0.054) * 0.054}]
    set delay_line_x [expr {$core_left + round(0.65 * $core_width / 0.054) * 0.054}]
    place_macro -macro_name $weights -location [list $weights_x [below_north 21.6]] -orientation MY
    place_macro -macro_name $delay_line -location [list $delay_line_x [below_north 33.6]] -orientation R0
    place_macro -macro_name [lindex $pulse_tables 1] -location [list [expr {$core_right - 8.36}] [below_north 42.0]] -orientation R0

    # PINS
    # The beat and antenna buses cross the lane in a corridor along its south edge. Each
    # bit leaves on the east edge at the height where it enters on the west edge, so the
    # wires to the next lane run straight across the channel.
    set corridor 2.0
    set antenna_in [ports_like ant_in_data*]
    set antenna_own [lrange [ports_like ant_out_data*] 64 127]
    set antenna_passed [lrange [ports_like ant_out_data*] 0 63]
    set beat_in [ports_like beam_in_*]
    set beat_out [ports_like beam_out_*]

    set west_end [place_row $antenna_in west $corridor $pin_pitch]
    place_row $antenna_own east $corridor $pin_pitch
    set beat_start $west_end
    set west_end [place_row $beat_in west $beat_start $pin_pitch]
    set east_end [place_row $beat_out east $beat_start $pin_pitch]

    set west_end [place_row [concat rst_n [ports_like lane_index*] scan_en [ports_like scan_in*]] west $west_end $pin_pitch]
    place_row [concat $antenna_passed ant_out_slot ant_out_valid [ports_like scan_out*]] east $east_end $pin_pitch

    # Peak records and coefficients leave from the middle of the south edge, toward the
    # projection partition, with the clock beside them.
    set middle_group [concat [ports_like peak_*] [ports_like coef_*]]
    set start [expr {$die_width / 2 - [llength $middle_group] * $pin_pitch / 2}]
    set end [place_row $middle_group south $start $pin_pitch]
    place_row clk south [expr {$end + 1.0}] $pin_pitch
  }

  cfr_projection {
    # MACROS
    # P in the middle, W at the two ends of the north edge. The middle of each lane's
    # south edge stays free for the peak and coefficient pins.
    set matrices [instances_of fakeram_256x64]
    place_macro -macro_name [lindex $matrices 0] -location [list $core_left [below_north 42.0]] -orientation MY
    set core_width [expr {$core_right - $core_left}]
    set p_first_x [expr {$core_left + round(0.367 * $core_width / 0.054) * 0.054}]
    set p_second_x [expr {$core_left + round(0.55 * $core_width / 0.054) * 0.054}]
    place_macro -macro_name [lindex $matrices 1] -location [list $p_first_x [below_north 42.0]] -orientation MY
    place_macro -macro_name [lindex $matrices 2] -location [list $p_second_x [below_north 42.0]] -orientation R0
    place_macro -macro_name [lindex $matrices 3] -location [list [expr {$core_right - 16.72}] [below_north 42.0]] -orientation R0

    # PINS
    # Lane k's group lines up with the middle of its south edge: lanes 0 and 1 are above
    # (north edge), the mirrored lanes 2 and 3 below. Lanes 1 and 3 sit one lane and one
    # channel further east.
    set lane_width $::env(LANE_WIDTH)
    set lane_offset [expr {$lane_width + $::env(CHANNEL_WIDTH)}]
    foreach lane {0 1 2 3} {
      set group [concat [ports_like peak${lane}_*] [ports_like coef${lane}_*]]
      set start [expr {$lane_width / 2 - [llength $group] * $pin_pitch / 2 + ($lane % 2) * $lane_offset}]
      set edge [expr {$lane < 2 ? "north" : "south"}]
      place_row $group $edge $start $pin_pitch
    }

    # Matrix writes, clock, reset and scan come from the west column.
    set west_group [concat clk rst_n scan_en [ports_like scan_in*] [ports_like cfg_*] [ports_like scan_out*]]
    set start [expr {$die_height / 2 - [llength $west_group] * $pin_pitch / 2}]
    place_row $west_group west $start $pin_pitch
  }

  cfr_top {
    # PARTITIONS
    # Lanes 0 and 1 above the projection partition, lanes 2 and 3 mirrored about x below
    # it, so that every lane's south edge faces the projection partition.
    set column $::env(CHANNEL_WIDTH)
    set channel $::env(CHANNEL_HEIGHT)
    set lanes [instances_of cfr_lane]
    set projection [instances_of cfr_projection]
    set lane_width $::env(LANE_WIDTH)
    set lane_height $::env(LANE_HEIGHT)
    set projection_height $::env(PROJECTION_HEIGHT)
    set projection_y [expr {$lane_height + $channel}]
    set north_y [expr {$projection_y + $projection_height + $channel}]

    # The partitions' pins lie on the 48 nm track grid, and place_macro rounds a column
    # edge up onto it, which widened the west column and the channel between the lanes to
    # 8.016 and 8.004 um. Both columns are therefore taken down onto the grid here.
    set west_x [expr {floor($column / 0.048) * 0.048}]
    set east_x [expr {floor(($west_x + $lane_width + $column) / 0.048) * 0.048}]
    place_macro -macro_name [lindex $lanes 0] -location [list $west_x $north_y] -orientation R0
    place_macro -macro_name [lindex $lanes 1] -location [list $east_x $north_y] -orientation R0
    place_macro -macro_name [lindex $lanes 2] -location [list $west_x 0] -orientation MX
    place_macro -macro_name [lindex $lanes 3] -location [list $east_x 0] -orientation MX
    place_macro -macro_name $projection -location [list $west_x $projection_y] -orientation R0

    # PINS
    # The beam stream enters in the middle of the west edge, between the lanes that take
    # it, and the antenna stream leaves in the middle of the east edge. The chains end in
    # the projection partition, whose scan_out pins are on its west edge, so scan_out
    # leaves on the west edge too.
    set west_group [concat clk rst_n scan_en [ports_like scan_in*] [ports_like scan_out*] beam_valid beam_ready \
                      beam_config beam_first beam_last [ports_like beam_set*] [ports_like beam_data*]]
    set start [expr {$die_height / 2 - [llength $west_group] * $pin_pitch / 2}]
    place_row $west_group west $start $pin_pitch

    set east_group [concat ant_valid ant_ready [ports_like ant_data*]]
    set start [expr {$die_height / 2 - [llength $east_group] * $pin_pitch / 2}]
    place_row $east_group east $start $pin_pitch
  }
}

# Macros stay where they are put: the macro placer only moves what is not fixed.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
