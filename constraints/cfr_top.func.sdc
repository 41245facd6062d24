# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Scan shift is off in this mode. The flow sets SCAN_EN_FREE so that scan_en stays
# free there, and shift paths between scan flip-flops get hold repair.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT LOADS AND DRIVERS
set_load 4 [all_outputs]
# The top's views for chip integration are written without drivers, because a timing
# model counts the driver of the clock port into every arc.
if {![info exists ::env(WRITE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# beam stream, west edge
set beam_inputs [get_ports {beam_valid beam_data* beam_set* beam_config beam_first beam_last}]
set_input_delay {*}$outside -max 550 $beam_inputs
set_input_delay {*}$outside -min 0 $beam_inputs
set_output_delay {*}$outside -max 550 [get_ports beam_ready]
set_output_delay {*}$outside -min 0 [get_ports beam_ready]

# antenna stream, east edge
set_input_delay {*}$outside -max 450 [get_ports ant_ready]
set_input_delay {*}$outside -min 0 [get_ports ant_ready]
set antenna_outputs [get_ports {ant_valid ant_data*}]
set_output_delay {*}$outside -max 450 $antenna_outputs
set_output_delay {*}$outside -min 0 $antenna_outputs

# reset
set_input_delay {*}$outside -max 550 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
