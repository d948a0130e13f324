# DESIGN AT ONE CORNER
# Each corner is measured in a session of its own. With several corners
# loaded, the fast corner's arrivals would come from the slow delays.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# ARRIVALS ON EXTRACTED WIRES
# The constraints pick their reference register when they are read, so they
# are read again once the clocks run through the extracted wires, and the
# wires again after the constraints' loads.
set constraints $::env(HANDOFF_CONSTRAINTS)
set spef $::env(HANDOFF_SPEF)
set clock_tree_built 1
foreach pass {1 2} {
    read_sdc $constraints
    set_propagated_clock [all_clocks]
    read_spef $spef
}

# REFERENCE REGISTERS
# The pins that the port delays hold, as the timer wrote them back
set out_file $::env(HANDOFF_OUT)
set readback $out_file.readback
write_sdc $readback
set source [open $readback]
set written [read $source]
close $source
file delete $readback
set references [dict create]
foreach {match clock pin} [regexp -all -inline -line -- \
        {-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
    dict set references $clock $pin {}
}

# Early and late clock arrival at each reference pin
set arrivals [dict create]
dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
        error "handoff_sdc: $clock has the reference pins [dict keys $pins], expected one"
    }
    set pin [get_pins [dict keys $pins]]
    set clocks [lmap found [get_property $pin clocks] { get_name $found }]
    if {$clocks ne [list $clock]} {
        error "handoff_sdc: [get_full_name $pin] is reached by {$clocks}, expected $clock alone"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late <= 0} {
        error "handoff_sdc: no propagated arrival of $clock at [get_full_name $pin]"
    }
    dict set arrivals $clock [list [get_full_name $pin] $early $late]
}

# STANDALONE CONSTRAINTS
# Each port delay that counted from a reference pin gets the pin's arrival
# as a figure. OpenSTA adds the late arrival to max delays and the early one
# to min delays, at inputs and at outputs alike, which the check confirms.
set corner $::env(HANDOFF_CORNER)
set run $::env(HANDOFF_RUN)
set source [open $constraints]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
set variables [dict create]
set text {}
foreach line $lines {
    if {[regexp {^\s*source\s} $line]} {
        lappend text "# The clocks run through the built tree. Each port budget counts from the"
        lappend text "# clock arrival at one register of this layout, measured at $corner on the"
        lappend text "# extracted wires of commit $run. Max delays take the late arrival and"
        lappend text "# min delays the early one."
        lappend text "set_propagated_clock \[all_clocks\]"
    } elseif {[regexp {^(\s*)set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> indent name clock]} {
        if {![dict exists $arrivals $clock]} {
            error "handoff_sdc: $constraints refers $name to $clock, but no port delay of $clock has a reference pin"
        }
        lassign [dict get $arrivals $clock] pin early late
        dict set variables $name $clock
        if {![info exists written_clocks($clock)]} {
            set written_clocks($clock) 1
            lappend text "$indent# $clock at $pin, the register nearest its mean arrival"
            lappend text [format "%sset %s_early %.3f" $indent $clock $early]
            lappend text [format "%sset %s_late %.3f" $indent $clock $late]
        }
    } elseif {[regexp {^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) ([-0-9.]+) (.+)$} \
            $line -> indent command name side budget ports]} {
        if {![dict exists $variables $name]} {
            error "handoff_sdc: $constraints uses \$$name before it is set: $line"
        }
        set clock [dict get $variables $name]
        set figure [expr {$side eq "max" ? "late" : "early"}]
        set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
        lappend text "$indent$command -clock $clock -$side \[expr {$budget $sign \$${clock}_$figure}\] $ports"
    } elseif {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$} $line]} {
        error "handoff_sdc: can't rewrite this line of $constraints: $line"
    } else {
        lappend text $line
    }
}
if {![dict size $variables]} {
    error "handoff_sdc: $constraints has no port budget at a mean clock arrival"
}

set out [open $out_file w]
puts $out [join $text "\n"]
close $out
puts "handoff_sdc: wrote $out_file"
