source flow/common.tcl
set stage $::env(STAGE)
read_kit_timing SS
foreach lib $block_libraries { read_liberty $lib }
read_db $build_dir/$stage.odb

# NETLIST
# Taps and other cells without a function are left out.
write_verilog $build_dir/$stage.v
