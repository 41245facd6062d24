# TIMING AFTER GLOBAL ROUTE
# Setup and hold at both corners on the global routes, so that a run whose setup is far
# from met can be stopped before detailed routing.
set summary [open $::env(REPORTS_DIR)/grt_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
}

# CELLS
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP CORE_SPACER}} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $micron / $micron}]
}
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
close $summary
