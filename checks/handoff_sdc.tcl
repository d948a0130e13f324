# STANDALONE FILE
# A hand-off SDC must read without the sign-off command's procedures, so it may source nothing
set sdc $::env(CHECK_SDC)
set sourced $::env(CHECK_SOURCED)
set source [open $sdc]
set text [read $source]
close $source
if {!$sourced && [regexp -line {^\s*[^#]*\msource\M.*$} $text line]} {
    error "handoff_sdc: $sdc still sources a file: [string trim $line]"
}

# DESIGN AT ONE CORNER
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# CONSTRAINTS AND PARASITICS
# The project's constraints pick their reference register when read, so they
# are read twice around the parasitics, as the flow reads them. The hand-off
# file is read once and must propagate the clocks itself.
set spef $::env(CHECK_SPEF)
if {$sourced} {
    set clock_tree_built 1
    foreach pass {1 2} {
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        read_spef $spef
    }
} else {
    read_sdc $sdc
    read_spef $spef
    if {[llength [info commands at_mean_arrival]]} {
        error "handoff_sdc: $sdc brought in the sign-off procedures"
    }
    foreach clock [all_clocks] {
        if {![$clock is_propagated]} { error "handoff_sdc: $sdc leaves [get_name $clock] ideal" }
    }
}

# WORST SLACK PER PORT GROUP
# Ports are grouped by direction and by the word before their first underscore
set groups [dict create]
foreach port [all_inputs -no_clocks] {
    dict lappend groups input_[regsub {_.*} [get_full_name $port] {}] $port
}
foreach port [all_outputs] {
    dict lappend groups output_[regsub {_.*} [get_full_name $port] {}] $port
}

set out [open $::env(CHECK_OUT) w]
foreach group [lsort [dict keys $groups]] {
    set ports [dict get $groups $group]
    set direction [expr {[string match input_* $group] ? "-from" : "-to"}]
    foreach {side label} {max setup min hold} {
        set ends [find_timing_paths $direction $ports -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            puts $out "$group $label none"
            continue
        }
        puts $out [format "%s %s %.3f" $group $label [get_property [lindex $ends 0] slack]]
    }
}
puts $out "end"
close $out
puts "handoff_sdc: figures in $::env(CHECK_OUT)"
