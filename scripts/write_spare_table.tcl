set prefix $::env(SPARE_PREFIX)
set table_file $::env(TABLE_FILE)
set failures 0
file delete -force $table_file

proc judge {ok text} {
  puts "[expr {$ok ? {ok  } : {FAIL}}] $text"
  if {!$ok} {
    incr ::failures
  }
}

# The first names of a list, for a finding that may hold hundreds.
proc some {names} {
  set shown [join [lrange $names 0 4] ", "]
  return [expr {[llength $names] > 5 ? "$shown and [expr {[llength $names] - 5}] more" : $shown}]
}

# A tie net is driven by one tie cell and by nothing else, a port included.
proc tie_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[[$iterm getInst] getMaster] getName]
    }
  }
  return [expr {[llength $drivers] == 1 && [string match TIE* [lindex $drivers 0]]}]
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set design [$block getName]

# SPARES
set spares {}
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]]} {
    lappend spares $inst
  }
}
set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares]

# USED SPARES
# After an ECO, the cells that its list names are no longer spares, and the table leaves
# them out. Each must still exist, and the tie cells of their groups stay in the table.
set used {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set list_file [open $::env(USED_SPARES)]
  gets $list_file
  set missing {}
  while {[gets $list_file line] >= 0} {
    lassign [split $line \t] name master group role
    if {$role eq "tie"} continue
    if {[$block findInst $name] eq "NULL"} {
      lappend missing $name
    }
    lappend used $name
  }
  close $list_file
  judge [expr {![llength $missing]}] [expr {[llength $missing] ? "used spares not in $design: [some $missing]" \
    : "[llength $used] used spares of $::env(USED_SPARES) are left out"}]
  set spares [lmap inst $spares {expr {[lsearch -exact $used [$inst getName]] < 0 ? $inst : [continue]}}]
}
set ties 0
foreach inst $spares {
  incr ties [string match TIE* [[$inst getMaster] getName]]
}
judge [llength $spares] "$design has [llength $spares] instances named $prefix*, $ties of them tie cells"

# DO-NOT-TOUCH, PLACEMENT AND TIES
set touchable {}
set unplaced {}
set untied {}
foreach inst $spares {
  if {![$inst isDoNotTouch]} {
    lappend touchable [$inst getName]
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && ![tie_net [$iterm getNet]]} {
      lappend untied "[$inst getName]/[$mterm getName]"
    }
  }
}
judge [expr {![llength $touchable]}] [expr {[llength $touchable] ? "spares not do-not-touch: [some $touchable]" \
  : "every spare is do-not-touch"}]
judge [expr {![llength $unplaced]}] [expr {[llength $unplaced] ? "spares not placed: [some $unplaced]" \
  : "every spare is placed"}]
judge [expr {![llength $untied]}] [expr {[llength $untied] ? "spare inputs not on a tie net: [some $untied]" \
  : "every spare input is on a tie net"}]

if {$failures} {
  puts "spare table: $design failed, no table written"
  exit 1
}

# TABLE
# Location is the placed cell's lower left corner and orientation its DEF name, as in the
# level's DEF.
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set handle [open $table_file w]
puts $handle [join {instance cell x_um y_um orientation} "\t"]
foreach inst $spares {
  lassign [$inst getLocation] x y
  puts $handle [join [list [$inst getName] [[$inst getMaster] getName] [format %.3f [expr {$x / double($micron)}]] \
    [format %.3f [expr {$y / double($micron)}]] [dict get $def_orient [$inst getOrient]]] "\t"]
}
close $handle
puts "spare table: $design, [llength $spares] spares in $table_file"
