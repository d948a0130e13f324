source flow/common.tcl
set stage $::env(EXTRACT_STAGE)
set spef_dir $build_dir/spef
file mkdir $spef_dir
open_stage $stage

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same
# parasitics. A session of its own keeps the extraction out of the database.
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
foreach corner {SS TT FF} {
    write_spef $spef_dir/${stage}_$corner.spef
}
