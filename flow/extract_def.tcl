# PARASITICS OF THE ROUTED TOP, FROM ITS DEF
# Run in OpenROAD. With the router's own extraction, the top's long buses
# read 20 to 25 ps faster than sign-off read them: the eq_valid fan-out to
# the south bank's clock gates met by +30.3 ps there and by +7.5 ps at
# sign-off, the broadcast into tile 10 by +49.8 and +24.8 ps. The same
# layout timed by the flow with sign-off's parasitics read +7.3 and +24.5 ps,
# so the timer agrees and the extraction does not. The top is therefore
# extracted here as sign-off extracts it: OpenROAD's extraction, the kit's
# rules, and the kit's via resistance on each cut layer (the figures of the
# platform's wire settings, which the technology LEF leaves out). The kit
# has one set of rules, so every corner gets the same parasitics.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

set settings [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $settings] "\n"] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $settings
if {$cuts == 0} { error "extract_def: no via resistance in $platform/setRC.tcl" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/$::env(EXTRACT_RULES)
file mkdir $::env(EXTRACT_DIR)
foreach corner {SS TT FF} {
    write_spef $::env(EXTRACT_DIR)/$::env(EXTRACT_STAGE)_$corner.spef
}
