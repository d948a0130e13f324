# CLOCKS
create_clock -name clk -period 1070 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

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

source /opt/signoff/sdc.tcl

# EQUALIZER DATA, SOUTH
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 480 [get_ports {eq_valid eq_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {eq_valid eq_data*}]

# SOFT SYMBOLS, NORTH
set_output_delay {*}$core_outside -max 695 [get_ports {soft_valid soft_data* soft_qjump}]
set_output_delay {*}$core_outside -min 0 [get_ports {soft_valid soft_data* soft_qjump}]

# REGISTER PORT, WEST
set config_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$config_outside -max 2000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$config_outside -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$config_outside -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$config_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# RESETS
# Both resets are asynchronous at the pins. Each reaches synchronizers in
# both clock domains, so a delay against one clock would time it into the
# other as well. The bound keeps the wires to the first stages short, and
# hold has no meaning there.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# CROSSINGS
# clk and cfg_clk are asynchronous. Every path between them ends on a
# synchronizer or on a register loaded by the commit handshake, so it gets a
# bound on its delay in place of a check against either clock.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# SCAN
# The specification gives the scan ports no functional budget, and with
# scan_en held low they carry no data. In func they are bounded like the
# asynchronous inputs, which keeps the wire between each pin and its chain
# end short. Shift keeps the 3.0 ns budget of its own mode.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
