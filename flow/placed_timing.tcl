source flow/common.tcl
open_stage 6_detail_place
read_sdc $sdc_file
if {[info exists signal_wire_layers]} {
    set_wire_rc -signal -layers $signal_wire_layers
}
estimate_parasitics -placement

# SLOW CORNER, PLACED
set reports $build_dir/reports
file mkdir $reports
set summary [open $reports/placed_timing.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/placed_worst_paths.rpt
report_checks -path_delay max -group_path_count 3 -format end > $reports/placed_worst_ends.rpt
report_design_area
report_worst_slack -max
report_tns
