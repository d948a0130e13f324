source flow/common.tcl

# ABSTRACT OF A STAGE
# The outline and the pins are fixed from the floorplan on, so an abstract of
# the placed level can stand in for the routed one where no routed level exists.
read_db $build_dir/$::env(ABSTRACT_STAGE).odb
file mkdir [file dirname $::env(ABSTRACT_OUT)]
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)
