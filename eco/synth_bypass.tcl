# LIBRARIES AND NETLIST
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design cfr_lane
set block [ord::get_db_block]
set db [ord::get_db]

set start_cells [$block getInsts]

# PATCH
# The same patch as on the layout, with the plain flip-flop that synthesis maps a register
# to. Scan comes with the layout.
set flop_master [$db findMaster DFFHQNx1_ASAP7_75t_R]
source [file join [file dirname [info script]] bypass_patch.tcl]
set clock [$block findNet clk]
foreach inst $new_flops {
  [$inst findITerm CLK] connect $clock
}

write_verilog $::env(OUT_NETLIST)
