source flow/common.tcl
source flow/corners.tcl
open_stage_corners 6_detail_place
read_sdc $sdc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers

# DEAD BUFFERS
# The scan stitch moves each scan_out port from its tie cell to the end of a
# chain, but synthesis had put buffers after the tie. Those stay behind on a
# net named after the port, which a netlist then shows as a second driver.
set block [ord::get_db_block]
set swept 0
while {1} {
    set dead {}
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} continue
        set used 0
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {![$pin isOutputSignal] || $net eq "NULL"} continue
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set used 1 }
        }
        if {!$used} { lappend dead $inst }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        set outputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend outputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
        foreach net $outputs { odb::dbNet_destroy $net }
        incr swept
    }
}
puts "cts: removed $swept dead buffers and ties"

# CLOCK TREE
# Options that only the router's own tree builder takes come from the tool hook
set clock_tree_options {}
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options

# TIMING AGAINST THE TREE
read_constraints_built
estimate_parasitics -placement
report_clock_latency -scenes slow -digits 1
report_clock_skew -scenes slow -digits 1
report_tns_by_corner cts_built

# REPAIR
# The delay cells are slim and barred with the rest, but hold repair needs
# them, or the port and scan paths take about twice as many buffers.
unset_dont_use [get_lib_cells $hold_cells]
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_clock_latency -scenes slow -digits 1 > $reports/cts_latency.rpt
report_clock_skew -scenes slow -digits 1 >> $reports/cts_latency.rpt
report_tns_by_corner cts_repaired $reports/cts_timing.txt
report_design_area
save_stage 7_cts
