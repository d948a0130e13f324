source flow/common.tcl
source flow/top_corners.tcl

# The tree is balanced at the slow corner, and hold is repaired at both
open_top_stage 6_detail_place
read_sdc $sdc_file

# Settings of the router's own, kept with the tools
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

# WIRE ESTIMATES
# Clock nets between tree cells are routed on M6 and M7 and priced so. Nets
# that reach register and tile pins keep the kit's clock values, which come
# closer to their global routes than M6 and M7 do.
set_wire_rc -signal -layers $signal_wire_layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers

source flow/sweep_dead.tcl
source flow/top_ports.tcl
keep_port_cells_in_banks

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# TILE LATENCY
# Each tile's own tree adds its mean latency behind the tile's clk pin, as
# the tile's routed run measured it at the slow corner with the top's leaf
# buffer driving clk.
set summary [open $::env(TILE_SUMMARY)]
set text [read $summary]
close $summary
if {![regexp -line {^mean_latency_in_place_slow_late_ps\s+([0-9.]+)} $text -> tile_latency]
    || ![regexp -line {^registers\s+([0-9]+)} $text -> tile_register_count]} {
    error "top_cts: no mean_latency_in_place_slow_late_ps or registers in $::env(TILE_SUMMARY)"
}
set tile_target [expr {$clock_insertion - $tile_latency}]
puts [format "top_cts: tile latency %.1f ps, so the tile pins are due at %.1f ps and the top's registers at %.1f ps" \
    $tile_latency $tile_target $clock_insertion]

# SINKS
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set tile_pins {}
set own_pins {}
foreach pin [$clock_net getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} { lappend tile_pins $pin } else { lappend own_pins $pin }
}
puts "top_cts: [llength $tile_pins] tile clock pins, [llength $own_pins] clock pins of the top's own"

# TREE OF THE TOP'S OWN REGISTERS
# The tile pins leave the clock net while the tree builder balances the
# top's own registers and clock gates, so that it cannot rebuild the
# H-tree. cfg_clk gets its small tree in the same call.
foreach pin $tile_pins { $pin disconnect }
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_own_skew \
    -max_slew $clock_max_slew

# CELLS AND NETS OF THE H-TREE
set tree_cells {}

proc pin_centre {pin} {
    set box [$pin getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# A buffer at x, y (um) that takes input_net and drives a new net named after
# it. A net may not share its name with a cell, or the written netlist
# declares one name twice.
proc add_buffer {name master x y input_net} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend ::tree_cells $inst
    return $net
}

# LEGAL PLACES
# Cells of the trunk and the H-tree are set on the free site nearest to
# where they belong and kept there, and legalization moves the other cells
# out of their way. Otherwise a node in a crowded bank lands tens of microns
# off, and the tile pins behind it arrive late.
set fixed_spans {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} continue
    set box [$inst getBBox]
    dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set rows [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] $row
}]

proc fix_on_site {inst} {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set candidates {}
    foreach entry $::rows {
        lassign $entry start bottom end row
        if {$end - $start < 4 * $width} continue
        set left [expr {min(max($x, $start), $end - 2 * $width)}]
        lappend candidates [list [expr {abs($left - $x) + abs($bottom - $y)}] $row $left $end]
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance row left end
        set site [[$row getSite] getWidth]
        lassign [$row getOrigin] origin_x origin_y
        set left [expr {$origin_x + (($left - $origin_x) / $site) * $site}]
        set moved 1
        while {$moved} {
            set moved 0
            foreach span [expr {[dict exists $::fixed_spans $origin_y] ? [dict get $::fixed_spans $origin_y] : {}}] {
                lassign $span first last
                if {$left < $last && $left + $width > $first} {
                    set left [expr {$origin_x + (($last - $origin_x + $site - 1) / $site) * $site}]
                    set moved 1
                }
            }
        }
        if {$left + $width > $end} continue
        $inst setOrient [$row getOrient]
        $inst setLocation $left $origin_y
        $inst setPlacementStatus FIRM
        dict lappend ::fixed_spans $origin_y [list $left [expr {$left + $width}]]
        return
    }
    error "top_cts: no free site for [$inst getName]"
}

# ROOT
# A common root buffer at the port feeds the branch of the top's own tree
# and the trunk to the tiles. Each branch starts with a buffer of its own,
# in front of which its padding goes.
set port_box [$clock_port getBBox]
set port_x [expr {[$port_box xMin] / double($dbu)}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set own_roots [lmap pin [$clock_net getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
set root_net [add_buffer clk_root $clock_node_buffer [expr {$port_x + 2.0}] $port_y $clock_net]
set own_net [add_buffer clk_own_pad_0 $clock_node_buffer [expr {$port_x + 4.0}] [expr {$port_y - 2.0}] $root_net]
foreach pin $own_roots {
    $pin disconnect
    $pin connect $own_net
}

# H-TREE TO THE TILES
# The tile pins are split in halves, first across the columns while more
# than two remain, then across the rows, then across the last pair of
# columns. Every node then stands in a vertical channel, midway between the
# halves it drives, so each tile pin sees the same wire and the same cells.
# A leaf buffer stands right beside each tile pin.
proc distinct {values} { lsort -real -unique [lmap value $values { expr {round($value)} }] }

proc build_branch {name pins input_net} {
    if {[llength $pins] == 1} {
        set pin [lindex $pins 0]
        lassign [pin_centre $pin] x y
        $pin connect [add_buffer $name $::clock_leaf_buffer $x [expr {$y + $::clock_leaf_offset}] $input_net]
        fix_on_site [$::block findInst $name]
        return
    }
    set xs [lmap pin $pins { lindex [pin_centre $pin] 0 }]
    set ys [lmap pin $pins { lindex [pin_centre $pin] 1 }]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set net [add_buffer $name $::clock_node_buffer $x $y $input_net]
    fix_on_site [$::block findInst $name]

    set columns [distinct $xs]
    set rows [distinct $ys]
    if {[llength $columns] > 2 || [llength $rows] == 1} {
        set axis 0
        set middle $x
    } else {
        set axis 1
        set middle $y
    }
    set low {}
    set high {}
    foreach pin $pins {
        if {[lindex [pin_centre $pin] $axis] < $middle} { lappend low $pin } else { lappend high $pin }
    }
    build_branch ${name}_0 $low $net
    build_branch ${name}_1 $high $net
}

# The root of the H-tree stands in the middle of the tile pins, and the trunk
# from the port reaches it in even steps. A trunk buffer that would stand on
# a tile goes to the nearest row, which only lengthens the trunk that all
# tiles share.
set xs [lmap pin $tile_pins { lindex [pin_centre $pin] 0 }]
set ys [lmap pin $tile_pins { lindex [pin_centre $pin] 1 }]
set root_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
set root_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
set trunk_length [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]
set steps [expr {max(1, int(ceil($trunk_length / $clock_trunk_step)))}]

set tile_trunk [add_buffer clk_tile_pad_0 $clock_node_buffer [expr {$port_x + 4.0}] $port_y $root_net]
for {set step 1} {$step < $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    set tile_trunk [add_buffer clk_tile_trunk_$step $clock_node_buffer \
        [expr {$port_x + $share * ($root_x - $port_x)}] [expr {$port_y + $share * ($root_y - $port_y)}] $tile_trunk]
    fix_on_site [$block findInst clk_tile_trunk_$step]
}
build_branch clk_tile $tile_pins $tile_trunk

detailed_placement

# ARRIVALS
# The insertion delay of a pin is its rising clock's late arrival at the
# slow corner, with the SDC's 5% derate divided out.
proc arrival {pin} {
    sta::with_output_to_variable report [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $report -> early late]} {
        error "top_cts: no rising clk arrival at [get_full_name $pin]"
    }
    expr {$late / 1.05}
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc tile_arrivals {} {
    lmap pin $::tile_pins { arrival [get_pins "[[$pin getInst] getName]/clk"] }
}
proc own_arrivals {} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_property $pin instance] is_macro]} continue
        if {"clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
        lappend found [arrival $pin]
    }
    return $found
}
proc measure {label} {
    detailed_placement
    estimate_parasitics -placement
    set tiles [tile_arrivals]
    set own [own_arrivals]
    puts [format "top_cts: %s: tile pins %.1f to %.1f ps (mean %.1f), own registers %.1f to %.1f ps (mean %.1f)" \
        $label [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles] [mean $tiles] \
        [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own] [mean $own]]
    list [mean $tiles] [mean $own]
}

set_propagated_clock [all_clocks]
lassign [measure "tree built"] tile_mean own_mean

# BALANCE OF THE TOP'S OWN TREE
# The tree builder leaves the gated groups of the port banks up to about
# 100 ps apart. Each register hangs on a head, its clock gate or else the
# buffer that drives it, and a head whose registers arrive early gets pad
# buffers in front of its clock input.
# The first round pads whole clock gates with coarse steps, the second the
# leaf buffers and gates that drive registers directly with fine steps.
proc head_of {pin level} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set head ""
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
        if {$driver eq "" || [string match clk_* [$driver getName]]} break
        if {$head eq ""} { set head $driver }
        if {$level eq "leaf" || [string match ICG* [[$driver getMaster] getName]]} { return $driver }
        set net [[lindex [lmap term [$driver getITerms] { if {[$term isInputSignal]} { set term } else continue }] 0] getNet]
    }
    return $head
}

proc insert_pads {pin count master} {
    set net [$pin getNet]
    lassign [[$pin getInst] getLocation] x y
    $pin disconnect
    for {set index 0} {$index < $count} {incr index} {
        set name "clk_pad_[incr ::pad_serial]"
        set net [add_buffer $name $master [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $net]
        fix_on_site [$::block findInst $name]
    }
    $pin connect $net
}
set pad_serial 0

set own_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    if {"clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    lappend own_clock_pins $pin
}
foreach {level master step} [list gate $clock_pad_buffer $clock_pad_step leaf $clock_fine_pad_buffer $clock_fine_pad_step] {
    set heads {}
    foreach pin $own_clock_pins {
        set head [head_of $pin $level]
        if {$head ne ""} { dict lappend heads [$head getName] $pin }
    }
    set means [dict map {head pins} $heads { mean [lmap pin $pins { arrival $pin }] }]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set padded 0
    dict for {head value} $means {
        set count [expr {int(round(($latest - $value) / $step))}]
        if {$count < 1} continue
        set inst [$block findInst $head]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        insert_pads [$inst findITerm $input] $count $master
        incr padded $count
    }
    lassign [measure "$padded pads at the ${level}s of the top's own tree"] tile_mean own_mean
}

# PADDING
# Both branches are delayed until their means reach their targets. What
# both lack goes in at the common root, so that as little of the padding as
# possible lies off the path that the tiles and the top's registers share.
# Coarse pads go in first, as many as fit below the target. They stand in
# front of the first buffer of their branch, which keeps driving the
# branch's long wire.
set step $clock_pad_step
set common [expr {int(floor(min($tile_target - $tile_mean, $clock_insertion - $own_mean) / $step))}]
if {$common > 0} {
    insert_pads [[$block findInst clk_root] findITerm A] $common $clock_pad_buffer
    set before $tile_mean
    lassign [measure "$common pads before clk_root"] tile_mean own_mean
    set step [expr {max(1.0, ($tile_mean - $before) / $common)}]
}
foreach {first target} [list clk_tile_pad_0 $tile_target clk_own_pad_0 $clock_insertion] {
    set mean [expr {$first eq "clk_tile_pad_0" ? $tile_mean : $own_mean}]
    set count [expr {int(floor(($target - $mean) / $step))}]
    if {$count < 1} continue
    insert_pads [[$block findInst $first] findITerm A] $count $clock_pad_buffer
    lassign [measure "$count pads before $first"] tile_mean own_mean
}

# Fine pads then go into each branch one at a time, while the next one
# still brings its mean closer to the target. A fine pad at the root would
# move both branches by a whole step. The ECO trims what remains on the
# extracted wires.
foreach {first target} [list clk_tile_pad_0 $tile_target clk_own_pad_0 $clock_insertion] {
    set step $clock_fine_pad_step
    set mean [expr {$first eq "clk_tile_pad_0" ? $tile_mean : $own_mean}]
    while {$target - $mean > $step / 2.0} {
        insert_pads [[$block findInst $first] findITerm A] 1 $clock_fine_pad_buffer
        lassign [measure "a fine pad before $first"] tile_mean own_mean
        set after [expr {$first eq "clk_tile_pad_0" ? $tile_mean : $own_mean}]
        set step [expr {max(1.0, $after - $mean)}]
        set mean $after
    }
}
detailed_placement

# The hand-built tree and its padding stay as they are through repair
foreach inst $tree_cells { set_dont_touch [get_cells [$inst getName]] }

# REPORTS
set reports $build_dir/reports
file mkdir $reports
lassign [measure "final"] tile_mean own_mean
set tiles [tile_arrivals]
set own [own_arrivals]
set tile_registers [expr {[llength $tiles] * $tile_register_count}]
set core_mean [expr {(($tile_mean + $tile_latency) * $tile_registers + $own_mean * [llength $own]) / ($tile_registers + [llength $own])}]
set shifted [lmap value $tiles { expr {$value + $tile_latency} }]
set spread [expr {max([tcl::mathfunc::max {*}$shifted], [tcl::mathfunc::max {*}$own]) - min([tcl::mathfunc::min {*}$shifted], [tcl::mathfunc::min {*}$own])}]
set out [open $reports/clock_tree.txt w]
puts $out [format "tile_latency_ps %.1f" $tile_latency]
puts $out [format "tile_pin_arrival_ps min %.1f mean %.1f max %.1f" [tcl::mathfunc::min {*}$tiles] $tile_mean [tcl::mathfunc::max {*}$tiles]]
puts $out [format "own_register_arrival_ps min %.1f mean %.1f max %.1f" [tcl::mathfunc::min {*}$own] $own_mean [tcl::mathfunc::max {*}$own]]
puts $out [format "core_register_mean_ps %.1f" $core_mean]
puts $out [format "top_spread_ps %.1f" $spread]
puts $out "tree_buffers [llength $tree_cells]"
foreach bank {u_in_bank u_out_bank} {
    set values {}
    foreach pin [all_registers -clock_pins] {
        if {[string match $bank.* [get_full_name $pin]]} { lappend values [arrival $pin] }
    }
    puts $out [format "%s_arrival_ps min %.1f mean %.1f max %.1f" $bank \
        [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}
close $out
report_clock_skew -scenes slow -digits 1 > $reports/clock_skew.rpt
report_clock_latency -scenes slow -digits 1 >> $reports/clock_skew.rpt

# TIMING AGAINST THE TREE
# Port budgets count from the mean arrival once the tree stands.
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set parasitics $build_dir/port_reference/7_cts_parasitics
file delete -force $parasitics
file mkdir $parasitics
estimate_parasitics -placement -spef_file $parasitics/top.spef
set flat_reference [measure_flat_reference 7_cts [list $parasitics/top_slow.spef $parasitics/top_fast.spef]]
set_port_windows $hold_margin $flat_reference 7_cts
repair_design
repair_timing -setup -skip_last_gasp

# The slim delay cells serve hold repair alone
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
keep_port_cells_in_banks
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "top_cts: %s setup %.1f ps, hold %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
save_stage 7_cts
