# A netlist of a saved database, for the checks that read Verilog
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_OUT)
