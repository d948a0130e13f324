source flow/common.tcl
source flow/corners.tcl
source flow/top_corners.tcl
open_top_stage 9_route
read_constraints_built
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
read_spef -corner slow $build_dir/spef/9_route_SS.spef
read_spef -corner fast $build_dir/spef/9_route_FF.spef

# The SDC picks the register that its port budgets count from when it is
# read, so it is read again once the clocks run through the extracted wires,
# and the wires again after its loads.
read_constraints_built
read_spef -corner slow $build_dir/spef/9_route_SS.spef
read_spef -corner fast $build_dir/spef/9_route_FF.spef
set reports $build_dir/reports
report_tns_by_corner routed $reports/routed_timing.txt

# REPAIR ON EXTRACTED WIRES
# The global routes of the top read setup up to 160 ps worse than the
# extraction, so the last repair goes by the extracted wires.
# The sign-off extraction reads the long buses slower than this one does,
# so setup and slew are mended with a margin.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
global_route -start_incremental
set held_ports [get_ports -quiet scan_en]
unset_case_analysis $held_ports
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 $held_ports
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use [get_lib_cells $hold_cells]

# SCAN SHIFT
# Hold of the chains and of the scan ports is mended in shift. Its
# constraints are read as a mode of their own, which drops those of func
# for the rest of the session.
read_sdc -mode shift $shift_sdc_file
set_propagated_clock [all_clocks]
report_tns_by_corner shift $reports/shift_timing.txt
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use [get_lib_cells $hold_cells]
report_tns_by_corner shift_repaired

# A delay cell that hold repair left on a long wire breaks the slew limit
unset_case_analysis $held_ports
repair_design -slew_margin $eco_slew_margin
set_case_analysis 1 $held_ports
detailed_placement
global_route -end_incremental

# ROUTE THE CHANGES
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/eco_fill_drc.rpt
save_stage 10_eco

# FINAL VIEWS
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_db $build_dir/final.odb
