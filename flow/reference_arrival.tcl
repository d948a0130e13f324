# CLOCK ARRIVAL AT A REFERENCE
# Early and late arrival of the rising clk edge at a pin, in ps, as the
# timer reports them, derates included: the port budgets of the SDC count
# from these arrivals. Input setup counts from the late one and input hold
# from the early one; output setup from the early one and output hold from
# the late one, with the pessimism of the common clock path taken off.
proc clock_arrival_pair {pin {scene ""}} {
    set options [list -digits 3]
    if {$scene ne ""} { lappend options -scene $scene }
    sta::with_output_to_variable report [list report_arrival {*}$options $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        error "reference_arrival: no rising clk arrival at [get_full_name $pin]"
    }
    list $early $late
}

# The pin named by -reference_pin in the words that at_mean_arrival returns
proc reference_pin_of {words} {
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { error "reference_arrival: no reference pin in '$words'; is the tree built?" }
    lindex $words [expr {$at + 1}]
}
