source flow/common.tcl

# ABSTRACT FOR THE TOP
# Each view is written in a session of its own. With several corners loaded,
# every model would take the slow corner's clock-to-output.
set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

if {$view eq "lef"} {
    read_db $build_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    exit
}

read_kit_timing $view
read_db $build_dir/final.odb
set_kit_rc

# The models come from the SDC less its driving cells, which would otherwise
# be counted into every arc.
set source [open $sdc_file]
set lines [split [read $source] "\n"]
close $source
set model_sdc $build_dir/views_$view.sdc
set view_sdc [open $model_sdc w]
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} { puts $view_sdc $line }
}
close $view_sdc

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $views_dir/${design}_$view.spef
write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
