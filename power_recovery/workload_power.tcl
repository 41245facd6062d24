# LIBRARIES AND LAYOUT
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set reports $::env(REPORT_DIR)

# CONSTRAINTS
# The stage's own constraints name the slow library in their port drivers. The name is taken
# out, so that the same cell of the typical library drives.
set file [open $::env(STAGE_SDC)]
set constraints [read $file]
close $file
regsub -all -- {-library \S+ } $constraints {} constraints
set file [open $reports/stage.sdc w]
puts -nonewline $file $constraints
close $file
read_sdc $reports/stage.sdc

# PARASITICS
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

# ACTIVITY
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)
report_activity_annotation > $reports/annotation.txt

# POWER
report_power -digits 4 > $reports/report_power.txt
report_power -format json -digits 6 > $reports/report_power.json
report_power -instances [get_cells *] -highest_power_instances 200 -digits 4 > $reports/instances.txt

# SRAMS
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts [$master getName]
  }
}
set file [open $reports/macros.txt w]
dict for {master count} $counts {
  puts $file "$master $count"
}
close $file
