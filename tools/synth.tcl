# SETTINGS FROM MAKE
set top       $env(SYNTH_TOP)
set out_dir   $env(SYNTH_OUT)
set sdc       $env(SYNTH_SDC)
set rtl_files $env(SYNTH_RTL)
set libraries $env(SYNTH_LIBS)
set macros    [expr {[info exists env(SYNTH_MACRO_LIBS)] ? $env(SYNTH_MACRO_LIBS) : ""}]
set boxes     [expr {[info exists env(SYNTH_BLACKBOX)] ? $env(SYNTH_BLACKBOX) : ""}]
set resets    [expr {[info exists env(SYNTH_RESETS)] ? $env(SYNTH_RESETS) : ""}]
set_thread_count $env(THREADS)

# LIBRARIES
# LVT comes first and sets the units and the cells for flops and clock gates.
# The block views come last, as the units are taken from the first file.
read_liberty {*}$libraries
if {$macros ne ""} { read_liberty {*}$macros }
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) { read_lef -library $lef }

# Flops without a scan twin cannot be swapped later, and the scan flops and the
# other gates are placed by the flow, not by synthesis.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}
unset_dont_use -quiet ICGx2_ASAP7_75t_L
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# DESIGN
# Registers stay one for one with the RTL, so the rtl check of sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
foreach box $boxes { read_rtl -blackbox $box }
if {$resets ne ""} { set_reset_inputs $resets }
read_rtl -top $top -include [file dirname [lindex $rtl_files 0]] {*}$rtl_files

# Units kept whole only for the size report by unit; the layout takes the
# flat netlist
if {[info exists env(SYNTH_KEEP)] && $env(SYNTH_KEEP) ne ""} { set_keep_hierarchy {*}$env(SYNTH_KEEP) }
read_sdc -read_dir /opt/signoff $sdc

# CLOCK GATING
# Instantiated gates stay. Inferred ones use the same cell, and the flow ties
# their SE to scan_en after the floorplan.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 4

# BUILD
file mkdir $out_dir/stages
synthesize -effort medium -stages $out_dir/stages
write_netlist $out_dir/synth.v

# REPORTS
report_cell_usage
report_results
