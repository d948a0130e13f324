include = "signoff/longan.limits.toml"
design = "designs/longan.json"

[vars]
tile = "build/tile"
top = "build/top"

[files]
synth = "$top/synth.v"
def = "$top/final.def"
gds = "$top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/longan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/longan_shift.sdc"]

# TILE
[[macro]]
name = "longan_tile"
lef = "$tile/views/longan_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/views/longan_tile_SS.lib", typical = "$tile/views/longan_tile_TT.lib", fast = "$tile/views/longan_tile_FF.lib" }
model = ["rtl/lgn_pkg.sv", "rtl/lgn_clock_gate.sv", "rtl/lgn_isolate.sv", "rtl/tile_mix.sv", "rtl/tile_rotate.sv", "rtl/tile_search.sv",
         "rtl/tile_window.sv", "rtl/tile_decide.sv", "rtl/tile_error.sv", "rtl/longan_tile.sv"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register of the map has a field in bits 31 to 29, so the port ignores them"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties the scan outputs low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and enter each clock domain through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_request", "u_regs.snapshot_request"]
reason = "the configuration side's commit and snapshot requests of the four-phase handshake, synchronized into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack"]
reason = "the core side's acknowledge of the handshake, synchronized into cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.freeze", "u_regs.reload", "u_regs.lane_mask", "u_regs.phase_enable", "u_regs.mu_a", "u_regs.mu_b",
        "u_regs.kp", "u_regs.ki", "u_regs.phase_init", "u_regs.freq_init", "u_regs.a_init_re", "u_regs.a_init_im",
        "u_regs.b_init_re", "u_regs.b_init_im"]
reason = "shadow registers are held while the commit request is up, and the core loads them through a clock gate enabled from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.snap_defaults", "u_bridge.snap_phase", "u_bridge.snap_quadrant", "u_bridge.snap_freq",
        "u_bridge.snap_coef", "u_bridge.snap_steps"]
reason = "the core's snapshot is held while its acknowledge is up, and the configuration side copies it through a clock gate enabled from the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
reason = "scan_in reaches only the first scan flop of each tile's chains, which takes it only while scan_en is high, and func holds scan_en low"

# POWER
# Bumps stand on the M9 straps at 43.2 um in both directions, and each is
# fed at three points along its strap under a 16 um pad.
[power]
mode = "func"
sources.VDD = [
    ["M9", 31.76, 15.6], ["M9", 31.76, 21.6], ["M9", 31.76, 27.6], ["M9", 31.76, 58.8], ["M9", 31.76, 64.8], ["M9", 31.76, 70.8], ["M9", 31.76, 102.0], ["M9", 31.76, 108.0], ["M9", 31.76, 114.0], ["M9", 31.76, 145.2], ["M9", 31.76, 151.2], ["M9", 31.76, 157.2], ["M9", 31.76, 188.4], ["M9", 31.76, 194.4], ["M9", 31.76, 200.4], ["M9", 31.76, 231.6], ["M9", 31.76, 237.6], ["M9", 31.76, 243.6], ["M9", 31.76, 274.8], ["M9", 31.76, 280.8], ["M9", 31.76, 286.8],
    ["M9", 74.96, 15.6], ["M9", 74.96, 21.6], ["M9", 74.96, 27.6], ["M9", 74.96, 58.8], ["M9", 74.96, 64.8], ["M9", 74.96, 70.8], ["M9", 74.96, 102.0], ["M9", 74.96, 108.0], ["M9", 74.96, 114.0], ["M9", 74.96, 145.2], ["M9", 74.96, 151.2], ["M9", 74.96, 157.2], ["M9", 74.96, 188.4], ["M9", 74.96, 194.4], ["M9", 74.96, 200.4], ["M9", 74.96, 231.6], ["M9", 74.96, 237.6], ["M9", 74.96, 243.6], ["M9", 74.96, 274.8], ["M9", 74.96, 280.8], ["M9", 74.96, 286.8],
    ["M9", 118.16, 15.6], ["M9", 118.16, 21.6], ["M9", 118.16, 27.6], ["M9", 118.16, 58.8], ["M9", 118.16, 64.8], ["M9", 118.16, 70.8], ["M9", 118.16, 102.0], ["M9", 118.16, 108.0], ["M9", 118.16, 114.0], ["M9", 118.16, 145.2], ["M9", 118.16, 151.2], ["M9", 118.16, 157.2], ["M9", 118.16, 188.4], ["M9", 118.16, 194.4], ["M9", 118.16, 200.4], ["M9", 118.16, 231.6], ["M9", 118.16, 237.6], ["M9", 118.16, 243.6], ["M9", 118.16, 274.8], ["M9", 118.16, 280.8], ["M9", 118.16, 286.8],
    ["M9", 161.36, 15.6], ["M9", 161.36, 21.6], ["M9", 161.36, 27.6], ["M9", 161.36, 58.8], ["M9", 161.36, 64.8], ["M9", 161.36, 70.8], ["M9", 161.36, 102.0], ["M9", 161.36, 108.0], ["M9", 161.36, 114.0], ["M9", 161.36, 145.2], ["M9", 161.36, 151.2], ["M9", 161.36, 157.2], ["M9", 161.36, 188.4], ["M9", 161.36, 194.4], ["M9", 161.36, 200.4], ["M9", 161.36, 231.6], ["M9", 161.36, 237.6], ["M9", 161.36, 243.6], ["M9", 161.36, 274.8], ["M9", 161.36, 280.8], ["M9", 161.36, 286.8],
    ["M9", 204.56, 15.6], ["M9", 204.56, 21.6], ["M9", 204.56, 27.6], ["M9", 204.56, 58.8], ["M9", 204.56, 64.8], ["M9", 204.56, 70.8], ["M9", 204.56, 102.0], ["M9", 204.56, 108.0], ["M9", 204.56, 114.0], ["M9", 204.56, 145.2], ["M9", 204.56, 151.2], ["M9", 204.56, 157.2], ["M9", 204.56, 188.4], ["M9", 204.56, 194.4], ["M9", 204.56, 200.4], ["M9", 204.56, 231.6], ["M9", 204.56, 237.6], ["M9", 204.56, 243.6], ["M9", 204.56, 274.8], ["M9", 204.56, 280.8], ["M9", 204.56, 286.8],
    ["M9", 247.76, 15.6], ["M9", 247.76, 21.6], ["M9", 247.76, 27.6], ["M9", 247.76, 58.8], ["M9", 247.76, 64.8], ["M9", 247.76, 70.8], ["M9", 247.76, 102.0], ["M9", 247.76, 108.0], ["M9", 247.76, 114.0], ["M9", 247.76, 145.2], ["M9", 247.76, 151.2], ["M9", 247.76, 157.2], ["M9", 247.76, 188.4], ["M9", 247.76, 194.4], ["M9", 247.76, 200.4], ["M9", 247.76, 231.6], ["M9", 247.76, 237.6], ["M9", 247.76, 243.6], ["M9", 247.76, 274.8], ["M9", 247.76, 280.8], ["M9", 247.76, 286.8],
    ["M9", 290.96, 15.6], ["M9", 290.96, 21.6], ["M9", 290.96, 27.6], ["M9", 290.96, 58.8], ["M9", 290.96, 64.8], ["M9", 290.96, 70.8], ["M9", 290.96, 102.0], ["M9", 290.96, 108.0], ["M9", 290.96, 114.0], ["M9", 290.96, 145.2], ["M9", 290.96, 151.2], ["M9", 290.96, 157.2], ["M9", 290.96, 188.4], ["M9", 290.96, 194.4], ["M9", 290.96, 200.4], ["M9", 290.96, 231.6], ["M9", 290.96, 237.6], ["M9", 290.96, 243.6], ["M9", 290.96, 274.8], ["M9", 290.96, 280.8], ["M9", 290.96, 286.8],
    ["M9", 334.16, 15.6], ["M9", 334.16, 21.6], ["M9", 334.16, 27.6], ["M9", 334.16, 58.8], ["M9", 334.16, 64.8], ["M9", 334.16, 70.8], ["M9", 334.16, 102.0], ["M9", 334.16, 108.0], ["M9", 334.16, 114.0], ["M9", 334.16, 145.2], ["M9", 334.16, 151.2], ["M9", 334.16, 157.2], ["M9", 334.16, 188.4], ["M9", 334.16, 194.4], ["M9", 334.16, 200.4], ["M9", 334.16, 231.6], ["M9", 334.16, 237.6], ["M9", 334.16, 243.6], ["M9", 334.16, 274.8], ["M9", 334.16, 280.8], ["M9", 334.16, 286.8],
    ["M9", 377.36, 15.6], ["M9", 377.36, 21.6], ["M9", 377.36, 27.6], ["M9", 377.36, 58.8], ["M9", 377.36, 64.8], ["M9", 377.36, 70.8], ["M9", 377.36, 102.0], ["M9", 377.36, 108.0], ["M9", 377.36, 114.0], ["M9", 377.36, 145.2], ["M9", 377.36, 151.2], ["M9", 377.36, 157.2], ["M9", 377.36, 188.4], ["M9", 377.36, 194.4], ["M9", 377.36, 200.4], ["M9", 377.36, 231.6], ["M9", 377.36, 237.6], ["M9", 377.36, 243.6], ["M9", 377.36, 274.8], ["M9", 377.36, 280.8], ["M9", 377.36, 286.8],
    ["M9", 420.56, 15.6], ["M9", 420.56, 21.6], ["M9", 420.56, 27.6], ["M9", 420.56, 58.8], ["M9", 420.56, 64.8], ["M9", 420.56, 70.8], ["M9", 420.56, 102.0], ["M9", 420.56, 108.0], ["M9", 420.56, 114.0], ["M9", 420.56, 145.2], ["M9", 420.56, 151.2], ["M9", 420.56, 157.2], ["M9", 420.56, 188.4], ["M9", 420.56, 194.4], ["M9", 420.56, 200.4], ["M9", 420.56, 231.6], ["M9", 420.56, 237.6], ["M9", 420.56, 243.6], ["M9", 420.56, 274.8], ["M9", 420.56, 280.8], ["M9", 420.56, 286.8],
    ["M9", 463.76, 15.6], ["M9", 463.76, 21.6], ["M9", 463.76, 27.6], ["M9", 463.76, 58.8], ["M9", 463.76, 64.8], ["M9", 463.76, 70.8], ["M9", 463.76, 102.0], ["M9", 463.76, 108.0], ["M9", 463.76, 114.0], ["M9", 463.76, 145.2], ["M9", 463.76, 151.2], ["M9", 463.76, 157.2], ["M9", 463.76, 188.4], ["M9", 463.76, 194.4], ["M9", 463.76, 200.4], ["M9", 463.76, 231.6], ["M9", 463.76, 237.6], ["M9", 463.76, 243.6], ["M9", 463.76, 274.8], ["M9", 463.76, 280.8], ["M9", 463.76, 286.8],
    ["M9", 506.96, 15.6], ["M9", 506.96, 21.6], ["M9", 506.96, 27.6], ["M9", 506.96, 58.8], ["M9", 506.96, 64.8], ["M9", 506.96, 70.8], ["M9", 506.96, 102.0], ["M9", 506.96, 108.0], ["M9", 506.96, 114.0], ["M9", 506.96, 145.2], ["M9", 506.96, 151.2], ["M9", 506.96, 157.2], ["M9", 506.96, 188.4], ["M9", 506.96, 194.4], ["M9", 506.96, 200.4], ["M9", 506.96, 231.6], ["M9", 506.96, 237.6], ["M9", 506.96, 243.6], ["M9", 506.96, 274.8], ["M9", 506.96, 280.8], ["M9", 506.96, 286.8],
    ["M9", 550.16, 15.6], ["M9", 550.16, 21.6], ["M9", 550.16, 27.6], ["M9", 550.16, 58.8], ["M9", 550.16, 64.8], ["M9", 550.16, 70.8], ["M9", 550.16, 102.0], ["M9", 550.16, 108.0], ["M9", 550.16, 114.0], ["M9", 550.16, 145.2], ["M9", 550.16, 151.2], ["M9", 550.16, 157.2], ["M9", 550.16, 188.4], ["M9", 550.16, 194.4], ["M9", 550.16, 200.4], ["M9", 550.16, 231.6], ["M9", 550.16, 237.6], ["M9", 550.16, 243.6], ["M9", 550.16, 274.8], ["M9", 550.16, 280.8], ["M9", 550.16, 286.8],
    ["M9", 593.36, 15.6], ["M9", 593.36, 21.6], ["M9", 593.36, 27.6], ["M9", 593.36, 58.8], ["M9", 593.36, 64.8], ["M9", 593.36, 70.8], ["M9", 593.36, 102.0], ["M9", 593.36, 108.0], ["M9", 593.36, 114.0], ["M9", 593.36, 145.2], ["M9", 593.36, 151.2], ["M9", 593.36, 157.2], ["M9", 593.36, 188.4], ["M9", 593.36, 194.4], ["M9", 593.36, 200.4], ["M9", 593.36, 231.6], ["M9", 593.36, 237.6], ["M9", 593.36, 243.6], ["M9", 593.36, 274.8], ["M9", 593.36, 280.8], ["M9", 593.36, 286.8]
]
sources.VSS = [
    ["M9", 10.16, 15.6], ["M9", 10.16, 21.6], ["M9", 10.16, 27.6], ["M9", 10.16, 58.8], ["M9", 10.16, 64.8], ["M9", 10.16, 70.8], ["M9", 10.16, 102.0], ["M9", 10.16, 108.0], ["M9", 10.16, 114.0], ["M9", 10.16, 145.2], ["M9", 10.16, 151.2], ["M9", 10.16, 157.2], ["M9", 10.16, 188.4], ["M9", 10.16, 194.4], ["M9", 10.16, 200.4], ["M9", 10.16, 231.6], ["M9", 10.16, 237.6], ["M9", 10.16, 243.6], ["M9", 10.16, 274.8], ["M9", 10.16, 280.8], ["M9", 10.16, 286.8],
    ["M9", 53.36, 15.6], ["M9", 53.36, 21.6], ["M9", 53.36, 27.6], ["M9", 53.36, 58.8], ["M9", 53.36, 64.8], ["M9", 53.36, 70.8], ["M9", 53.36, 102.0], ["M9", 53.36, 108.0], ["M9", 53.36, 114.0], ["M9", 53.36, 145.2], ["M9", 53.36, 151.2], ["M9", 53.36, 157.2], ["M9", 53.36, 188.4], ["M9", 53.36, 194.4], ["M9", 53.36, 200.4], ["M9", 53.36, 231.6], ["M9", 53.36, 237.6], ["M9", 53.36, 243.6], ["M9", 53.36, 274.8], ["M9", 53.36, 280.8], ["M9", 53.36, 286.8],
    ["M9", 96.56, 15.6], ["M9", 96.56, 21.6], ["M9", 96.56, 27.6], ["M9", 96.56, 58.8], ["M9", 96.56, 64.8], ["M9", 96.56, 70.8], ["M9", 96.56, 102.0], ["M9", 96.56, 108.0], ["M9", 96.56, 114.0], ["M9", 96.56, 145.2], ["M9", 96.56, 151.2], ["M9", 96.56, 157.2], ["M9", 96.56, 188.4], ["M9", 96.56, 194.4], ["M9", 96.56, 200.4], ["M9", 96.56, 231.6], ["M9", 96.56, 237.6], ["M9", 96.56, 243.6], ["M9", 96.56, 274.8], ["M9", 96.56, 280.8], ["M9", 96.56, 286.8],
    ["M9", 139.76, 15.6], ["M9", 139.76, 21.6], ["M9", 139.76, 27.6], ["M9", 139.76, 58.8], ["M9", 139.76, 64.8], ["M9", 139.76, 70.8], ["M9", 139.76, 102.0], ["M9", 139.76, 108.0], ["M9", 139.76, 114.0], ["M9", 139.76, 145.2], ["M9", 139.76, 151.2], ["M9", 139.76, 157.2], ["M9", 139.76, 188.4], ["M9", 139.76, 194.4], ["M9", 139.76, 200.4], ["M9", 139.76, 231.6], ["M9", 139.76, 237.6], ["M9", 139.76, 243.6], ["M9", 139.76, 274.8], ["M9", 139.76, 280.8], ["M9", 139.76, 286.8],
    ["M9", 182.96, 15.6], ["M9", 182.96, 21.6], ["M9", 182.96, 27.6], ["M9", 182.96, 58.8], ["M9", 182.96, 64.8], ["M9", 182.96, 70.8], ["M9", 182.96, 102.0], ["M9", 182.96, 108.0], ["M9", 182.96, 114.0], ["M9", 182.96, 145.2], ["M9", 182.96, 151.2], ["M9", 182.96, 157.2], ["M9", 182.96, 188.4], ["M9", 182.96, 194.4], ["M9", 182.96, 200.4], ["M9", 182.96, 231.6], ["M9", 182.96, 237.6], ["M9", 182.96, 243.6], ["M9", 182.96, 274.8], ["M9", 182.96, 280.8], ["M9", 182.96, 286.8],
    ["M9", 226.16, 15.6], ["M9", 226.16, 21.6], ["M9", 226.16, 27.6], ["M9", 226.16, 58.8], ["M9", 226.16, 64.8], ["M9", 226.16, 70.8], ["M9", 226.16, 102.0], ["M9", 226.16, 108.0], ["M9", 226.16, 114.0], ["M9", 226.16, 145.2], ["M9", 226.16, 151.2], ["M9", 226.16, 157.2], ["M9", 226.16, 188.4], ["M9", 226.16, 194.4], ["M9", 226.16, 200.4], ["M9", 226.16, 231.6], ["M9", 226.16, 237.6], ["M9", 226.16, 243.6], ["M9", 226.16, 274.8], ["M9", 226.16, 280.8], ["M9", 226.16, 286.8],
    ["M9", 269.36, 15.6], ["M9", 269.36, 21.6], ["M9", 269.36, 27.6], ["M9", 269.36, 58.8], ["M9", 269.36, 64.8], ["M9", 269.36, 70.8], ["M9", 269.36, 102.0], ["M9", 269.36, 108.0], ["M9", 269.36, 114.0], ["M9", 269.36, 145.2], ["M9", 269.36, 151.2], ["M9", 269.36, 157.2], ["M9", 269.36, 188.4], ["M9", 269.36, 194.4], ["M9", 269.36, 200.4], ["M9", 269.36, 231.6], ["M9", 269.36, 237.6], ["M9", 269.36, 243.6], ["M9", 269.36, 274.8], ["M9", 269.36, 280.8], ["M9", 269.36, 286.8],
    ["M9", 312.56, 15.6], ["M9", 312.56, 21.6], ["M9", 312.56, 27.6], ["M9", 312.56, 58.8], ["M9", 312.56, 64.8], ["M9", 312.56, 70.8], ["M9", 312.56, 102.0], ["M9", 312.56, 108.0], ["M9", 312.56, 114.0], ["M9", 312.56, 145.2], ["M9", 312.56, 151.2], ["M9", 312.56, 157.2], ["M9", 312.56, 188.4], ["M9", 312.56, 194.4], ["M9", 312.56, 200.4], ["M9", 312.56, 231.6], ["M9", 312.56, 237.6], ["M9", 312.56, 243.6], ["M9", 312.56, 274.8], ["M9", 312.56, 280.8], ["M9", 312.56, 286.8],
    ["M9", 355.76, 15.6], ["M9", 355.76, 21.6], ["M9", 355.76, 27.6], ["M9", 355.76, 58.8], ["M9", 355.76, 64.8], ["M9", 355.76, 70.8], ["M9", 355.76, 102.0], ["M9", 355.76, 108.0], ["M9", 355.76, 114.0], ["M9", 355.76, 145.2], ["M9", 355.76, 151.2], ["M9", 355.76, 157.2], ["M9", 355.76, 188.4], ["M9", 355.76, 194.4], ["M9", 355.76, 200.4], ["M9", 355.76, 231.6], ["M9", 355.76, 237.6], ["M9", 355.76, 243.6], ["M9", 355.76, 274.8], ["M9", 355.76, 280.8], ["M9", 355.76, 286.8],
    ["M9", 398.96, 15.6], ["M9", 398.96, 21.6], ["M9", 398.96, 27.6], ["M9", 398.96, 58.8], ["M9", 398.96, 64.8], ["M9", 398.96, 70.8], ["M9", 398.96, 102.0], ["M9", 398.96, 108.0], ["M9", 398.96, 114.0], ["M9", 398.96, 145.2], ["M9", 398.96, 151.2], ["M9", 398.96, 157.2], ["M9", 398.96, 188.4], ["M9", 398.96, 194.4], ["M9", 398.96, 200.4], ["M9", 398.96, 231.6], ["M9", 398.96, 237.6], ["M9", 398.96, 243.6], ["M9", 398.96, 274.8], ["M9", 398.96, 280.8], ["M9", 398.96, 286.8],
    ["M9", 442.16, 15.6], ["M9", 442.16, 21.6], ["M9", 442.16, 27.6], ["M9", 442.16, 58.8], ["M9", 442.16, 64.8], ["M9", 442.16, 70.8], ["M9", 442.16, 102.0], ["M9", 442.16, 108.0], ["M9", 442.16, 114.0], ["M9", 442.16, 145.2], ["M9", 442.16, 151.2], ["M9", 442.16, 157.2], ["M9", 442.16, 188.4], ["M9", 442.16, 194.4], ["M9", 442.16, 200.4], ["M9", 442.16, 231.6], ["M9", 442.16, 237.6], ["M9", 442.16, 243.6], ["M9", 442.16, 274.8], ["M9", 442.16, 280.8], ["M9", 442.16, 286.8],
    ["M9", 485.36, 15.6], ["M9", 485.36, 21.6], ["M9", 485.36, 27.6], ["M9", 485.36, 58.8], ["M9", 485.36, 64.8], ["M9", 485.36, 70.8], ["M9", 485.36, 102.0], ["M9", 485.36, 108.0], ["M9", 485.36, 114.0], ["M9", 485.36, 145.2], ["M9", 485.36, 151.2], ["M9", 485.36, 157.2], ["M9", 485.36, 188.4], ["M9", 485.36, 194.4], ["M9", 485.36, 200.4], ["M9", 485.36, 231.6], ["M9", 485.36, 237.6], ["M9", 485.36, 243.6], ["M9", 485.36, 274.8], ["M9", 485.36, 280.8], ["M9", 485.36, 286.8],
    ["M9", 528.56, 15.6], ["M9", 528.56, 21.6], ["M9", 528.56, 27.6], ["M9", 528.56, 58.8], ["M9", 528.56, 64.8], ["M9", 528.56, 70.8], ["M9", 528.56, 102.0], ["M9", 528.56, 108.0], ["M9", 528.56, 114.0], ["M9", 528.56, 145.2], ["M9", 528.56, 151.2], ["M9", 528.56, 157.2], ["M9", 528.56, 188.4], ["M9", 528.56, 194.4], ["M9", 528.56, 200.4], ["M9", 528.56, 231.6], ["M9", 528.56, 237.6], ["M9", 528.56, 243.6], ["M9", 528.56, 274.8], ["M9", 528.56, 280.8], ["M9", 528.56, 286.8],
    ["M9", 571.76, 15.6], ["M9", 571.76, 21.6], ["M9", 571.76, 27.6], ["M9", 571.76, 58.8], ["M9", 571.76, 64.8], ["M9", 571.76, 70.8], ["M9", 571.76, 102.0], ["M9", 571.76, 108.0], ["M9", 571.76, 114.0], ["M9", 571.76, 145.2], ["M9", 571.76, 151.2], ["M9", 571.76, 157.2], ["M9", 571.76, 188.4], ["M9", 571.76, 194.4], ["M9", 571.76, 200.4], ["M9", 571.76, 231.6], ["M9", 571.76, 237.6], ["M9", 571.76, 243.6], ["M9", 571.76, 274.8], ["M9", 571.76, 280.8], ["M9", 571.76, 286.8]
]
