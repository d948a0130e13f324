source flow/common.tcl
source flow/corners.tcl
source flow/top_corners.tcl
open_top_stage 9_route
read_constraints_built
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
read_spef -corner slow $build_dir/spef/9_route_SS.spef
read_spef -corner fast $build_dir/spef/9_route_FF.spef

# The SDC picks the register that its port budgets count from when it is
# read, so it is read again once the clocks run through the extracted wires,
# and the wires again after its loads.
read_constraints_built
read_spef -corner slow $build_dir/spef/9_route_SS.spef
read_spef -corner fast $build_dir/spef/9_route_FF.spef
set reports $build_dir/reports
report_tns_by_corner routed $reports/routed_timing.txt
source flow/top_ports.tcl

# CLOCK TRIM
# The tree was padded on placement estimates, and on the extracted wires the
# tile pins came about 11 ps early. The pads in front of the branches change
# threshold flavour, which keeps their footprint and their wires, until the
# tiles' registers (pin arrival plus latency in place) reach the insertion
# delay and the top's own registers meet them, each within the trim step.
set latency_in_place [dict get [read_tile_summary] slow late]
set tile_pins [tile_clock_pins]
set own_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    if {"clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    lappend own_pins $pin
}
proc tile_registers_arrival {} { expr {[mean_arrival $::tile_pins slow late] + $::latency_in_place} }
proc own_registers_arrival {} { mean_arrival $::own_pins slow late }

# A branch's first buffer and the pads in front of it, back to clk_root.
# Coarse pads are LVT and can only speed up, fine pads and the first
# buffers SLVT and can only slow down, so every branch can move both ways.
proc pad_chain {first} {
    set block [ord::get_db_block]
    set inst [$block findInst $first]
    set chain [list $inst]
    while {1} {
        set driver ""
        foreach pin [[[$inst findITerm A] getNet] getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "" || ![string match clk_pad_* [$driver getName]]} break
        lappend chain $driver
        set inst $driver
    }
    return $chain
}

proc flavours {inst} {
    set name [[$inst getMaster] getName]
    regexp {^(.*_75t_)(L|R|SL)$} $name -> stem current
    lmap tag {L R SL} { if {$tag eq $current} continue; set _ $stem$tag }
}

proc set_master {inst master} {
    set cell [get_cells [$inst getName]]
    unset_dont_touch $cell
    replace_cell $cell [get_lib_cells $master]
    set_dont_touch $cell
}

# Greedy: each round takes the single flavour change that brings the figure
# closest to its target, and stops when none brings it closer
proc trim {label chain figure target} {
    set value [$figure]
    for {set round 0} {$round < 16} {incr round} {
        set best [list [expr {abs($value - $target)}] "" "" $value]
        foreach inst $chain {
            set original [[$inst getMaster] getName]
            foreach master [flavours $inst] {
                set_master $inst $master
                set trial [$figure]
                if {abs($trial - $target) < [lindex $best 0] - 0.5} {
                    set best [list [expr {abs($trial - $target)}] $inst $master $trial]
                }
            }
            set_master $inst $original
        }
        lassign $best gap inst master trial
        if {$inst eq ""} break
        puts [format "clock trim: %s: %s to %s, %.1f ps to %.1f ps against %.1f" $label [$inst getName] $master $value $trial $target]
        set_master $inst $master
        set value $trial
    }
    return $value
}

set tiles_before [tile_registers_arrival]
set own_before [own_registers_arrival]
set common [pad_chain clk_root]
set tiles_after [trim "tiles" [concat $common [pad_chain clk_tile_pad_0]] tile_registers_arrival $clock_insertion]
set own_after [trim "own" [pad_chain clk_own_pad_0] own_registers_arrival $tiles_after]
set out [open $reports/clock_trim.txt w]
puts $out [format "tile_registers_ps before %.1f after %.1f" $tiles_before $tiles_after]
puts $out [format "own_registers_ps before %.1f after %.1f" $own_before $own_after]
close $out
puts [format "clock trim: tile registers %.1f to %.1f ps, own registers %.1f to %.1f ps" \
    $tiles_before $tiles_after $own_before $own_after]
read_constraints_built
read_spef -corner slow $build_dir/spef/9_route_SS.spef
read_spef -corner fast $build_dir/spef/9_route_FF.spef

# The flat reference on the trimmed tree and the extracted wires. The trim
# changes flavours only, so the wires and their parasitics stay.
set flat_reference [measure_flat_reference 10_eco [list $build_dir/spef/9_route_SS.spef $build_dir/spef/9_route_FF.spef]]

# REPAIR ON EXTRACTED WIRES
# The global routes of the top read setup up to 160 ps worse than the
# extraction, so the last repair goes by the extracted wires.
# The sign-off extraction reads the long buses slower than this one does,
# so setup and slew are mended with a margin.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
global_route -start_incremental
set held_ports [get_ports -quiet scan_en]
unset_case_analysis $held_ports
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 $held_ports
set_port_windows $eco_hold_margin $flat_reference 10_eco
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_size_down

# Hold repair comes after setup repair here, and with no setup margin of its
# own it may spend what setup repair won on the same paths. It now keeps
# every end it touches at this much setup slack. (Setup repair also mends the
# hold that its own changes break, with no such margin: on the layout of
# 961e7f7 that put a delay cell on eq_valid ahead of the south bank's clock
# gates, 35 ps of their setup at SS, for a gating hold check at FF.)
set eco_hold_setup_margin 35                   ;# ps, the job's +30 ps and 5 in hand
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin -skip_size_down
set_dont_use [get_lib_cells $hold_cells]

# HOLD CELLS THAT SETUP PAYS FOR
# Setup repair mends the hold that its own changes break, with no setup
# margin, and earlier stages padded hold on estimated wires. A delay cell on
# a path that now misses the setup margin is taken out again where hold at
# both corners keeps its margin without it, if it is the one load of its
# input net (else its loads would hang on the other branches too). Cells go
# one at a time, worst setup first, so that two in a row are never both
# taken on one reading. The step fails the stage if the block's worst setup
# came out worse.
proc path_slack {pin side scene} {
    set ends [find_timing_paths -through $pin -path_delay $side -scenes $scene]
    if {![llength $ends]} { return 1e9 }
    sta::time_sta_ui [[lindex $ends 0] slack]
}

proc early_arrival {pin scene} {
    sta::with_output_to_variable report [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):} $report -> rise fall]} {
        error "top_eco: no arrival at [get_full_name $pin]"
    }
    list $rise $fall
}

proc recover_hold_cells {setup_margin hold_margin} {
    set candidates {}
    foreach inst [get_cells -quiet hold*] {
        if {![string match HB* [get_property $inst ref_name]]} continue
        set output [get_pins -quiet [get_full_name $inst]/Y]
        if {![llength $output]} continue
        set input_net [get_nets -of_objects [get_pins [get_full_name $inst]/A]]
        if {[llength [get_pins -quiet -of_objects $input_net -filter "direction == input"]] != 1} continue
        set setup [path_slack $output max slow]
        if {$setup < $setup_margin} { lappend candidates [list $setup [get_full_name $inst]] }
    }
    set removed {}
    set worst_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    foreach item [lsort -real -index 0 $candidates] {
        set name [lindex $item 1]
        set input [get_pins $name/A]
        set output [get_pins $name/Y]
        set keeps 1
        foreach scene {slow fast} {
            lassign [early_arrival $input $scene] input_rise input_fall
            lassign [early_arrival $output $scene] output_rise output_fall
            set delay [expr {max($output_rise - $input_rise, $output_fall - $input_fall)}]
            if {[path_slack $output min $scene] - $delay < $hold_margin} { set keeps 0 }
        }
        if {!$keeps} continue
        set setup [path_slack $output max slow]
        # With no instance given the command takes out every buffer
        set cell [get_cells $name]
        if {[llength $cell] != 1} { error "top_eco: $name names [llength $cell] cells" }
        remove_buffers $cell
        if {[llength [get_cells -quiet $name]]} { error "top_eco: $name was not removed" }
        lappend removed $name
        puts [format "top_eco: took out %s, setup through it was %.1f ps" $name $setup]
    }
    set worst_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    puts [format "top_eco: %d of %d delay cells under the setup margin taken out, worst setup %.1f to %.1f ps" \
        [llength $removed] [llength $candidates] $worst_before $worst_after]
    if {$worst_after < $worst_before - 0.5} { error "top_eco: taking out delay cells made the worst setup worse" }
}
recover_hold_cells $eco_hold_setup_margin $eco_hold_margin

# SCAN SHIFT
# Hold of the chains and of the scan ports is mended in shift. Its
# constraints are read as a mode of their own, which drops those of func
# for the rest of the session.
read_sdc -mode shift $shift_sdc_file
set_propagated_clock [all_clocks]
report_tns_by_corner shift $reports/shift_timing.txt
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin -skip_size_down
set_dont_use [get_lib_cells $hold_cells]
report_tns_by_corner shift_repaired

# A delay cell that hold repair left on a long wire breaks the slew limit
unset_case_analysis $held_ports
repair_design -slew_margin $eco_slew_margin
set_case_analysis 1 $held_ports
keep_port_cells_in_banks
detailed_placement
global_route -end_incremental

# ROUTE THE CHANGES
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/eco_fill_drc.rpt
save_stage 10_eco

# FINAL VIEWS
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_db $build_dir/final.odb
