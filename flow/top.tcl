# LEVEL
set design         longan
set sdc_file       constraints/longan_func.sdc
set shift_sdc_file constraints/longan_shift.sdc

# FLOORPLAN
# A 2:1 die around the tile array, the control column and the two port banks
set die_width    622.08
set die_height   311.04
set die_grid_x   0.432
set die_grid_y   2.16
set core_margin  2.16
set utilization_target 0.58
set tap_distance 25

# TILE ARRAY
# Tiles 0 to 15 as {column row}, columns from the west and rows from the south
set tile_ring {
    {0 0} {1 0} {2 0} {3 0} {3 1} {2 1} {1 1} {1 2}
    {2 2} {3 2} {3 3} {2 3} {1 3} {0 3} {0 2} {0 1}
}
set tile_width    130.464                  ;# the tile's snapped outline
set tile_height   62.64
set channel       11.95                    ;# at most 12 um once the mirrored tiles are on the site grid
set control_width 20.0
set bank_height   10.0
set macro_halo    1.08
set array_x [expr {$core_margin + $control_width + $channel}]
set array_y [expr {$core_margin + $bank_height}]
set array_right [expr {$array_x + 4 * $tile_width + 3 * $channel}]
set array_top [expr {$array_y + 4 * $tile_height + 3 * $channel}]

# Placement regions as name, box in um and instance patterns
set regions [list \
    control [list $core_margin $array_y [expr {$core_margin + $control_width}] $array_top] \
        {u_sync_reset.* u_reduce.* u_matrix.* u_phase.* u_sincos.* u_broadcast.* u_regs.* u_bridge.*} \
    south_bank [list $array_x $core_margin $array_right $array_y] {u_in_bank.*} \
    north_bank [list $array_x $array_top $array_right [expr {$array_top + $bank_height}]] {u_out_bank.*}]

# PINS
set pin_layer_vertical   M7
set pin_layer_horizontal M6
set pin_edges {
    south {eq_valid eq_data}
    north {soft_valid soft_data soft_qjump}
    west  {reg_* clk cfg_clk rst_n cfg_rst_n}
    east  {scan_en scan_in scan_out}
}
set pin_end_margin 4.0
# Symbol buses split in lanes, one per tile, as edge, bus and bits a lane
set lane_pins {
    south eq_data   32
    north soft_data 24
}

# ROUTING
# Buses between the tiles and the control run on M6 and M7, and estimates
# before routing take those layers' values.
set min_routing_layer M2
set max_routing_layer M7
set signal_wire_layers {M6 M7}

# POWER GRID
# M6 straps cross every M5 supply pin of the tiles, M7 to M9 carry the current
# to the bumps. Straps are given as layer, width, pitch, offset and the gap
# from VDD to VSS.
# The clock drivers and port buffers in the channels draw tens of microamps
# each through rails of about 30 ohm/um, so the M5 straps of the top's own
# logic stand 1.35 um apart. Sign-off feeds a tile's whole current into its
# M5 pins along one row, so the M6 straps over the tiles stand 2.7 um apart
# to keep that current's path along the pins short. M8 and M9 are power only
# and take the widest strap the kit allows (2 um).
set supply_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set supply_pin_layers {M9}
set rail_width 0.018
set straps {
    M5 0.12  2.7   1.00 1.23
    M6 0.288 5.4   1.00 2.412
    M7 0.544 10.8  2.00 4.856
    M8 1.9   10.8  2.00 3.5
    M9 1.9   10.8  2.00 3.5
}
# Layer pairs joined by vias, with the cut pitch where the default breaks the rules
set connects {
    M1 M2 {}
    M2 M5 {}
    M5 M6 {}
    M6 M7 0.078
    M7 M8 0.114
    M8 M9 0.114
}

# SCAN
# Three of the top's own chains shift on clk and one on cfg_clk
set scan_chains {
    clk     {128 129 130}
    cfg_clk {131}
}
set scan_pin_edge east
set scan_length_tolerance 2

# PLACEMENT
set place_density 0.5
set place_seed 1
# A second start of the same flow takes another seed from the environment,
# in a build folder of its own; nothing else changes
if {[info exists ::env(TOP_PLACE_SEED)]} { set place_seed $::env(TOP_PLACE_SEED) }

# CLOCK
# The west clk pin feeds a trunk to the middle of the tile pins and an
# H-tree to the sixteen tiles. The top's own registers hang on a branch
# of their own, and both branches are padded to their mean arrival.
set clock_insertion     595.0                  ;# ps, mean at every core register, slow corner
set clock_trunk_layers  M6-M7
set clock_trunk_step    80.0                   ;# um between trunk buffers
set clock_node_buffer   BUFx16f_ASAP7_75t_SL
set clock_leaf_buffer   BUFx12f_ASAP7_75t_SL
set clock_leaf_offset   1.5                    ;# um north of a tile's clk pin
set clock_pad_buffer    BUFx4_ASAP7_75t_L
set clock_pad_step      24.0                   ;# ps, first guess of one pad buffer's delay
set clock_fine_pad_buffer BUFx2_ASAP7_75t_SL
set clock_fine_pad_step 17.0                   ;# ps
set clock_buffers       {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer   BUFx24_ASAP7_75t_SL
set clock_own_skew      50                     ;# ps, the top's share of the 100 ps flat skew
set clock_max_slew      50                     ;# ps at the slow corner, so the typical stays under 60

# REPAIR AFTER THE TREE
set hold_margin 10                             ;# ps, kept until extraction
set hold_cells  HB*_ASAP7_75t_*

# PORT PATHS
# Port cells stay in their bank's region through every repair. The budgets
# repeat the SDC's, and hold at the ports is repaired to its own margin.
set bank_ports {
    south_bank {eq_valid eq_data*}
    north_bank {soft_valid soft_data* soft_qjump}
}
set port_input_delay  480.0                    ;# ps, eq_ from the equalizer
set port_output_delay 695.0                    ;# ps, soft_ to the demapper
set port_hold_margin  7.0                      ;# ps at the ports, either reference

# GLOBAL ROUTE
# Short nets in the control column and the banks crowd M2 and M3, so those
# keep some room for pin access.
set layer_adjustments {
    M2 0.30
    M3 0.20
}

# FILL AND ECO
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set extraction_rules rcx_patterns.rules        ;# in the platform folder
set eco_hold_margin  7                         ;# ps, on extracted wires, which sign-off now reads alike
set eco_setup_margin 70                        ;# ps, aimed well past the +30 ps that the top is held to
set eco_slew_margin  25                        ;# percent of each slew limit

