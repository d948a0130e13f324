source flow/common.tcl

# BLOCK VIEWS
# Each view is written in a session of its own, with the kit and the tiles
# of one corner loaded. With several corners, every model would take the
# slow corner's clock-to-output.
set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

if {$view eq "lef"} {
    read_db $build_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    exit
}

read_kit_timing $view
foreach lib $block_libraries { read_liberty $lib }
read_db $build_dir/final.odb
set_kit_rc

# MODEL CONSTRAINTS
# The driving cells of the SDC would be counted into every arc of the model.
set source [open $sdc_file]
set lines [split [read $source] "\n"]
close $source
set model_sdc $views_dir/${design}_model_$view.sdc
set view_sdc [open $model_sdc w]
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} { puts $view_sdc $line }
}
close $view_sdc

# TIMING ON EXTRACTED WIRES
# The port budgets count from a register that the SDC picks when it is read,
# so it is read again once the clocks run through the extracted wires, and
# the wires again after its loads.
set spef $build_dir/spef/final_$view.spef
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $spef
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Exceptions that end at a port are left out of the model, so the scan
# outputs keep plain clock-to-output arcs in place of their 1 ns bound.
write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
