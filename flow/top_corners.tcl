# The top is timed at the slow and the fast corner, each with the tile's own
# view of that corner beside the kit's libraries.
proc open_top_stage {name} {
    define_corners slow fast
    foreach lib [kit_libraries SS] { read_liberty -corner slow $lib }
    foreach lib $::block_libraries { read_liberty -corner slow $lib }
    foreach lib [kit_libraries FF] { read_liberty -corner fast $lib }
    foreach lib $::env(BLOCK_LIBS_FAST) { read_liberty -corner fast $lib }
    read_db $::build_dir/$name.odb
    set_kit_rc
    bar_cells
}
