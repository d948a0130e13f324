source flow/common.tcl
open_stage 5_scan_stitch
read_sdc $sdc_file

# Settings of the router's own, kept with the tools
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

# WIRE ESTIMATES
# Long nets of the top run on M6 and M7 over the tiles and in the channels,
# so they are estimated with those layers' values.
if {[info exists signal_wire_layers]} {
    set_wire_rc -signal -layers $signal_wire_layers
}

# PORT BUFFERS
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
# scan_en is held by case analysis in func and would keep all its loads on
# one wire, so it is freed while the buffers are planned.
set held_ports [get_ports -quiet scan_en]
unset_case_analysis $held_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $held_ports
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 6_detail_place 1
