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
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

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

# peak records, matrix writes, reset and scan chain from their neighbours
set projection_inputs [get_ports {peak0_* peak1_* peak2_* peak3_* cfg_* rst_n scan_in* scan_en}]
set_input_delay {*}$outside -max 2000 $projection_inputs
set_input_delay {*}$outside -min 0 $projection_inputs

# coefficients and scan chain to their neighbours
set projection_outputs [get_ports {coef0_* coef1_* coef2_* coef3_* scan_out*}]
set_output_delay {*}$outside -max 2000 $projection_outputs
set_output_delay {*}$outside -min 0 $projection_outputs
