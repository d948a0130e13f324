source flow/common.tcl
open_stage 1_floorplan
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width pitch offset spacing} $straps {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -spacing $spacing
}
foreach {lower upper cut_pitch} $connects {
    if {$cut_pitch eq ""} {
        add_pdn_connect -grid core -layers [list $lower $upper]
    } else {
        # The default via arrays above M5 break the cut spacing of the kit
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
}

# TILES
# The tiles' M5 straps are their supply pins, and the top's straps cross them
if {[info exists tile_ring]} {
    set masters [lsort -unique [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        [$inst getMaster] getName
    }]]
    define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $masters \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid tiles -layers {M5 M6}
}

pdngen
save_stage 2_pdn
