# CLOCK
create_clock -name clk -period 1070 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST
# Scan enable is low in functional operation, so only the D paths are timed here.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every port is registered inside the tile, so the top keeps 75% of the
# period outside each port, counted from the mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# symbol, coefficients, enables, window, reset and scan in
set timed_inputs [get_ports {rst_n in_* coef_* ctl_* win_prev* win_next* scan_in*}]
set_input_delay {*}$outside -max 802 $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs

# soft symbol, gradients, window and scan out
set_output_delay {*}$outside -max 802 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
