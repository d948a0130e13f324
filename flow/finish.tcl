source flow/common.tcl
source flow/corners.tcl
open_stage_corners 11_eco
set block [ord::get_db_block]
set reports $build_dir/reports

# FINAL VIEWS OF THE LAYOUT
# Written before any timing, from the database as the router left it
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_db $build_dir/final.odb

# CHECKS
check_placement -verbose
drt::check_drc -output_file $reports/final_drc.rpt
set antennas [check_antennas -report_file $reports/final_antenna.rpt]
set drc_file [open $reports/final_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file

# EXTRACTED TIMING
read_constraints_built
read_spef -corner slow $build_dir/spef/11_eco_SS.spef
read_spef -corner fast $build_dir/spef/11_eco_FF.spef
report_tns_by_corner final $reports/final_timing.txt
report_clock_latency -scenes slow -digits 1 > $reports/final_clock.rpt
report_clock_skew -scenes slow -digits 1 >> $reports/final_clock.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/final_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/final_hold_paths.rpt

# Mean insertion delay at the registers, slow corner, as the port budgets count it
set mean_latency [mean_clock_arrival clk slow]

# LATENCY IN PLACE
# In the top a BUFx12f leaf buffer stands 1.5 um from clk, which gives the
# root a sharper edge than the SDC's port driver does, so the tile adds
# about 9 ps less in place. The top's tree is balanced to these figures.
# Early and late arrivals are kept apart, with the SDC's 5% derates divided
# out, because the flat block's hold checks take the late one and its setup
# checks the early one.
set_driving_cell -lib_cell BUFx12f_ASAP7_75t_SL -pin Y [get_ports clk]
read_spef -corner slow $build_dir/spef/11_eco_SS.spef
read_spef -corner fast $build_dir/spef/11_eco_FF.spef
set in_place {}
foreach corner {slow fast} {
    set early 0.0
    set late 0.0
    set pins [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins]
    foreach pin $pins {
        sta::with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $report -> pin_early pin_late]} {
            error "finish: no rising clk arrival at [get_full_name $pin]"
        }
        set early [expr {$early + $pin_early / 0.95}]
        set late [expr {$late + $pin_late / 1.05}]
    }
    dict set in_place $corner [list [expr {$early / [llength $pins]}] [expr {$late / [llength $pins]}]]
}

# CELLS
set counts [dict create cells 0 registers 0 clock_buffers 0 filler 0 tap 0 slvt 0]
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name]} { dict incr counts filler; continue }
    dict incr counts cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match TAPCELL* $name]} { dict incr counts tap }
    if {[string match *DFF* $name] || [string match SDF* $name]} { dict incr counts registers }
    if {[string match clkbuf* [$inst getName]]} { dict incr counts clock_buffers }
    if {[string match *_75t_SL $name]} { dict incr counts slvt }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set summary [open $reports/final_summary.txt w]
dict for {key value} $counts { puts $summary "$key $value" }
puts $summary [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
puts $summary [format "mean_latency_slow_ps %.1f" $mean_latency]
dict for {corner pair} $in_place {
    puts $summary [format "mean_latency_in_place_%s_early_ps %.1f" $corner [lindex $pair 0]]
    puts $summary [format "mean_latency_in_place_%s_late_ps %.1f" $corner [lindex $pair 1]]
}
puts $summary "drc_markers $drc_count"
puts $summary "antenna_violations $antennas"
close $summary

if {$drc_count || $antennas} {
    error "finish: $drc_count router markers and $antennas antenna violations in the final layout"
}
