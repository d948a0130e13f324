# PLATFORM
set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(BUILD_DIR)
set threshold_tags {L R SL}
set threshold_names {LVT RVT SLVT}

proc kit_libraries {corner} {
    set found {}
    foreach vt $::threshold_names {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set files [lsort [glob -nocomplain $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
            lappend found [lindex [lsearch -all -inline -not $files *250407*] 0]
        }
    }
    return $found
}

proc read_kit {} {
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach tag $::threshold_tags {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
}

proc read_kit_timing {corner} {
    foreach lib [kit_libraries $corner] { read_liberty $lib }
}

# Wire values of the kit, as the extraction was fitted to them
proc set_kit_rc {} {
    source $::platform_dir/setRC.tcl
}

# Repair keeps to the cells that synthesis was allowed: no flop without a
# scan twin, no clock gate but the one the RTL names, no slim cells
proc bar_cells {} {
    set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
    set gates [lmap cell [get_lib_cells ICG*] { get_name $cell }]
    set_dont_use [lsearch -all -inline -not $gates ICGx2_ASAP7_75t_L]
}

# A stage starts from the checkpoint of the one before it
proc open_stage {name} {
    read_kit_timing SS
    foreach lib $::block_libraries { read_liberty $lib }
    read_db $::build_dir/$name.odb
    set_kit_rc
    bar_cells
}

proc save_stage {name {def 0}} {
    write_db $::build_dir/$name.odb
    if {$def} { write_def $::build_dir/$name.def }
}

# CLOCKS
# The clock port behind a pin, through clock gates, buffers and inverters
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set inputs [lmap pin [$inst getITerms] {
                if {![$pin isInputSignal]} continue
                set pin
            }]
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

set block_libraries {}
if {[info exists ::env(BLOCK_LIBS)]} { set block_libraries $::env(BLOCK_LIBS) }
set block_lefs {}
if {[info exists ::env(BLOCK_LEFS)]} { set block_lefs $::env(BLOCK_LEFS) }

source $::env(LEVEL_SETTINGS)
