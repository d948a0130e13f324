# PORT CELLS IN THEIR BANKS
# The bank regions are exclusive, so a port buffer or an inverter on a port
# path that is not a member is pushed out of the bank at every legalization,
# into the channels tens of microns from its pin. Every single-input cell
# between a bank register and its pin joins the bank's group, and so do the
# cells that each repair adds there.
proc single_input_cell {inst} {
    set inputs 0
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} { incr inputs }
    }
    set master [$inst getMaster]
    expr {$inputs == 1 && ![$master isSequential] && ![$master isBlock]}
}

proc port_path_cells {port} {
    set found {}
    set net [$port getNet]
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach pin [$net getITerms] {
                set inst [$pin getInst]
                if {[$inst getGroup] ne "NULL" || ![single_input_cell $inst]} continue
                if {$inst in $found} continue
                if {[$port getIoType] eq "OUTPUT" && [$pin isOutputSignal]} {
                    lappend found $inst
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                    }
                } elseif {[$port getIoType] eq "INPUT" && [$pin isInputSignal]} {
                    lappend found $inst
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

proc keep_port_cells_in_banks {} {
    set block [ord::get_db_block]
    foreach {bank ports} $::bank_ports {
        set group [$block findGroup $bank]
        set added 0
        foreach pattern $ports {
            foreach port [$block getBTerms] {
                if {![string match $pattern [$port getName]]} continue
                foreach inst [port_path_cells $port] {
                    $group addInst $inst
                    incr added
                }
            }
        }
        puts "top_ports: $added port cells join $bank"
    }
}

# TILE LATENCY IN PLACE
# The tile's own routed run measures the mean latency behind its clk pin with
# the top's leaf buffer driving it. The clock trim of the ECO stage balances
# the tiles' registers against the top's own with it.
proc read_tile_summary {} {
    set summary [open $::env(TILE_SUMMARY)]
    set text [read $summary]
    close $summary
    set found {}
    foreach corner {slow fast} {
        foreach side {early late} {
            set key mean_latency_in_place_${corner}_${side}_ps
            if {![regexp -line "^$key\\s+(\[0-9.\]+)" $text -> value]} {
                error "top_ports: no $key in $::env(TILE_SUMMARY)"
            }
            dict set found $corner $side $value
        }
    }
    return $found
}

# Early and late clock arrival at a pin, with the SDC's 5% derates divided out
proc arrival_at {pin corner} {
    lassign [clock_arrival_pair $pin $corner] early late
    list [expr {$early / 0.95}] [expr {$late / 1.05}]
}

proc mean_arrival {pins corner side} {
    set index [expr {$side eq "early" ? 0 : 1}]
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [lindex [arrival_at $pin $corner] $index]}] }
    expr {$sum / [llength $pins]}
}

proc tile_clock_pins {} {
    set pins {}
    foreach inst [get_cells *] {
        if {[get_property $inst is_macro]} { lappend pins [get_pins [get_full_name $inst]/clk] }
    }
    return $pins
}

# PORT WINDOWS FROM THE REFERENCES OF THIS LAYOUT
# The budgets of the eq_ and soft_ ports count from the register at the mean
# clock arrival, and two checks pick it differently. The own flat timing
# check reads the block flat and picks from every register, most likely one
# inside a tile. Sign-off times the top with the tiles' views, one corner a
# session, and picks from the top's own registers. Both picks are measured on
# the layout being built: the flat one in a flat session of the stage's
# netlist and parasitics beside the tiles' routed netlists and parasitics
# (flow/port_reference.tcl), the sign-off one here, corner by corner, as the
# register whose clock arrival, midway between early and late, is nearest
# the mean of the top's rising-edge registers. Each port then gets an input
# or output delay from each reference, and the timer takes the strictest.
# The flat reference is not in this netlist, so its delays count from the
# top-level driver of its tile's clk pin, plus the delay from that driver to
# the register as the flat session measured it. The pessimism that the
# timer takes off the common clock path of an output then ends where the
# flat block's does, at the tree's branch to that tile.
source flow/reference_arrival.tcl

# Top-level driver of each tile's clk pin, as instance and pin names
proc tile_clock_drivers {} {
    set pairs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set driver ""
        foreach pin [[[$inst findITerm clk] getNet] getITerms] {
            if {[$pin isOutputSignal]} { set driver [[$pin getInst] getName]/[[$pin getMTerm] getName] }
        }
        if {$driver eq ""} { error "top_ports: nothing drives the clk pin of [$inst getName]" }
        lappend pairs [$inst getName] $driver
    }
    return $pairs
}

# The flat reference at both corners, measured in sessions of their own on
# this stage's netlist and the given parasitics of the top (slow, fast). The
# result is kept in reports/port_reference_LABEL.txt for later stages.
proc measure_flat_reference {label top_spefs} {
    set dir $::build_dir/port_reference/$label
    file delete -force $dir
    file mkdir $dir
    write_verilog $dir/top.v
    set drivers [tile_clock_drivers]
    set ::env(PORT_REF_NETLISTS) [list $dir/top.v $::env(TILE_NETLIST)]
    set ::env(PORT_REF_TOP) longan
    set ::env(PORT_REF_SDC) $::sdc_file
    set ::env(PORT_REF_DRIVERS) $drivers
    set found {}
    foreach {corner kit spef} [list slow SS [lindex $top_spefs 0] fast FF [lindex $top_spefs 1]] {
        set blocks {}
        foreach instance [dict keys $drivers] { lappend blocks $instance $::env(TILE_SPEF_$kit) }
        set ::env(PORT_REF_CORNER) $corner
        set ::env(PORT_REF_LIBS) [kit_libraries $kit]
        set ::env(PORT_REF_SPEF) $spef
        set ::env(PORT_REF_BLOCKS) $blocks
        set ::env(PORT_REF_OUT) $dir/$corner.txt
        if {[catch {exec [info nameofexecutable] -threads [thread_count] -no_splash -exit flow/port_reference.tcl \
                >& $dir/$corner.log} message]} {
            error "top_ports: the flat session at $corner failed ($message), see $dir/$corner.log"
        }
        dict set found $corner [read_flat_reference $dir/$corner.txt]
    }
    set out [open $::build_dir/reports/port_reference_$label.txt w]
    dict for {corner record} $found {
        dict with record {
            puts $out [format "%s %s %.3f %.3f %s %.3f %.3f" $corner $reference $reference_early $reference_late \
                $driver $driver_early $driver_late]
        }
    }
    close $out
    return $found
}

proc read_flat_reference {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set record {}
    foreach {key pattern} {
        reference {^reference (\S+)$}
        driver {^driver (\S+)$}
    } {
        if {![regexp -line $pattern $text -> value]} { error "top_ports: no $key in $file" }
        dict set record $key $value
    }
    foreach {key pattern} {
        reference {^reference_ps (\S+) (\S+)$}
        driver {^driver_ps (\S+) (\S+)$}
    } {
        if {![regexp -line $pattern $text -> early late]} {
            if {$key eq "driver" && [dict get $record driver] eq "-"} { set early 0.0; set late 0.0 } else {
                error "top_ports: no ${key}_ps in $file"
            }
        }
        dict set record ${key}_early $early
        dict set record ${key}_late $late
    }
    return $record
}

proc load_flat_reference {label} {
    set handle [open $::build_dir/reports/port_reference_$label.txt]
    set found {}
    foreach line [split [string trim [read $handle]] "\n"] {
        if {[llength $line] != 7} { error "top_ports: unparsed line '$line' in port_reference_$label.txt" }
        lassign $line corner reference reference_early reference_late driver driver_early driver_late
        dict set found $corner [dict create reference $reference reference_early $reference_early \
            reference_late $reference_late driver $driver driver_early $driver_early driver_late $driver_late]
    }
    close $handle
    if {![dict exists $found slow] || ![dict exists $found fast]} { error "top_ports: port_reference_$label.txt lacks a corner" }
    return $found
}

# Sign-off's pick at one corner: the top's rising-edge register, other than a
# clock gate, whose clock arrival midway between early and late is nearest
# the mean of all of them
proc own_reference {corner} {
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_macro]} continue
        set gate 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} { set gate 1 }
        }
        if {$gate} continue
        lassign [clock_arrival_pair $pin $corner] early late
        lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin] $pin]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 0 }]] / [llength $arrivals]}]
    set ranked [lsort -real -index 0 [lmap item $arrivals {
        list [expr {abs([lindex $item 0] - $mean)}] [lindex $item 1] [lindex $item 2]
    }]]
    lindex $ranked 0 2
}

# Port delays for a repair with the given hold margin. Hold at the ports is
# repaired to the port margin only, not to the stage's general margin, since
# a surplus delay cell on a soft_ path is taken out of its setup window.
proc set_port_windows {hold_margin flat {label ""}} {
    set inputs [get_ports {eq_valid eq_data*}]
    set outputs [get_ports {soft_valid soft_data* soft_qjump}]
    set shift [expr {$hold_margin - $::port_hold_margin}]

    # The SDC's own entries count from this session's pick, which is neither
    # reference. One delay for both sides, some 200 ps later than a hold
    # budget and earlier than a setup budget, keeps them from binding while
    # the references lie within 100 ps of each other.
    if {![info exists ::core_outside]} { error "top_ports: the SDC set no core_outside" }
    set idle_input [expr {$::port_input_delay / 2.0}]
    set idle_output [expr {$::port_output_delay / 2.0}]
    set_input_delay {*}$::core_outside -max $idle_input $inputs
    set_input_delay {*}$::core_outside -min $idle_input $inputs
    set_output_delay {*}$::core_outside -max $idle_output $outputs
    set_output_delay {*}$::core_outside -min $idle_output $outputs

    # One delay serves both corners of the session, so each entry is set for
    # the corner where it binds (setup at slow, hold at fast) and must not be
    # stricter than the block at the other. Counted from the tile's clk
    # driver, the flat entries' offsets are those of their own corner: at the
    # other corner an input's setup, an output's setup and an output's hold
    # come out laxer than the block, or at fast setup, where slack is ample,
    # stricter. An input's hold at slow would come out stricter by the
    # difference of the two corners' delays from the driver to the register,
    # about 40 ps, and repair padded ports for it (clock gates of the south
    # bank at 961e7f7). So the flat reference bounds an input's hold through
    # sign-off's reference at fast, lowered by what the flat one lies earlier.
    set lines {}
    set own_early {}
    foreach {corner side} {slow max fast min} {
        set record [dict get $flat $corner]
        dict with record {}
        if {$driver eq "-"} {
            set pin [get_pins $reference]
            set early_offset 0.0
            set late_offset 0.0
        } else {
            set pin [get_pins $driver]
            set early_offset [expr {$reference_early - $driver_early}]
            set late_offset [expr {$reference_late - $driver_late}]
        }
        lassign [clock_arrival_pair $pin $corner] early late
        set flat_early [expr {$early + $early_offset}]
        set flat_late [expr {$late + $late_offset}]
        set own [own_reference $corner]
        lassign [clock_arrival_pair $own $corner] own_early own_late
        if {$side eq "max"} {
            set input_delay [expr {$::port_input_delay + $late_offset}]
            set output_delay [expr {$::port_output_delay - $early_offset}]
            set_input_delay -clock clk -reference_pin $pin -max $input_delay -add_delay $inputs
            set_output_delay -clock clk -reference_pin $pin -max $output_delay -add_delay $outputs
            set own_input $::port_input_delay
            set own_output $::port_output_delay
        } else {
            set input_delay "-"
            set output_delay [expr {$shift - $late_offset}]
            set_output_delay -clock clk -reference_pin $pin -min $output_delay -add_delay $outputs
            set own_input [expr {$shift + min(0.0, $flat_early - $own_early)}]
            set own_output $shift
        }
        lappend lines [format "%s flat %s %s early %.1f late %.1f ps (flat session %.1f %.1f), eq_ %s, soft_ %.1f" \
            $corner $side $reference $flat_early $flat_late $reference_early $reference_late \
            [expr {$input_delay eq "-" ? "through sign-off's" : [format %.1f $input_delay]}] $output_delay]

        # Sign-off's reference at the same corner
        set_input_delay -clock clk -reference_pin $own -$side $own_input -add_delay $inputs
        set_output_delay -clock clk -reference_pin $own -$side $own_output -add_delay $outputs
        lappend lines [format "%s sign-off %s %s early %.1f late %.1f ps, eq_ %.1f, soft_ %.1f" \
            $corner $side [get_full_name $own] $own_early $own_late $own_input $own_output]
    }
    foreach line $lines { puts "top_ports: $line" }
    if {$label ne ""} {
        set out [open $::build_dir/reports/port_windows_$label.txt w]
        puts $out [join $lines "\n"]
        close $out
    }
}
