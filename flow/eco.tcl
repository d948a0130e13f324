source flow/common.tcl
source flow/corners.tcl
open_stage_corners 10_fill
read_constraints_built
read_spef -corner slow $build_dir/spef/10_fill_SS.spef
read_spef -corner fast $build_dir/spef/10_fill_FF.spef
set reports $build_dir/reports
report_tns_by_corner routed $reports/routed_timing.txt

# REPAIR ON EXTRACTED WIRES
# The stage runs whether or not anything fails, so that its database is
# always the final one.
unset_dont_use [get_lib_cells $hold_cells]
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental

# ROUTE THE CHANGES
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $reports/eco_fill_drc.rpt
save_stage 11_eco
