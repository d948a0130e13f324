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

# PORT WINDOWS AS THE FLAT BLOCK SEES THEM
# Sign-off times the top with the tiles' views, so its port budgets count
# from a register of the top's own whose clock is nearest their mean. In the
# flat block that register is a tile register, about the tiles' pin arrival
# plus the tile's latency in place. Where the two references differ, the
# repair here takes the stricter of the two. Hold at the ports is repaired
# to the port margin only, not to the stage's general hold margin, because
# a surplus delay cell on a soft_ path is taken out of its setup window.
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
    sta::with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $report -> early late]} {
        error "top_ports: no rising clk arrival at [get_full_name $pin]"
    }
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

# Setup at the ports takes the reference's early arrival at the slow
# corner, hold its late arrival at the fast corner, each derated
proc flat_reference_offsets {} {
    set latency [read_tile_summary]
    set reference [lindex [at_mean_arrival clk] end]
    set tiles [tile_clock_pins]
    set offsets {}
    foreach {corner side derate} {slow early 0.95 fast late 1.05} {
        set flat [expr {[mean_arrival $tiles $corner $side] + [dict get $latency $corner $side]}]
        set own [mean_arrival [list $reference] $corner $side]
        dict set offsets $corner [expr {$derate * ($flat - $own)}]
        puts [format "top_ports: %s corner, %s arrival of the flat reference %.1f ps, own reference %.1f ps (%s)" \
            $corner $side $flat $own [get_full_name $reference]]
    }
    return $offsets
}

# Port delays for a repair with the given hold margin, from the SDC's own
# figures, so that setup and hold hold at both references
proc set_port_windows {hold_margin} {
    set offsets [flat_reference_offsets]
    set late [dict get $offsets slow]
    set early [dict get $offsets fast]
    set outside [at_mean_arrival clk]
    set inputs [get_ports {eq_valid eq_data*}]
    set outputs [get_ports {soft_valid soft_data* soft_qjump}]
    set input_max [expr {$::port_input_delay + max(0.0, $late)}]
    set input_min [expr {$hold_margin - $::port_hold_margin - max(0.0, -$early)}]
    set output_max [expr {$::port_output_delay + max(0.0, -$late)}]
    set output_min [expr {$hold_margin - $::port_hold_margin - max(0.0, $early)}]
    set_input_delay {*}$outside -max $input_max $inputs
    set_input_delay {*}$outside -min $input_min $inputs
    set_output_delay {*}$outside -max $output_max $outputs
    set_output_delay {*}$outside -min $output_min $outputs
    puts [format "top_ports: eq_ inputs %.1f / %.1f ps, soft_ outputs %.1f / %.1f ps (max / min)" \
        $input_max $input_min $output_max $output_min]
}
