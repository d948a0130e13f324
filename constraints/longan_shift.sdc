# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST
# Scan enable is high for the whole of shift, so only the chains are timed here.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE CLOCK PORTS
# The tiles' chains and three of the top's own chains shift on clk
set core_outside [at_mean_arrival clk]
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 131} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set core_inputs [get_ports [concat {eq_valid eq_data* scan_en} $core_scan_in]]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports [concat {soft_valid soft_data* soft_qjump} $core_scan_out]]
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# CONFIGURATION CLOCK PORTS
# The fourth chain of the top shifts on cfg_clk
set config_outside [at_mean_arrival cfg_clk]
set config_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[131]}]
set_input_delay {*}$config_outside -max 3000 $config_inputs
set_input_delay {*}$config_outside -min 0 $config_inputs
set config_outputs [get_ports {reg_ack reg_rdata* scan_out[131]}]
set_output_delay {*}$config_outside -max 3000 $config_outputs
set_output_delay {*}$config_outside -min 0 $config_outputs

# RESETS
# Both resets stay asynchronous in shift. Each reaches synchronizers in
# both clock domains, so a delay against one clock would time it into the
# other as well.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# CROSSINGS
# clk and cfg_clk stay asynchronous in shift, and no chain crosses between them.
# Functional paths between them keep the bound of functional operation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
