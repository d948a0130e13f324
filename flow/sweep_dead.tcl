# DEAD BUFFERS
# The scan stitch moves each scan_out port from its tie cell to the end of a
# chain, but synthesis had put buffers after the tie. Those stay behind on a
# net named after the port, which a netlist then shows as a second driver.
set swept 0
while {1} {
    set dead {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} continue
        set used 0
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {![$pin isOutputSignal] || $net eq "NULL"} continue
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set used 1 }
        }
        if {!$used} { lappend dead $inst }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        set outputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend outputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
        foreach net $outputs { odb::dbNet_destroy $net }
        incr swept
    }
}
puts "removed $swept dead buffers and ties"
