source flow/common.tcl
open_stage 9_route

# FILLERS
filler_placement $fill_cells
global_connect
check_placement -verbose

# The router's own check again, with the fillers in
drt::check_drc -output_file $build_dir/reports/fill_drc.rpt
save_stage 10_fill
