# LEVEL
set design       longan_tile
set sdc_file     constraints/longan_tile_func.sdc

# FLOORPLAN
# Sized from the routed area: the core holds synthesized area x 1.2 / 0.58
set die_width    130.464
set die_height   62.64
set die_grid_x   0.432                     ;# sites (0.054) and M5 tracks (0.048) both fit
set die_grid_y   2.16                      ;# rows (0.270) and M4 tracks (0.048) both fit
set core_margin  1.08
set utilization_target 0.58               ;# routed
set tap_distance 25
set macro_halo 1.0

# PINS
# Pins are placed by bus name on the edges that face their neighbours, and
# the centre group is laid out in the order given.
# The centre group stays put when the tile is mirrored about its vertical axis.
set pin_layer_vertical   M5
set pin_layer_horizontal M4
set pin_edges {
    south  {in_valid in_data}
    north  {out_valid out_data}
    centre {scan_in coef_* ctl_* clk rst_n scan_en grad_* scan_out}
    west   {win_prev1 win_prev2 win_out_early}
    east   {win_next1 win_next2 win_out}
}
set centre_width 30.0                      ;# north edge, centred
set pin_end_margin 2.0

# ROUTING
set min_routing_layer M2
set max_routing_layer M5

# POWER GRID
set supply_layers {M1 M2 M3 M4 M5}
# Straps are given as layer, width, pitch, offset and the gap from VDD to VSS.
# The M4 straps take one track only, because a wider strap keeps the rails'
# vias to M5 off a band about a micron high around it (PDN-0178).
set supply_pin_layers {M5}
set rail_width 0.018
# M5 pairs every 5.4 um: at 10.8 um the static drop reached 0.73% against
# the tile's 0.6% share, worst on the rails near the core's edges.
set straps {
    M4 0.024 11.34 2.10 5.646
    M5 0.12  5.4  2.00 2.58
}
# Layer pairs joined by vias, with the cut pitch where the default breaks the rules.
# M2 rails and M4 straps run the same way, so both meet the M5 straps.
set connects {
    M1 M2 {}
    M2 M5 {}
    M4 M5 {}
}

# SCAN
set scan_chains {
    clk {0 1 2 3 4 5 6 7}
}
set scan_length_tolerance 2

# PLACEMENT
set place_density 0.62
set place_seed 1

# CLOCK TREE
# Strong buffers and M5 wires keep the tree's insertion delay within the
# tile's share of the block's latency
set clock_wire_layer  M5
set clock_buffers     {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew    35                   ;# ps, of the 50 allowed inside a tile
set hold_margin       10                   ;# ps, kept until extraction
set hold_cells        HB*_ASAP7_75t_*

# ROUTING
# Horizontal wires crowd M2 around the west and east window pins and M4 carries
# most of the rest. M2 keeps room for pin access, M4 and M5 give up little.
set clock_trunk_layers M4-M5
set layer_adjustments {
    M2 0.20
    M3 0.15
    M4 0.10
    M5 0.10
}

# FILL
# Plain fillers only: decap placed after routing can break spacing to the
# wires, and the static drop check gains nothing from it. A gap takes the
# filler of its neighbours' threshold implant, so all three are given.
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ECO
set extraction_rules rcx_patterns.rules   ;# in the platform folder
set eco_hold_margin  5                     ;# ps, on extracted wires
