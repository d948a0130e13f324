source flow/common.tcl
source flow/corners.tcl
source flow/top_corners.tcl
set step $::env(ROUTE_STEP)
set reports $build_dir/reports
file mkdir $reports

if {$step eq "global"} {
    open_top_stage 7_cts
    read_constraints_built
    if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
    source flow/top_ports.tcl

    # GLOBAL ROUTE
    # Over the tiles only M6 and M7 are free, and the buses between the
    # tiles and the control take them in the channels too.
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_report_file $reports/congestion_first.rpt
    estimate_parasitics -global_routing
    report_tns_by_corner global_route

    # REPAIR ON GLOBAL ROUTES
    # scan_en is freed from its case analysis while slew is mended, or its
    # tree to the tiles' pins keeps every load it has
    global_route -start_incremental
    set_port_windows $hold_margin [load_flat_reference 7_cts] 8_global_route
    set held_ports [get_ports -quiet scan_en]
    unset_case_analysis $held_ports
    repair_design
    set_case_analysis 0 $held_ports
    # Setup repair here only grows cells and changes no threshold. Sizing for
    # slack and area together shrank cells and moved them to a slower
    # threshold on paths that met, and tripled the failing ends (runs record
    # "Top: setup repair on global routes").
    # Area is priced low for this repair alone. At the default price it ended
    # with ends still failing, by its own note that further steps gained less
    # than they cost while the top had eight times its cells' area free.
    set_opt_config -area_per_period 10
    repair_timing -setup -skip_last_gasp -skip_size_down -skip_vt_swap

    # The slim delay cells are freed for hold repair alone. Setup and slew
    # repair took them for buffers on the long buses, at slews over 200 ps.
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use [get_lib_cells $hold_cells]
    repair_design
    keep_port_cells_in_banks
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion.rpt
    estimate_parasitics -global_routing
    report_tns_by_corner global_route_repaired $reports/global_route_timing.txt
    report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/global_route_paths.rpt
    save_stage 8_global_route
} else {
    open_top_stage 8_global_route
    read_constraints_built

    # DETAILED ROUTE
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
    save_stage 9_route 1
}
