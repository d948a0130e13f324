# WRAPPER
# The block's Liberty view is timed alone, as chip timing will see it: one
# instance under a wrapper with the same ports, clocks ideal at the pins.
set source [open $::env(VIEW_NETLIST)]
set text [read $source]
close $source
set header [string range $text [string first "module longan " $text] [string first "\n wire " $text]]
set declarations [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);} $header]
if {![llength $declarations]} { error "view_ports: no ports of longan in $::env(VIEW_NETLIST)" }
set names {}
set lines {}
foreach {line direction range name} $declarations {
    lappend names $name
    lappend lines "  $direction $range $name;"
}
set wrapper $::env(VIEW_OUT).wrapper.v
set out [open $wrapper w]
puts $out "module view_wrap ([join $names {, }]);"
puts $out [join $lines "\n"]
puts $out "  longan u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $out "endmodule"
close $out

# The SDC's port driver, when asked for, so that flat timing can be matched
if {[info exists ::env(VIEW_DRIVER_LIB)]} { read_liberty $::env(VIEW_DRIVER_LIB) }
read_liberty $::env(VIEW_LIB)
read_verilog $wrapper
link_design view_wrap

# CLOCKS AND PORTS
# Zero port delays, so that a setup slack gives the period less the setup
# time and an arrival the clock-to-output. The clocks are propagated, so that
# the view's clock tree arcs count.
create_clock -name clk -period 1070 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_groups -asynchronous -group clk -group cfg_clk
set_propagated_clock [all_clocks]
set_input_transition 20 [all_inputs]
if {[info exists ::env(VIEW_DRIVER_LIB)]} { set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs] }
set_load 5 [all_outputs]
set_input_delay 0 -clock clk [get_ports {eq_valid eq_data*}]
set_output_delay 0 -clock clk [get_ports {soft_valid soft_data* soft_qjump}]
set_input_delay 0 -clock cfg_clk [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay 0 -clock cfg_clk [get_ports {reg_ack reg_rdata*}]

# FIGURES
proc figure {pattern direction side label period} {
    set ports {}
    foreach port [expr {$direction eq "from" ? [all_inputs -no_clocks] : [all_outputs]}] {
        if {[string match $pattern [get_full_name $port]]} { lappend ports $port }
    }
    sta::with_output_to_variable report [list report_checks -path_delay $side -$direction $ports -digits 2]
    if {![regexp {(-?[0-9.]+)\s+data arrival time} $report -> arrival]
        || ![regexp {(-?[0-9.]+)\s+slack} $report -> slack]} {
        error "view_ports: no $side path $direction $pattern"
    }
    switch $label {
        setup { set value [expr {$period - $slack}] }
        hold { set value [expr {-$slack}] }
        default { set value $arrival }
    }
    return [format "%s %s %.1f" $pattern $label $value]
}
set out [open $::env(VIEW_OUT) w]
foreach {pattern direction side label period} {
    eq_* from max setup 1070
    eq_* from min hold 1070
    reg_* from max setup 4000
    reg_* from min hold 4000
    soft_* to max clock_to_output_latest 1070
    soft_* to min clock_to_output_earliest 1070
    reg_* to max clock_to_output_latest 4000
    reg_* to min clock_to_output_earliest 4000
} {
    puts $out [figure $pattern $direction $side $label $period]
}
close $out
