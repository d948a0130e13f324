# FLAT REFERENCE OF THE PORT BUDGETS, ONE CORNER
# Run by the top's stages in a session of its own. The stage's netlist and
# parasitics and the tile's routed netlist, each copy with the tile's own
# parasitics, are read flat, and the project's SDC is read as the own flat
# timing check reads it: twice, the second time once the clocks run through
# the wires, so that its pick of the register at the mean clock arrival is
# made on this layout. The pick, its clock arrival, and the arrival at the
# top-level driver of the clk pin of the tile that holds it are written to
# PORT_REF_OUT, for the stage, which times the top with the tiles' views.
source flow/reference_arrival.tcl

foreach lib $::env(PORT_REF_LIBS) { read_liberty $lib }
foreach netlist $::env(PORT_REF_NETLISTS) { read_verilog $netlist }
link_design $::env(PORT_REF_TOP)

proc read_constraints_and_parasitics {} {
    read_sdc $::env(PORT_REF_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(PORT_REF_SPEF)
    foreach {instance spef} $::env(PORT_REF_BLOCKS) { read_spef -path $instance $spef }
}
set clock_tree_built 1
read_constraints_and_parasitics
read_constraints_and_parasitics

set reference [reference_pin_of [at_mean_arrival clk]]
set drivers [dict create {*}$::env(PORT_REF_DRIVERS)]
set name [get_full_name $reference]
set driver "-"
foreach {instance pin} $drivers {
    if {[string match $instance/* $name]} { set driver $pin }
}
set out [open $::env(PORT_REF_OUT) w]
puts $out "corner $::env(PORT_REF_CORNER)"
puts $out "reference $name"
puts $out [format "reference_ps %.3f %.3f" {*}[clock_arrival_pair $reference]]
puts $out "driver $driver"
if {$driver ne "-"} {
    puts $out [format "driver_ps %.3f %.3f" {*}[clock_arrival_pair [get_pins $driver]]]
}
close $out
puts "port_reference: $::env(PORT_REF_CORNER) reference $name, driver $driver"
