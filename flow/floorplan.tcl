source flow/common.tcl

# NETLIST
read_kit
foreach lef $block_lefs { read_lef $lef }
read_kit_timing SS
foreach lib $block_libraries { read_liberty $lib }
read_verilog $build_dir/synth.v
link_design $design
read_sdc $sdc_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# DIE AND ROWS
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
set die_w [snap_up $die_width $die_grid_x]
set die_h [snap_up $die_height $die_grid_y]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts [format "floorplan: die %.3f x %.3f um, synthesized cell area %.1f um2, outline from area %.0f um2" \
    $die_w $die_h $cell_area [expr {$cell_area * 1.2 / $utilization_target}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# MACROS
# Tiles go in ring order, and a tile whose ring runs west is mirrored, so that
# every window link reaches the next tile over one channel.
if {[info exists tile_ring]} {
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp {(\d+)\D*$} [$inst getName] -> index]} {
            dict set tiles $index $inst
        }
    }
    if {[dict size $tiles] != [llength $tile_ring]} {
        error "floorplan: [dict size $tiles] tiles in the netlist, [llength $tile_ring] in the ring"
    }
    set tile_master [[dict get $tiles 0] getMaster]
    set tile_w [expr {[$tile_master getWidth] / double($dbu)}]
    set tile_h [expr {[$tile_master getHeight] / double($dbu)}]
    if {abs($tile_w - $tile_width) > 0.001 || abs($tile_h - $tile_height) > 0.001} {
        error "floorplan: the tile's view is $tile_w x $tile_h um, the settings plan $tile_width x $tile_height"
    }
    set count [llength $tile_ring]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $tile_ring $index] column row
        lassign [lindex $tile_ring [expr {($index + $count - 1) % $count}]] previous_column
        lassign [lindex $tile_ring [expr {($index + 1) % $count}]] next_column
        set orientation [expr {$next_column < $previous_column ? "MY" : "R0"}]
        set x [expr {$array_x + $column * ($tile_w + $channel)}]
        set y [expr {$array_y + $row * ($tile_h + $channel)}]
        set inst [dict get $tiles $index]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
    }

    # Cells of the control and the port banks stay in their own areas
    foreach {name box patterns} $regions {
        set region [odb::dbRegion_create $block $name]
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set group [odb::dbGroup_create $region $name]
        set members 0
        foreach inst [$block getInsts] {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} { $group addInst $inst; incr members; break }
            }
        }
        puts "floorplan: region $name holds $members cells"
    }
}

# TAPS
# The halo keeps rows, and so cells, off the tiles' edges
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
proc ports_of {patterns} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set bus [regsub {\[.*} [$bterm getName] {}]
        foreach pattern $patterns {
            if {[string match $pattern $bus]} { lappend found [$bterm getName]; break }
        }
    }
    return [lsort -dictionary $found]
}

# Each tile's slice of a symbol bus stands on the edge straight below or
# above the tile's column, a share of the column for each row, so the port
# registers of a lane gather in front of their own tile.
set sliced_pins {}
if {[info exists lane_pins]} {
    set rows [llength [lsort -unique [lmap place $tile_ring { lindex $place 1 }]]]
    set slice [expr {$tile_w / $rows}]
    foreach {edge bus width} $lane_pins {
        set side [dict get {south bottom north top} $edge]
        for {set index 0} {$index < [llength $tile_ring]} {incr index} {
            lassign [lindex $tile_ring $index] column row
            set left [expr {$array_x + $column * ($tile_w + $channel) + $row * $slice}]
            set names {}
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend names "$bus\[[expr {$index * $width + $bit}]\]"
            }
            set_io_pin_constraint -pin_names $names -region $side:$left-[expr {$left + $slice}]
            lappend sliced_pins {*}$names
        }
    }
}

# The pins of a clock's chains share their edge in the order in which the
# chains share the flops, in strips along that edge, so each chain's ends
# face its own pins.
if {[info exists scan_pin_edge]} {
    set side [dict get {east right west left} $scan_pin_edge]
    set span [expr {$die_h - 2 * $pin_end_margin}]
    foreach {clock ports} $scan_chains {
        set count [llength $ports]
        if {$count < 2} continue
        for {set index 0} {$index < $count} {incr index} {
            set port [lindex $ports $index]
            set low [expr {$pin_end_margin + $index * $span / $count}]
            set names [list "scan_in\[$port\]" "scan_out\[$port\]"]
            set_io_pin_constraint -pin_names $names -region $side:$low-[expr {$low + $span / $count}]
            lappend sliced_pins {*}$names
        }
    }
}

set used $sliced_pins
set edge_regions [dict create \
    south  "bottom:$pin_end_margin-[expr {$die_w - $pin_end_margin}]" \
    north  "top:$pin_end_margin-[expr {$die_w - $pin_end_margin}]" \
    west   "left:$pin_end_margin-[expr {$die_h - $pin_end_margin}]" \
    east   "right:$pin_end_margin-[expr {$die_h - $pin_end_margin}]"]
foreach {edge patterns} $pin_edges {
    if {$edge eq "centre"} {
        # One pin on every other track, in the order of the settings, centred on the die
        set names {}
        foreach pattern $patterns { lappend names {*}[ports_of [list $pattern]] }
        set tracks [[$block findTrackGrid [$tech findLayer $pin_layer_vertical]] getGridX]
        set first [expr {round($die_w / 2 * $dbu) - ([llength $names] - 1) * ([lindex $tracks 1] - [lindex $tracks 0])}]
        set index 0
        while {[lindex $tracks $index] < $first} { incr index }
        foreach name $names {
            set x [expr {[lindex $tracks $index] / double($dbu)}]
            place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_h] -force_to_die_boundary
            incr index 2
        }
        set centre_left [expr {$die_w / 2 - $centre_width / 2}]
        set centre_right [expr {$die_w / 2 + $centre_width / 2}]
    } else {
        set names [lmap name [ports_of $patterns] { if {$name in $sliced_pins} continue; set name }]
        set_io_pin_constraint -pin_names $names -region [dict get $edge_regions $edge]
    }
    lappend used {*}$names
}
set missing [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $used} continue
    $bterm getName
}]
if {[llength $missing]} { error "floorplan: ports with no edge: $missing" }

set exclude {}
if {[info exists centre_left]} { lappend exclude -exclude top:$centre_left-$centre_right }
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$exclude

save_stage 1_floorplan
