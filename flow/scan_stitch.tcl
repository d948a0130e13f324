source flow/common.tcl
open_stage 4_global_place
set block [ord::get_db_block]

# CLOCK OF EACH SCAN FLOP
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} { error "scan_stitch: no clock port found for [$inst getName]" }
    dict lappend flops $clock $inst
}

# SYNCHRONIZERS
# A synchronizer's first stage is always followed by its own second stage, so
# the pair moves as one link and no chain can end between them. Names of
# flattened registers hold escaped brackets, which are dropped for the match.
proc links_of {insts} {
    set by_name {}
    foreach inst $insts { dict set by_name [string map {\\ {}} [$inst getName]] $inst }
    set links {}
    set taken {}
    dict for {name inst} $by_name {
        if {[dict exists $taken $name]} continue
        if {[regexp {^(.*u_sync[^.]*\.sync_q)\[0\](.*)$} $name -> head tail]
            && [dict exists $by_name "$head\[1\]$tail"]} {
            lappend links [list $inst [dict get $by_name "$head\[1\]$tail"]]
            dict set taken "$head\[1\]$tail" 1
        } elseif {[regexp {^(.*u_sync[^.]*\.sync_q)\[1\](.*)$} $name -> head tail]
            && [dict exists $by_name "$head\[0\]$tail"]} {
            continue
        } else {
            lappend links [list $inst]
        }
        dict set taken $name 1
    }
    return $links
}

proc link_x {link} { lindex [[lindex $link 0] getLocation] 0 }
proc link_y {link} { lindex [[lindex $link 0] getLocation] 1 }
proc link_size {links} { tcl::mathop::+ 0 {*}[lmap link $links { llength $link }] }

# CHAIN ORDER
# The flops of a clock are cut into strips of equal count that stand across
# the edge holding the chain's scan pins. Each strip is cut again into bins
# a couple of microns deep. A chain runs away from the pins through the first
# half of every bin and comes back through the other half, winding through
# the bins, so both its ends lie at the pin edge.
set bin_depth 2.0

proc pin_edge {name} {
    set bterm [$::block findBTerm $name]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set die [$::block getDieArea]
    set gaps [dict create \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
    lindex [lsort -real -stride 2 -index 1 $gaps] 0
}


# Along the edge and into the die, for each edge
proc along {edge link} {
    expr {$edge in {north south} ? [link_x $link] : [link_y $link]}
}
proc depth {edge link} {
    switch $edge {
        north { expr {-[link_y $link]} }
        south { link_y $link }
        east  { expr {-[link_x $link]} }
        west  { link_x $link }
    }
}

proc order_chains {links count edge} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set keyed [lmap link $links { list [along $edge $link] $link }]
    set links [lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]
    set total [link_size $links]
    set strips {}
    set strip {}
    set filled 0
    set index 1
    foreach link $links {
        lappend strip $link
        incr filled [llength $link]
        if {$filled >= round(double($total) * $index / $count) && $index < $count} {
            lappend strips $strip
            set strip {}
            incr index
        }
    }
    lappend strips $strip

    set ordered {}
    foreach strip $strips {
        set bins {}
        foreach link $strip {
            set bin [expr {int(floor([depth $edge $link] / ($::bin_depth * $dbu)))}]
            dict lappend bins $bin $link
        }
        set out {}
        set back {}
        set flip 0
        foreach bin [lsort -integer [dict keys $bins]] {
            set keyed [lmap link [dict get $bins $bin] { list [along $edge $link] $link }]
            set row [lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]
            set half [expr {[llength $row] / 2}]
            set first [lrange $row 0 [expr {$half - 1}]]
            set second [lrange $row $half end]
            if {$flip} {
                set first [lreverse $first]
                set second [lreverse $second]
            }
            lappend out {*}$first
            set back [concat $second $back]
            set flip [expr {!$flip}]
        }
        set insts {}
        foreach link [concat $out $back] { lappend insts {*}$link }
        lappend ordered $insts
    }
    return $ordered
}

# STITCH
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[$inst getName]"]
        $pin connect $net
    }
    return $net
}

# The RTL ties the scan outputs low. The tie cell goes, and the port is
# driven by the last flop of its chain.
proc drive_port {name net} {
    set bterm [$::block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        foreach pin [$old getITerms] {
            set inst [$pin getInst]
            if {[$pin isOutputSignal] && [string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

proc pin_distance {name inst} {
    set box [[$::block findBTerm $name] getBBox]
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu)}
}

foreach {clock ports} $scan_chains {
    if {![dict exists $flops $clock]} { error "scan_stitch: no scan flop on clock $clock" }
    set edge [pin_edge "scan_in\[[lindex $ports 0]\]"]
    set chains [order_chains [links_of [dict get $flops $clock]] [llength $ports] $edge]
    foreach port $ports chain $chains {
        set net [port_net "scan_in\[$port\]"]
        foreach inst $chain {
            set pin [$inst findITerm SI]
            $pin disconnect
            $pin connect $net
            set net [output_net $inst]
        }
        drive_port "scan_out\[$port\]" $net
        puts [format "scan_stitch: chain %d on %s, %d flops, ends toward the %s edge, %.0f um from scan_in and %.0f um to scan_out" \
            $port $clock [llength $chain] $edge \
            [pin_distance "scan_in\[$port\]" [lindex $chain 0]] [pin_distance "scan_out\[$port\]" [lindex $chain end]]]
    }
    dict unset flops $clock
}
if {[dict size $flops]} { error "scan_stitch: scan flops on clocks with no chain: [dict keys $flops]" }

save_stage 5_scan_stitch
