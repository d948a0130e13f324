include = "signoff/longan_tile.limits.toml"
design = "designs/longan_tile.json"

[vars]
tile = "build/tile"

[files]
synth = "$tile/synth.v"
def = "$tile/final.def"
gds = "$tile/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/longan_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/longan_tile_shift.sdc"]

# PORT BUDGETS
# Every port is registered at the pin, and the top keeps 75% of the period
# outside it. Shift gives 3 ns, which covers this bound too.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.802]
output_ns = [0.0, 0.802]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties the scan outputs low"

# POWER
# The tile is fed over its M5 straps, which the top's M6 straps cross
[power]
mode = "func"
