source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_detail_place"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]

# JSON
proc json_string {text} { return "\"[string map {\\ \\\\ \" \\\" \n \\n} $text]\"" }
proc json_number {value} { format %.4f $value }
proc json_list {items} { return "\[[join $items ,]\]" }
proc json_object {pairs} {
    json_list_pairs $pairs
}
proc json_list_pairs {pairs} {
    set fields {}
    foreach {key value} $pairs { lappend fields "[json_string $key]:$value" }
    return "\{[join $fields ,]\}"
}
proc um {value} { json_number [expr {$value / $::dbu}] }
proc box_um {box} {
    json_list [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# OUTLINE AND AREA
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
set unplaced 0
set synchronizers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master getType] ne "CORE_SPACER"} { set cell_area [expr {$cell_area + $area}] }
    set name [$master getName]
    if {[regexp {^(DFF|SDF)} $name]} {
        incr flops
        if {[regexp {u_sync[^.]*\.sync_q\[0\]} [string map {\\ {}} [$inst getName]]]} {
            lappend synchronizers [json_string [$inst getName]]
        }
    }
    if {[string match SDF* $name]} { incr scan_flops }
}
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]

# PINS
set pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
    }
    set layers [dict keys $layers]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [json_object [list net [json_string [[$bterm getNet] getName]] \
            layers [json_list [lmap layer $layers { json_string $layer }]]]]
        continue
    }
    set box [$bterm getBBox]
    set edge none
    if {[$box yMin] <= [$die yMin]} { set edge south }
    if {[$box yMax] >= [$die yMax]} { set edge north }
    if {[$box xMin] <= [$die xMin]} { set edge west }
    if {[$box xMax] >= [$die xMax]} { set edge east }
    lappend pins [json_object [list \
        name [json_string [$bterm getName]] layers [json_list [lmap layer $layers { json_string $layer }]] \
        edge [json_string $edge] \
        x [um [expr {([$box xMin] + [$box xMax]) / 2}]] y [um [expr {([$box yMin] + [$box yMax]) / 2}]]]]
}

# MACROS AND THEIR CLEARANCE
set macros {}
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes $box
    lappend macros [json_object [list \
        name [json_string [$inst getName]] master [json_string [$master getName]] \
        x [um [$box xMin]] y [um [$box yMin]] width [um [$box getDX]] height [um [$box getDY]] \
        orientation [json_string [$inst getOrient]] status [json_string [$inst getPlacementStatus]]]]
}

# Gap from a box to the nearest macro, in um; -1 where there is no macro
proc clearance {box} {
    set least -1
    foreach macro $::macro_boxes {
        set dx [expr {max([$macro xMin] - [$box xMax], [$box xMin] - [$macro xMax], 0)}]
        set dy [expr {max([$macro yMin] - [$box yMax], [$box yMin] - [$macro yMax], 0)}]
        set gap [expr {max($dx, $dy) / $::dbu}]
        if {$least < 0 || $gap < $least} { set least $gap }
    }
    return $least
}

# Cells not yet placed have no place to measure
set cell_clearance -1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set gap [clearance [$inst getBBox]]
    if {$gap >= 0 && ($cell_clearance < 0 || $gap < $cell_clearance)} { set cell_clearance $gap }
}
set row_clearance -1
foreach row [$block getRows] {
    set gap [clearance [$row getBBox]]
    if {$gap >= 0 && ($row_clearance < 0 || $gap < $row_clearance)} { set row_clearance $gap }
}

# REGIONS
set regions {}
foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    set members 0
    set outside 0
    foreach inst [$region getRegionInsts] {
        incr members
        set box [$inst getBBox]
        set inside 0
        foreach boundary $boxes {
            if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
                && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} { set inside 1 }
        }
        if {!$inside} { incr outside }
    }
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            incr members
            set box [$inst getBBox]
            set inside 0
            foreach boundary $boxes {
                if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
                    && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} { set inside 1 }
            }
            if {!$inside} { incr outside }
        }
    }
    lappend regions [json_object [list name [json_string [$region getName]] members $members outside $outside]]
}

# SCAN CHAINS
# Each chain is followed from its scan_in port, SI to QN, to a scan_out port.
# Buffers and inverters that repair put on the way are passed through, as
# repair may hang a chain link behind an inverter of the functional net.
proc scan_loads {net {depth 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found port [$bterm getName] }
    }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[[$pin getMTerm] getName] eq "SI"} {
            lappend found flop $inst
        } elseif {$depth < 64 && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$out getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set flops_of_chain {}
    set end ""
    set seen {}
    while {1} {
        set loads [scan_loads $net]
        set next {}
        foreach {kind object} $loads {
            if {$kind eq "port"} { set end $object }
            if {$kind eq "flop"} { lappend next $object }
        }
        if {[llength $next] != 1} break
        set inst [lindex $next 0]
        if {[dict exists $seen [$inst getName]]} break
        dict set seen [$inst getName] 1
        lappend flops_of_chain [json_object [list \
            name [json_string [$inst getName]] \
            clock [json_string [clock_root [[$inst findITerm CLK] getNet]]]]]
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    if {![llength $flops_of_chain]} continue
    lappend chains [json_object [list \
        scan_in [json_string [$bterm getName]] scan_out [json_string $end] flops [json_list $flops_of_chain]]]
}

# ROUTING LAYERS
set wire_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            dict set wire_layers [[$wire getTechLayer] getName] 1
        }
    }
}
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set layer_name {}
foreach level [list $min_layer $max_layer] {
    set layer [$tech findRoutingLayer $level]
    lappend layer_name [expr {$layer eq "NULL" ? "" : [$layer getName]}]
}

# REPORT
set facts [json_object [list \
    design [json_string [$block getName]] \
    stage [json_string $stage] \
    die [box_um $die] \
    core [box_um $core] \
    core_area_um2 [json_number $core_area] \
    cell_area_um2 [json_number $cell_area] \
    macro_area_um2 [json_number $macro_area] \
    utilization [json_number [expr {($cell_area + $macro_area) / $core_area}]] \
    cell_utilization [json_number [expr {$cell_area / ($core_area - $macro_area)}]] \
    unplaced_cells $unplaced \
    flops $flops \
    scan_flops $scan_flops \
    synchronizers [json_list $synchronizers] \
    pins [json_list $pins] \
    supply_pins [json_list $supply_pins] \
    macros [json_list $macros] \
    cell_clearance_um [json_number $cell_clearance] \
    row_clearance_um [json_number $row_clearance] \
    regions [json_list $regions] \
    scan_chains [json_list $chains] \
    routing_layers [json_object [list \
        signal_min [json_string [lindex $layer_name 0]] signal_max [json_string [lindex $layer_name 1]] \
        supply_wires [json_list [lmap layer [dict keys $wire_layers] { json_string $layer }]]]]]]
set out [open $build_dir/targets.json w]
puts $out $facts
close $out
puts "dump_targets: $build_dir/targets.json"
