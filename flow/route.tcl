source flow/common.tcl
source flow/corners.tcl
set step $::env(ROUTE_STEP)
set reports $build_dir/reports
file mkdir $reports

if {$step eq "global"} {
    open_stage_corners 7_cts
    read_constraints_built
    unset_dont_use [get_lib_cells $hold_cells]

    # GLOBAL ROUTE
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_report_file $reports/congestion_first.rpt -verbose
    estimate_parasitics -global_routing
    report_tns_by_corner global_route

    # REPAIR ON GLOBAL ROUTES
    global_route -start_incremental
    repair_design
    repair_timing -setup -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion.rpt
    estimate_parasitics -global_routing
    report_tns_by_corner global_route_repaired $reports/global_route_timing.txt

    # ANTENNAS
    # The kit's LEF states no antenna rules, so this finds nothing today and
    # stays for a kit that does.
    set antennas [check_antennas -report_file $reports/antenna_global.rpt]
    if {$antennas > 0} { repair_antennas -ratio_margin 20 }
    save_stage 8_global_route
} else {
    open_stage_corners 8_global_route
    read_constraints_built

    # DETAILED ROUTE
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
    check_antennas -report_file $reports/antenna.rpt
    save_stage 9_route
}
