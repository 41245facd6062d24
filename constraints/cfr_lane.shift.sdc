# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Scan shift: scan_en is held high.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have typical views only, so their own arcs carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64 */fakeram7_256x32}]

# PORT LOADS AND DRIVERS
set_load 4 [all_outputs]
# The placed views are written without drivers, because a timing model counts the
# driver of the clock port into every arc.
if {![info exists ::env(WRITE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# beat bus, antenna chain, coefficients, strap, reset and scan chain from their neighbours
set lane_inputs [get_ports {beam_in_* ant_in_data* coef_* lane_index* rst_n scan_in* scan_en}]
set_input_delay {*}$outside -max 2000 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs

# beat bus, antenna chain, peak records and scan chain to their neighbours
set lane_outputs [get_ports {beam_out_* ant_out_* peak_* scan_out*}]
set_output_delay {*}$outside -max 2000 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs
