source flow/common.tcl
open_stage 3_scan_swap
read_sdc $sdc_file

# Settings of the router's own, kept with the tools
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

# WIRE ESTIMATES
if {[info exists signal_wire_layers]} {
    set_wire_rc -signal -layers $signal_wire_layers
}

# GLOBAL PLACEMENT
# Timing-driven, so the port registers are pulled to their pins
global_placement -timing_driven -density $place_density -random_seed $place_seed
save_stage 4_global_place
