foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# PARTITION MACROS
# A partition's abstract holds no macros, so the macros of each partition's own DEF are
# copied into the top at their place in the partition. The copies exist only in this drawing.
set partitions {}
foreach {partition def_file} $::env(PARTITION_DEFS) {
  lappend partitions $partition
  set partition_db [odb::dbDatabase_create]
  foreach lef $::env(LEF_FILES) {
    odb::read_lef $partition_db $lef
  }
  odb::read_def [$partition_db getTech] $def_file
  set partition_block [[$partition_db getChip] getBlock]

  set placed 0
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] ne $partition} {
      continue
    }
    incr placed
    foreach macro [$partition_block getInsts] {
      if {[[$macro getMaster] getType] ne "BLOCK"} {
        continue
      }
      set master [[ord::get_db] findMaster [[$macro getMaster] getName]]
      set copy [odb::dbInst_create $block $master "[$instance getName]/[$macro getName]"]
      set transform [$macro getTransform]
      $transform concat [$instance getTransform]
      $copy setTransform $transform
      $copy setPlacementStatus FIRM
    }
  }
  if {$placed == 0} {
    error "no instance of partition $partition in [$block getName]"
  }
  odb::dbDatabase_destroy $partition_db
}

# MACROS AND PARTITION NAMES
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  if {[$master getName] in $partitions} {
    set box [$instance getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    gui::add_label $x $y [$instance getName] center white 16
  } else {
    gui::highlight_inst [$instance getName] 0
  }
}
if {[llength $partitions] > 0} {
  gui::set_display_controls Misc/Instances/Names visible false
}

# DISPLAY
# Power, fill, taps and routing are left out, so the cells, macros and pins read.
foreach control {"Instances/Physical/Fill cell" Instances/Physical/Welltap
                 Nets/Power Nets/Ground "Shape Types/Routing/Segments" "Shape Types/Routing/Vias"
                 Blockages/Placement Blockages/Routing Misc/Instances/Blockages} {
  gui::set_display_controls $control visible false
}
foreach layer {V0 M1 V1 M2 V2 M3 V3 V4 V5 V6 M7 V7 M8 V8 M9 V9 Pad} {
  gui::set_display_controls Layers/$layer visible false
}
foreach {layer color} {M4 #40c0ff40 M5 #ffa02040 M6 #c040ff40} {
  gui::set_display_controls Layers/$layer color $color
}

# Cells smaller than a pixel are dropped unless the detailed view is on.
gui::set_display_controls "Misc/Detailed view" visible true

# IMAGE
# The margin holds the pin markers drawn outside the die.
set resolution $::env(RESOLUTION)
set margin [expr {32 * $resolution}]
set die [$block getDieArea]
set area [list [expr {-$margin}] [expr {-$margin}] \
  [expr {[ord::dbu_to_microns [$die xMax]] + $margin}] [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]]
file delete $::env(IMAGE)
save_image -area $area -resolution $resolution $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  error "no picture written to $::env(IMAGE)"
}
