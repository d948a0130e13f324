source flow/common.tcl
open_stage 2_pdn
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOPS TO SCAN FLOPS
# A plain flop becomes the scan flop of the same drive and threshold. Both have
# only QN, so D, CLK and QN keep their nets. SI stays open until the stitch.
# The new cell keeps the name and the placement group of the old one.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "scan_swap: no scan twin for [$master getName]" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    $scan_inst setOrient $orientation
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    if {$group ne "NULL"} { $group addInst $scan_inst }
    incr swapped
}

# CLOCK GATES
# Gates that synthesis added have SE tied off. In shift they must pass the clock.
set rewired 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $scan_enable} {
        $pin disconnect
        $pin connect $scan_enable
        incr rewired
    }
}

global_connect
puts "scan_swap: $swapped flops swapped, $rewired clock gates moved to scan_en"
if {$swapped == 0} { error "scan_swap: no flop was swapped" }
save_stage 3_scan_swap
