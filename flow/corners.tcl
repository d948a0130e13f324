# A stage after the tree repairs setup at the slow corner and hold at both,
# so it reads the slow and the fast libraries into corners of their own.
proc open_stage_corners {name} {
    define_corners slow fast
    foreach lib [kit_libraries SS] { read_liberty -corner slow $lib }
    foreach lib [kit_libraries FF] { read_liberty -corner fast $lib }
    read_db $::build_dir/$name.odb
    set_kit_rc
    bar_cells
}

# Clocks propagate once the tree is built, and the port budgets then count
# from the mean arrival at the registers
proc read_constraints_built {} {
    set ::clock_tree_built 1
    read_sdc $::sdc_file
    set_propagated_clock [all_clocks]
}

# Worst and total slack of each corner, printed and kept in a file if named
proc report_tns_by_corner {label {file ""}} {
    set lines {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {side kind} {max setup min hold} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            lappend lines [format "%s %s_%s_wns_ps %.1f tns_ps %.1f" $label $corner $kind $worst $total]
        }
    }
    puts [join $lines "\n"]
    if {$file ne ""} {
        set out [open $file w]
        puts $out [join $lines "\n"]
        close $out
    }
}
