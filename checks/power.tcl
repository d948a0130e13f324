# LIBRARIES AND NETLIST
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(CHECK_NETLIST) {
    read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# CONSTRAINTS AND PARASITICS
set clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
if {[info exists ::env(CHECK_BLOCK_SPEF)]} {
    foreach {instance spef} $::env(CHECK_BLOCK_SPEF) {
        read_spef -path $instance $spef
    }
}

# ONE REPORT PER ACTIVITY FILE
# Every file names every net of the design, so each reading replaces the last.
# Instances of CHECK_APART are also reported one by one, so that a block
# read as its Liberty view can be taken off the total.
foreach {label path} $::env(CHECK_ACTIVITY) {
    read_saif -scope $::env(CHECK_SCOPE) $path
    report_activity_annotation
    report_power -digits 5 -format json > $::env(CHECK_OUT_DIR)/power_$label.json
    if {[info exists ::env(CHECK_APART)]} {
        set apart [get_cells -filter "ref_name == $::env(CHECK_APART)" *]
        report_power -instances $apart -digits 5 -format json > $::env(CHECK_OUT_DIR)/power_${label}_apart.json
    }
}
