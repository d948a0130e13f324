# LIBRARIES AND NETLISTS
# One mode at one corner. Hardened blocks are read as their own netlists, so
# the whole hierarchy is timed flat, each block with its own parasitics.
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# CONSTRAINTS AND PARASITICS
# The port budgets count from the register at the mean clock arrival, which
# the SDC picks when it is read. It is read a second time once the clocks
# are propagated through the extracted wires, so that the pick is made on
# this layout's arrivals, and the parasitics follow it again because the
# SDC's loads replace theirs.
proc read_constraints_and_parasitics {} {
    foreach sdc $::env(CHECK_SDC) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    read_spef $::env(CHECK_SPEF)
    foreach {instance spef} $::env(CHECK_BLOCK_SPEF) {
        read_spef -path $instance $spef
    }
}

set clock_tree_built 1
read_constraints_and_parasitics
read_constraints_and_parasitics

# REFERENCE OF THE PORT BUDGETS
# The register that the SDC's port budgets count from, and its early and late
# clock arrival, for setting beside the reference that the layout flow used
if {[info exists ::core_outside]} {
    source flow/reference_arrival.tcl
    set pin [reference_pin_of $::core_outside]
    set out [open $::env(CHECK_OUT_DIR)/reference.txt w]
    puts $out "reference [get_full_name $pin]"
    puts $out [format "reference_ps %.3f %.3f" {*}[clock_arrival_pair $pin]]
    close $out
}

# DRIVERS WITHOUT PARASITICS
# Each driver in the report, with its net and the loads on that net across
# the hierarchy. A pin that cannot be found is written as unresolved.
report_parasitic_annotation -report_unannotated > $::env(CHECK_OUT_DIR)/parasitics.txt
set report [open $::env(CHECK_OUT_DIR)/parasitics.txt]
set out [open $::env(CHECK_OUT_DIR)/unannotated.tsv w]
foreach line [split [read $report] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin] && [llength [get_ports -quiet $name]] == 1} {
        set pin [sta::get_port_pin [get_ports $name]]
    }
    if {[llength $pin] != 1} {
        puts $out "$name\t-\tunresolved"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} {
        puts $out "[get_full_name $pin]\t-\t0"
        continue
    }
    set loads 0
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            incr loads
        }
    }
    $connected finish
    puts $out "[get_full_name $pin]\t[get_full_name $net]\t$loads"
}
close $report
close $out

# SLACK
set out [open $::env(CHECK_OUT_DIR)/slack.txt w]
foreach {side name} {max setup min hold} {
    puts $out [format "%s_wns_ps %.2f" $name [expr {1e12 * [sta::worst_slack_cmd $side]}]]
    puts $out [format "%s_tns_ps %.2f" $name [expr {1e12 * [sta::total_negative_slack_cmd $side]}]]
}
close $out
report_checks -path_delay max -group_path_count 3 > $::env(CHECK_OUT_DIR)/setup_paths.txt
report_checks -path_delay min -group_path_count 3 > $::env(CHECK_OUT_DIR)/hold_paths.txt

# WORST PATH AT EACH PORT BUS
# Full paths, for setting the block's Liberty view beside flat timing
set out [open $::env(CHECK_OUT_DIR)/port_paths.txt w]
close $out
foreach {direction pattern} {from eq_* to soft_* from reg_* to reg_*} {
    set ports {}
    foreach port [expr {$direction eq "from" ? [all_inputs -no_clocks] : [all_outputs]}] {
        if {[string match $pattern [get_full_name $port]]} { lappend ports $port }
    }
    if {![llength $ports]} continue
    foreach side {max min} {
        report_checks -path_delay $side -$direction $ports -digits 2 >> $::env(CHECK_OUT_DIR)/port_paths.txt
    }
}

# WORST PATH OF EACH GROUP
# Ports are also grouped by the word before their first underscore (eq_,
# soft_, reg_), so that each bus can be set beside its budget. Crossings
# are the paths between the two clocks, which only a bound on their delay
# times, so they have no hold side.
proc report_worst {out group from to sides} {
    foreach side $sides {
        set ends {}
        if {[llength $from] && [llength $to]} {
            set ends [find_timing_paths -from $from -to $to -path_delay $side -sort_by_slack -group_path_count 1]
        }
        if {![llength $ends]} {
            puts $out "$group $side none"
            continue
        }
        set end [lindex $ends 0]
        puts $out [format "%s %s %.2f %s %s" $group $side [expr {1e12 * [$end slack]}] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

set data_pins [all_registers -data_pins]
set clock_pins [all_registers -clock_pins]
set out [open $::env(CHECK_OUT_DIR)/groups.txt w]
report_worst $out input_to_register [all_inputs -no_clocks] $data_pins {max min}
report_worst $out register_to_register $clock_pins $data_pins {max min}
report_worst $out register_to_output $clock_pins [all_outputs] {max min}
report_worst $out core_to_config [get_clocks -quiet clk] [get_clocks -quiet cfg_clk] max
report_worst $out config_to_core [get_clocks -quiet cfg_clk] [get_clocks -quiet clk] max
foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
    set buses [dict create]
    foreach port $ports {
        dict lappend buses [regsub {_.*} [get_full_name $port] {}] $port
    }
    foreach bus [lsort [dict keys $buses]] {
        if {$direction eq "input"} {
            report_worst $out ${direction}_$bus [dict get $buses $bus] $data_pins {max min}
        } else {
            report_worst $out ${direction}_$bus $clock_pins [dict get $buses $bus] {max min}
        }
    }
}
close $out

# CLOCK ARRIVAL AT EVERY REGISTER
# Latency and skew are those of the tree itself, so the derates are taken off.
unset_timing_derate
set out [open $::env(CHECK_OUT_DIR)/latency.tsv w]
foreach pin [all_registers -edge_triggered -clock_pins] {
    foreach clock [get_property $pin clocks] {
        puts $out [format "%s\t%s\t%.3f" [get_full_name $pin] [get_name $clock] [get_property $pin arrival_max_rise]]
    }
}
close $out
puts "level timing written to $::env(CHECK_OUT_DIR)"
