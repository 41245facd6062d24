set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

set_thread_count $threads

# LIBRARIES
# The standard cells come first, so that their picosecond unit holds for the SDC.
foreach lib $::env(SYNTH_LIBERTY) {
  read_liberty $lib
}

# The platform bars *x1p* and *xp* cells to ease congestion. DFFHQx4 has no scan twin, and
# the scan and clock gate cells are placed only by the scan swap and by the RTL itself.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# DESIGN RULES
# Registers keep their RTL names and are never joined or inverted, so that the sign-off
# check can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}]
foreach module $blackboxes {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top

# CONSTRAINTS
# A late derate 10% over the SDC's leaves room for what placement loses against the
# synthesis estimate, which came out 70 ps short on the lane at 1 GHz.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_timing_derate -late 1.15

# BUILD
file mkdir $out
synthesize -effort high -stages $out/stages
report_results
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

write_netlist $out/$top.v
