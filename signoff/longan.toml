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
# Bumps stand on crossings of their own net's M8 and M9 straps. The sources
# below are written by flow/bumps.py from the straps in flow/top.tcl, and
# make check-bumps holds them to it.
[power]
mode = "func"
sources.VDD = [
    ["M9", 20.36, 26.16], ["M9", 20.36, 28.66], ["M9", 20.36, 31.16], ["M9", 20.36, 33.66], ["M9", 20.36, 36.16],
    ["M9", 20.36, 69.36], ["M9", 20.36, 71.86], ["M9", 20.36, 74.36], ["M9", 20.36, 76.86], ["M9", 20.36, 79.36],
    ["M9", 20.36, 112.56], ["M9", 20.36, 115.06], ["M9", 20.36, 117.56], ["M9", 20.36, 120.06], ["M9", 20.36, 122.56],
    ["M9", 20.36, 155.76], ["M9", 20.36, 158.26], ["M9", 20.36, 160.76], ["M9", 20.36, 163.26], ["M9", 20.36, 165.76],
    ["M9", 20.36, 198.96], ["M9", 20.36, 201.46], ["M9", 20.36, 203.96], ["M9", 20.36, 206.46], ["M9", 20.36, 208.96],
    ["M9", 20.36, 242.16], ["M9", 20.36, 244.66], ["M9", 20.36, 247.16], ["M9", 20.36, 249.66], ["M9", 20.36, 252.16],
    ["M9", 20.36, 285.36], ["M9", 20.36, 287.86], ["M9", 20.36, 290.36], ["M9", 20.36, 292.86], ["M9", 20.36, 295.36],
    ["M9", 63.56, 26.16], ["M9", 63.56, 28.66], ["M9", 63.56, 31.16], ["M9", 63.56, 33.66], ["M9", 63.56, 36.16],
    ["M9", 63.56, 69.36], ["M9", 63.56, 71.86], ["M9", 63.56, 74.36], ["M9", 63.56, 76.86], ["M9", 63.56, 79.36],
    ["M9", 63.56, 112.56], ["M9", 63.56, 115.06], ["M9", 63.56, 117.56], ["M9", 63.56, 120.06], ["M9", 63.56, 122.56],
    ["M9", 63.56, 155.76], ["M9", 63.56, 158.26], ["M9", 63.56, 160.76], ["M9", 63.56, 163.26], ["M9", 63.56, 165.76],
    ["M9", 63.56, 198.96], ["M9", 63.56, 201.46], ["M9", 63.56, 203.96], ["M9", 63.56, 206.46], ["M9", 63.56, 208.96],
    ["M9", 63.56, 242.16], ["M9", 63.56, 244.66], ["M9", 63.56, 247.16], ["M9", 63.56, 249.66], ["M9", 63.56, 252.16],
    ["M9", 63.56, 285.36], ["M9", 63.56, 287.86], ["M9", 63.56, 290.36], ["M9", 63.56, 292.86], ["M9", 63.56, 295.36],
    ["M9", 106.76, 26.16], ["M9", 106.76, 28.66], ["M9", 106.76, 31.16], ["M9", 106.76, 33.66], ["M9", 106.76, 36.16],
    ["M9", 106.76, 69.36], ["M9", 106.76, 71.86], ["M9", 106.76, 74.36], ["M9", 106.76, 76.86], ["M9", 106.76, 79.36],
    ["M9", 106.76, 112.56], ["M9", 106.76, 115.06], ["M9", 106.76, 117.56], ["M9", 106.76, 120.06], ["M9", 106.76, 122.56],
    ["M9", 106.76, 155.76], ["M9", 106.76, 158.26], ["M9", 106.76, 160.76], ["M9", 106.76, 163.26], ["M9", 106.76, 165.76],
    ["M9", 106.76, 198.96], ["M9", 106.76, 201.46], ["M9", 106.76, 203.96], ["M9", 106.76, 206.46], ["M9", 106.76, 208.96],
    ["M9", 106.76, 242.16], ["M9", 106.76, 244.66], ["M9", 106.76, 247.16], ["M9", 106.76, 249.66], ["M9", 106.76, 252.16],
    ["M9", 106.76, 285.36], ["M9", 106.76, 287.86], ["M9", 106.76, 290.36], ["M9", 106.76, 292.86], ["M9", 106.76, 295.36],
    ["M9", 149.96, 26.16], ["M9", 149.96, 28.66], ["M9", 149.96, 31.16], ["M9", 149.96, 33.66], ["M9", 149.96, 36.16],
    ["M9", 149.96, 69.36], ["M9", 149.96, 71.86], ["M9", 149.96, 74.36], ["M9", 149.96, 76.86], ["M9", 149.96, 79.36],
    ["M9", 149.96, 112.56], ["M9", 149.96, 115.06], ["M9", 149.96, 117.56], ["M9", 149.96, 120.06], ["M9", 149.96, 122.56],
    ["M9", 149.96, 155.76], ["M9", 149.96, 158.26], ["M9", 149.96, 160.76], ["M9", 149.96, 163.26], ["M9", 149.96, 165.76],
    ["M9", 149.96, 198.96], ["M9", 149.96, 201.46], ["M9", 149.96, 203.96], ["M9", 149.96, 206.46], ["M9", 149.96, 208.96],
    ["M9", 149.96, 242.16], ["M9", 149.96, 244.66], ["M9", 149.96, 247.16], ["M9", 149.96, 249.66], ["M9", 149.96, 252.16],
    ["M9", 149.96, 285.36], ["M9", 149.96, 287.86], ["M9", 149.96, 290.36], ["M9", 149.96, 292.86], ["M9", 149.96, 295.36],
    ["M9", 193.16, 26.16], ["M9", 193.16, 28.66], ["M9", 193.16, 31.16], ["M9", 193.16, 33.66], ["M9", 193.16, 36.16],
    ["M9", 193.16, 69.36], ["M9", 193.16, 71.86], ["M9", 193.16, 74.36], ["M9", 193.16, 76.86], ["M9", 193.16, 79.36],
    ["M9", 193.16, 112.56], ["M9", 193.16, 115.06], ["M9", 193.16, 117.56], ["M9", 193.16, 120.06], ["M9", 193.16, 122.56],
    ["M9", 193.16, 155.76], ["M9", 193.16, 158.26], ["M9", 193.16, 160.76], ["M9", 193.16, 163.26], ["M9", 193.16, 165.76],
    ["M9", 193.16, 198.96], ["M9", 193.16, 201.46], ["M9", 193.16, 203.96], ["M9", 193.16, 206.46], ["M9", 193.16, 208.96],
    ["M9", 193.16, 242.16], ["M9", 193.16, 244.66], ["M9", 193.16, 247.16], ["M9", 193.16, 249.66], ["M9", 193.16, 252.16],
    ["M9", 193.16, 285.36], ["M9", 193.16, 287.86], ["M9", 193.16, 290.36], ["M9", 193.16, 292.86], ["M9", 193.16, 295.36],
    ["M9", 236.36, 26.16], ["M9", 236.36, 28.66], ["M9", 236.36, 31.16], ["M9", 236.36, 33.66], ["M9", 236.36, 36.16],
    ["M9", 236.36, 69.36], ["M9", 236.36, 71.86], ["M9", 236.36, 74.36], ["M9", 236.36, 76.86], ["M9", 236.36, 79.36],
    ["M9", 236.36, 112.56], ["M9", 236.36, 115.06], ["M9", 236.36, 117.56], ["M9", 236.36, 120.06], ["M9", 236.36, 122.56],
    ["M9", 236.36, 155.76], ["M9", 236.36, 158.26], ["M9", 236.36, 160.76], ["M9", 236.36, 163.26], ["M9", 236.36, 165.76],
    ["M9", 236.36, 198.96], ["M9", 236.36, 201.46], ["M9", 236.36, 203.96], ["M9", 236.36, 206.46], ["M9", 236.36, 208.96],
    ["M9", 236.36, 242.16], ["M9", 236.36, 244.66], ["M9", 236.36, 247.16], ["M9", 236.36, 249.66], ["M9", 236.36, 252.16],
    ["M9", 236.36, 285.36], ["M9", 236.36, 287.86], ["M9", 236.36, 290.36], ["M9", 236.36, 292.86], ["M9", 236.36, 295.36],
    ["M9", 279.56, 26.16], ["M9", 279.56, 28.66], ["M9", 279.56, 31.16], ["M9", 279.56, 33.66], ["M9", 279.56, 36.16],
    ["M9", 279.56, 69.36], ["M9", 279.56, 71.86], ["M9", 279.56, 74.36], ["M9", 279.56, 76.86], ["M9", 279.56, 79.36],
    ["M9", 279.56, 112.56], ["M9", 279.56, 115.06], ["M9", 279.56, 117.56], ["M9", 279.56, 120.06], ["M9", 279.56, 122.56],
    ["M9", 279.56, 155.76], ["M9", 279.56, 158.26], ["M9", 279.56, 160.76], ["M9", 279.56, 163.26], ["M9", 279.56, 165.76],
    ["M9", 279.56, 198.96], ["M9", 279.56, 201.46], ["M9", 279.56, 203.96], ["M9", 279.56, 206.46], ["M9", 279.56, 208.96],
    ["M9", 279.56, 242.16], ["M9", 279.56, 244.66], ["M9", 279.56, 247.16], ["M9", 279.56, 249.66], ["M9", 279.56, 252.16],
    ["M9", 279.56, 285.36], ["M9", 279.56, 287.86], ["M9", 279.56, 290.36], ["M9", 279.56, 292.86], ["M9", 279.56, 295.36],
    ["M9", 322.76, 26.16], ["M9", 322.76, 28.66], ["M9", 322.76, 31.16], ["M9", 322.76, 33.66], ["M9", 322.76, 36.16],
    ["M9", 322.76, 69.36], ["M9", 322.76, 71.86], ["M9", 322.76, 74.36], ["M9", 322.76, 76.86], ["M9", 322.76, 79.36],
    ["M9", 322.76, 112.56], ["M9", 322.76, 115.06], ["M9", 322.76, 117.56], ["M9", 322.76, 120.06], ["M9", 322.76, 122.56],
    ["M9", 322.76, 155.76], ["M9", 322.76, 158.26], ["M9", 322.76, 160.76], ["M9", 322.76, 163.26], ["M9", 322.76, 165.76],
    ["M9", 322.76, 198.96], ["M9", 322.76, 201.46], ["M9", 322.76, 203.96], ["M9", 322.76, 206.46], ["M9", 322.76, 208.96],
    ["M9", 322.76, 242.16], ["M9", 322.76, 244.66], ["M9", 322.76, 247.16], ["M9", 322.76, 249.66], ["M9", 322.76, 252.16],
    ["M9", 322.76, 285.36], ["M9", 322.76, 287.86], ["M9", 322.76, 290.36], ["M9", 322.76, 292.86], ["M9", 322.76, 295.36],
    ["M9", 365.96, 26.16], ["M9", 365.96, 28.66], ["M9", 365.96, 31.16], ["M9", 365.96, 33.66], ["M9", 365.96, 36.16],
    ["M9", 365.96, 69.36], ["M9", 365.96, 71.86], ["M9", 365.96, 74.36], ["M9", 365.96, 76.86], ["M9", 365.96, 79.36],
    ["M9", 365.96, 112.56], ["M9", 365.96, 115.06], ["M9", 365.96, 117.56], ["M9", 365.96, 120.06], ["M9", 365.96, 122.56],
    ["M9", 365.96, 155.76], ["M9", 365.96, 158.26], ["M9", 365.96, 160.76], ["M9", 365.96, 163.26], ["M9", 365.96, 165.76],
    ["M9", 365.96, 198.96], ["M9", 365.96, 201.46], ["M9", 365.96, 203.96], ["M9", 365.96, 206.46], ["M9", 365.96, 208.96],
    ["M9", 365.96, 242.16], ["M9", 365.96, 244.66], ["M9", 365.96, 247.16], ["M9", 365.96, 249.66], ["M9", 365.96, 252.16],
    ["M9", 365.96, 285.36], ["M9", 365.96, 287.86], ["M9", 365.96, 290.36], ["M9", 365.96, 292.86], ["M9", 365.96, 295.36],
    ["M9", 409.16, 26.16], ["M9", 409.16, 28.66], ["M9", 409.16, 31.16], ["M9", 409.16, 33.66], ["M9", 409.16, 36.16],
    ["M9", 409.16, 69.36], ["M9", 409.16, 71.86], ["M9", 409.16, 74.36], ["M9", 409.16, 76.86], ["M9", 409.16, 79.36],
    ["M9", 409.16, 112.56], ["M9", 409.16, 115.06], ["M9", 409.16, 117.56], ["M9", 409.16, 120.06], ["M9", 409.16, 122.56],
    ["M9", 409.16, 155.76], ["M9", 409.16, 158.26], ["M9", 409.16, 160.76], ["M9", 409.16, 163.26], ["M9", 409.16, 165.76],
    ["M9", 409.16, 198.96], ["M9", 409.16, 201.46], ["M9", 409.16, 203.96], ["M9", 409.16, 206.46], ["M9", 409.16, 208.96],
    ["M9", 409.16, 242.16], ["M9", 409.16, 244.66], ["M9", 409.16, 247.16], ["M9", 409.16, 249.66], ["M9", 409.16, 252.16],
    ["M9", 409.16, 285.36], ["M9", 409.16, 287.86], ["M9", 409.16, 290.36], ["M9", 409.16, 292.86], ["M9", 409.16, 295.36],
    ["M9", 452.36, 26.16], ["M9", 452.36, 28.66], ["M9", 452.36, 31.16], ["M9", 452.36, 33.66], ["M9", 452.36, 36.16],
    ["M9", 452.36, 69.36], ["M9", 452.36, 71.86], ["M9", 452.36, 74.36], ["M9", 452.36, 76.86], ["M9", 452.36, 79.36],
    ["M9", 452.36, 112.56], ["M9", 452.36, 115.06], ["M9", 452.36, 117.56], ["M9", 452.36, 120.06], ["M9", 452.36, 122.56],
    ["M9", 452.36, 155.76], ["M9", 452.36, 158.26], ["M9", 452.36, 160.76], ["M9", 452.36, 163.26], ["M9", 452.36, 165.76],
    ["M9", 452.36, 198.96], ["M9", 452.36, 201.46], ["M9", 452.36, 203.96], ["M9", 452.36, 206.46], ["M9", 452.36, 208.96],
    ["M9", 452.36, 242.16], ["M9", 452.36, 244.66], ["M9", 452.36, 247.16], ["M9", 452.36, 249.66], ["M9", 452.36, 252.16],
    ["M9", 452.36, 285.36], ["M9", 452.36, 287.86], ["M9", 452.36, 290.36], ["M9", 452.36, 292.86], ["M9", 452.36, 295.36],
    ["M9", 495.56, 26.16], ["M9", 495.56, 28.66], ["M9", 495.56, 31.16], ["M9", 495.56, 33.66], ["M9", 495.56, 36.16],
    ["M9", 495.56, 69.36], ["M9", 495.56, 71.86], ["M9", 495.56, 74.36], ["M9", 495.56, 76.86], ["M9", 495.56, 79.36],
    ["M9", 495.56, 112.56], ["M9", 495.56, 115.06], ["M9", 495.56, 117.56], ["M9", 495.56, 120.06], ["M9", 495.56, 122.56],
    ["M9", 495.56, 155.76], ["M9", 495.56, 158.26], ["M9", 495.56, 160.76], ["M9", 495.56, 163.26], ["M9", 495.56, 165.76],
    ["M9", 495.56, 198.96], ["M9", 495.56, 201.46], ["M9", 495.56, 203.96], ["M9", 495.56, 206.46], ["M9", 495.56, 208.96],
    ["M9", 495.56, 242.16], ["M9", 495.56, 244.66], ["M9", 495.56, 247.16], ["M9", 495.56, 249.66], ["M9", 495.56, 252.16],
    ["M9", 495.56, 285.36], ["M9", 495.56, 287.86], ["M9", 495.56, 290.36], ["M9", 495.56, 292.86], ["M9", 495.56, 295.36],
    ["M9", 538.76, 26.16], ["M9", 538.76, 28.66], ["M9", 538.76, 31.16], ["M9", 538.76, 33.66], ["M9", 538.76, 36.16],
    ["M9", 538.76, 69.36], ["M9", 538.76, 71.86], ["M9", 538.76, 74.36], ["M9", 538.76, 76.86], ["M9", 538.76, 79.36],
    ["M9", 538.76, 112.56], ["M9", 538.76, 115.06], ["M9", 538.76, 117.56], ["M9", 538.76, 120.06], ["M9", 538.76, 122.56],
    ["M9", 538.76, 155.76], ["M9", 538.76, 158.26], ["M9", 538.76, 160.76], ["M9", 538.76, 163.26], ["M9", 538.76, 165.76],
    ["M9", 538.76, 198.96], ["M9", 538.76, 201.46], ["M9", 538.76, 203.96], ["M9", 538.76, 206.46], ["M9", 538.76, 208.96],
    ["M9", 538.76, 242.16], ["M9", 538.76, 244.66], ["M9", 538.76, 247.16], ["M9", 538.76, 249.66], ["M9", 538.76, 252.16],
    ["M9", 538.76, 285.36], ["M9", 538.76, 287.86], ["M9", 538.76, 290.36], ["M9", 538.76, 292.86], ["M9", 538.76, 295.36],
    ["M9", 581.96, 26.16], ["M9", 581.96, 28.66], ["M9", 581.96, 31.16], ["M9", 581.96, 33.66], ["M9", 581.96, 36.16],
    ["M9", 581.96, 69.36], ["M9", 581.96, 71.86], ["M9", 581.96, 74.36], ["M9", 581.96, 76.86], ["M9", 581.96, 79.36],
    ["M9", 581.96, 112.56], ["M9", 581.96, 115.06], ["M9", 581.96, 117.56], ["M9", 581.96, 120.06], ["M9", 581.96, 122.56],
    ["M9", 581.96, 155.76], ["M9", 581.96, 158.26], ["M9", 581.96, 160.76], ["M9", 581.96, 163.26], ["M9", 581.96, 165.76],
    ["M9", 581.96, 198.96], ["M9", 581.96, 201.46], ["M9", 581.96, 203.96], ["M9", 581.96, 206.46], ["M9", 581.96, 208.96],
    ["M9", 581.96, 242.16], ["M9", 581.96, 244.66], ["M9", 581.96, 247.16], ["M9", 581.96, 249.66], ["M9", 581.96, 252.16],
    ["M9", 581.96, 285.36], ["M9", 581.96, 287.86], ["M9", 581.96, 290.36], ["M9", 581.96, 292.86], ["M9", 581.96, 295.36]
]
sources.VSS = [
    ["M9", 47.36, 9.96], ["M9", 47.36, 12.46], ["M9", 47.36, 14.96], ["M9", 47.36, 17.46], ["M9", 47.36, 19.96],
    ["M9", 47.36, 53.16], ["M9", 47.36, 55.66], ["M9", 47.36, 58.16], ["M9", 47.36, 60.66], ["M9", 47.36, 63.16],
    ["M9", 47.36, 96.36], ["M9", 47.36, 98.86], ["M9", 47.36, 101.36], ["M9", 47.36, 103.86], ["M9", 47.36, 106.36],
    ["M9", 47.36, 139.56], ["M9", 47.36, 142.06], ["M9", 47.36, 144.56], ["M9", 47.36, 147.06], ["M9", 47.36, 149.56],
    ["M9", 47.36, 182.76], ["M9", 47.36, 185.26], ["M9", 47.36, 187.76], ["M9", 47.36, 190.26], ["M9", 47.36, 192.76],
    ["M9", 47.36, 225.96], ["M9", 47.36, 228.46], ["M9", 47.36, 230.96], ["M9", 47.36, 233.46], ["M9", 47.36, 235.96],
    ["M9", 47.36, 269.16], ["M9", 47.36, 271.66], ["M9", 47.36, 274.16], ["M9", 47.36, 276.66], ["M9", 47.36, 279.16],
    ["M9", 90.56, 9.96], ["M9", 90.56, 12.46], ["M9", 90.56, 14.96], ["M9", 90.56, 17.46], ["M9", 90.56, 19.96],
    ["M9", 90.56, 53.16], ["M9", 90.56, 55.66], ["M9", 90.56, 58.16], ["M9", 90.56, 60.66], ["M9", 90.56, 63.16],
    ["M9", 90.56, 96.36], ["M9", 90.56, 98.86], ["M9", 90.56, 101.36], ["M9", 90.56, 103.86], ["M9", 90.56, 106.36],
    ["M9", 90.56, 139.56], ["M9", 90.56, 142.06], ["M9", 90.56, 144.56], ["M9", 90.56, 147.06], ["M9", 90.56, 149.56],
    ["M9", 90.56, 182.76], ["M9", 90.56, 185.26], ["M9", 90.56, 187.76], ["M9", 90.56, 190.26], ["M9", 90.56, 192.76],
    ["M9", 90.56, 225.96], ["M9", 90.56, 228.46], ["M9", 90.56, 230.96], ["M9", 90.56, 233.46], ["M9", 90.56, 235.96],
    ["M9", 90.56, 269.16], ["M9", 90.56, 271.66], ["M9", 90.56, 274.16], ["M9", 90.56, 276.66], ["M9", 90.56, 279.16],
    ["M9", 133.76, 9.96], ["M9", 133.76, 12.46], ["M9", 133.76, 14.96], ["M9", 133.76, 17.46], ["M9", 133.76, 19.96],
    ["M9", 133.76, 53.16], ["M9", 133.76, 55.66], ["M9", 133.76, 58.16], ["M9", 133.76, 60.66], ["M9", 133.76, 63.16],
    ["M9", 133.76, 96.36], ["M9", 133.76, 98.86], ["M9", 133.76, 101.36], ["M9", 133.76, 103.86], ["M9", 133.76, 106.36],
    ["M9", 133.76, 139.56], ["M9", 133.76, 142.06], ["M9", 133.76, 144.56], ["M9", 133.76, 147.06], ["M9", 133.76, 149.56],
    ["M9", 133.76, 182.76], ["M9", 133.76, 185.26], ["M9", 133.76, 187.76], ["M9", 133.76, 190.26], ["M9", 133.76, 192.76],
    ["M9", 133.76, 225.96], ["M9", 133.76, 228.46], ["M9", 133.76, 230.96], ["M9", 133.76, 233.46], ["M9", 133.76, 235.96],
    ["M9", 133.76, 269.16], ["M9", 133.76, 271.66], ["M9", 133.76, 274.16], ["M9", 133.76, 276.66], ["M9", 133.76, 279.16],
    ["M9", 176.96, 9.96], ["M9", 176.96, 12.46], ["M9", 176.96, 14.96], ["M9", 176.96, 17.46], ["M9", 176.96, 19.96],
    ["M9", 176.96, 53.16], ["M9", 176.96, 55.66], ["M9", 176.96, 58.16], ["M9", 176.96, 60.66], ["M9", 176.96, 63.16],
    ["M9", 176.96, 96.36], ["M9", 176.96, 98.86], ["M9", 176.96, 101.36], ["M9", 176.96, 103.86], ["M9", 176.96, 106.36],
    ["M9", 176.96, 139.56], ["M9", 176.96, 142.06], ["M9", 176.96, 144.56], ["M9", 176.96, 147.06], ["M9", 176.96, 149.56],
    ["M9", 176.96, 182.76], ["M9", 176.96, 185.26], ["M9", 176.96, 187.76], ["M9", 176.96, 190.26], ["M9", 176.96, 192.76],
    ["M9", 176.96, 225.96], ["M9", 176.96, 228.46], ["M9", 176.96, 230.96], ["M9", 176.96, 233.46], ["M9", 176.96, 235.96],
    ["M9", 176.96, 269.16], ["M9", 176.96, 271.66], ["M9", 176.96, 274.16], ["M9", 176.96, 276.66], ["M9", 176.96, 279.16],
    ["M9", 220.16, 9.96], ["M9", 220.16, 12.46], ["M9", 220.16, 14.96], ["M9", 220.16, 17.46], ["M9", 220.16, 19.96],
    ["M9", 220.16, 53.16], ["M9", 220.16, 55.66], ["M9", 220.16, 58.16], ["M9", 220.16, 60.66], ["M9", 220.16, 63.16],
    ["M9", 220.16, 96.36], ["M9", 220.16, 98.86], ["M9", 220.16, 101.36], ["M9", 220.16, 103.86], ["M9", 220.16, 106.36],
    ["M9", 220.16, 139.56], ["M9", 220.16, 142.06], ["M9", 220.16, 144.56], ["M9", 220.16, 147.06], ["M9", 220.16, 149.56],
    ["M9", 220.16, 182.76], ["M9", 220.16, 185.26], ["M9", 220.16, 187.76], ["M9", 220.16, 190.26], ["M9", 220.16, 192.76],
    ["M9", 220.16, 225.96], ["M9", 220.16, 228.46], ["M9", 220.16, 230.96], ["M9", 220.16, 233.46], ["M9", 220.16, 235.96],
    ["M9", 220.16, 269.16], ["M9", 220.16, 271.66], ["M9", 220.16, 274.16], ["M9", 220.16, 276.66], ["M9", 220.16, 279.16],
    ["M9", 263.36, 9.96], ["M9", 263.36, 12.46], ["M9", 263.36, 14.96], ["M9", 263.36, 17.46], ["M9", 263.36, 19.96],
    ["M9", 263.36, 53.16], ["M9", 263.36, 55.66], ["M9", 263.36, 58.16], ["M9", 263.36, 60.66], ["M9", 263.36, 63.16],
    ["M9", 263.36, 96.36], ["M9", 263.36, 98.86], ["M9", 263.36, 101.36], ["M9", 263.36, 103.86], ["M9", 263.36, 106.36],
    ["M9", 263.36, 139.56], ["M9", 263.36, 142.06], ["M9", 263.36, 144.56], ["M9", 263.36, 147.06], ["M9", 263.36, 149.56],
    ["M9", 263.36, 182.76], ["M9", 263.36, 185.26], ["M9", 263.36, 187.76], ["M9", 263.36, 190.26], ["M9", 263.36, 192.76],
    ["M9", 263.36, 225.96], ["M9", 263.36, 228.46], ["M9", 263.36, 230.96], ["M9", 263.36, 233.46], ["M9", 263.36, 235.96],
    ["M9", 263.36, 269.16], ["M9", 263.36, 271.66], ["M9", 263.36, 274.16], ["M9", 263.36, 276.66], ["M9", 263.36, 279.16],
    ["M9", 306.56, 9.96], ["M9", 306.56, 12.46], ["M9", 306.56, 14.96], ["M9", 306.56, 17.46], ["M9", 306.56, 19.96],
    ["M9", 306.56, 53.16], ["M9", 306.56, 55.66], ["M9", 306.56, 58.16], ["M9", 306.56, 60.66], ["M9", 306.56, 63.16],
    ["M9", 306.56, 96.36], ["M9", 306.56, 98.86], ["M9", 306.56, 101.36], ["M9", 306.56, 103.86], ["M9", 306.56, 106.36],
    ["M9", 306.56, 139.56], ["M9", 306.56, 142.06], ["M9", 306.56, 144.56], ["M9", 306.56, 147.06], ["M9", 306.56, 149.56],
    ["M9", 306.56, 182.76], ["M9", 306.56, 185.26], ["M9", 306.56, 187.76], ["M9", 306.56, 190.26], ["M9", 306.56, 192.76],
    ["M9", 306.56, 225.96], ["M9", 306.56, 228.46], ["M9", 306.56, 230.96], ["M9", 306.56, 233.46], ["M9", 306.56, 235.96],
    ["M9", 306.56, 269.16], ["M9", 306.56, 271.66], ["M9", 306.56, 274.16], ["M9", 306.56, 276.66], ["M9", 306.56, 279.16],
    ["M9", 349.76, 9.96], ["M9", 349.76, 12.46], ["M9", 349.76, 14.96], ["M9", 349.76, 17.46], ["M9", 349.76, 19.96],
    ["M9", 349.76, 53.16], ["M9", 349.76, 55.66], ["M9", 349.76, 58.16], ["M9", 349.76, 60.66], ["M9", 349.76, 63.16],
    ["M9", 349.76, 96.36], ["M9", 349.76, 98.86], ["M9", 349.76, 101.36], ["M9", 349.76, 103.86], ["M9", 349.76, 106.36],
    ["M9", 349.76, 139.56], ["M9", 349.76, 142.06], ["M9", 349.76, 144.56], ["M9", 349.76, 147.06], ["M9", 349.76, 149.56],
    ["M9", 349.76, 182.76], ["M9", 349.76, 185.26], ["M9", 349.76, 187.76], ["M9", 349.76, 190.26], ["M9", 349.76, 192.76],
    ["M9", 349.76, 225.96], ["M9", 349.76, 228.46], ["M9", 349.76, 230.96], ["M9", 349.76, 233.46], ["M9", 349.76, 235.96],
    ["M9", 349.76, 269.16], ["M9", 349.76, 271.66], ["M9", 349.76, 274.16], ["M9", 349.76, 276.66], ["M9", 349.76, 279.16],
    ["M9", 392.96, 9.96], ["M9", 392.96, 12.46], ["M9", 392.96, 14.96], ["M9", 392.96, 17.46], ["M9", 392.96, 19.96],
    ["M9", 392.96, 53.16], ["M9", 392.96, 55.66], ["M9", 392.96, 58.16], ["M9", 392.96, 60.66], ["M9", 392.96, 63.16],
    ["M9", 392.96, 96.36], ["M9", 392.96, 98.86], ["M9", 392.96, 101.36], ["M9", 392.96, 103.86], ["M9", 392.96, 106.36],
    ["M9", 392.96, 139.56], ["M9", 392.96, 142.06], ["M9", 392.96, 144.56], ["M9", 392.96, 147.06], ["M9", 392.96, 149.56],
    ["M9", 392.96, 182.76], ["M9", 392.96, 185.26], ["M9", 392.96, 187.76], ["M9", 392.96, 190.26], ["M9", 392.96, 192.76],
    ["M9", 392.96, 225.96], ["M9", 392.96, 228.46], ["M9", 392.96, 230.96], ["M9", 392.96, 233.46], ["M9", 392.96, 235.96],
    ["M9", 392.96, 269.16], ["M9", 392.96, 271.66], ["M9", 392.96, 274.16], ["M9", 392.96, 276.66], ["M9", 392.96, 279.16],
    ["M9", 436.16, 9.96], ["M9", 436.16, 12.46], ["M9", 436.16, 14.96], ["M9", 436.16, 17.46], ["M9", 436.16, 19.96],
    ["M9", 436.16, 53.16], ["M9", 436.16, 55.66], ["M9", 436.16, 58.16], ["M9", 436.16, 60.66], ["M9", 436.16, 63.16],
    ["M9", 436.16, 96.36], ["M9", 436.16, 98.86], ["M9", 436.16, 101.36], ["M9", 436.16, 103.86], ["M9", 436.16, 106.36],
    ["M9", 436.16, 139.56], ["M9", 436.16, 142.06], ["M9", 436.16, 144.56], ["M9", 436.16, 147.06], ["M9", 436.16, 149.56],
    ["M9", 436.16, 182.76], ["M9", 436.16, 185.26], ["M9", 436.16, 187.76], ["M9", 436.16, 190.26], ["M9", 436.16, 192.76],
    ["M9", 436.16, 225.96], ["M9", 436.16, 228.46], ["M9", 436.16, 230.96], ["M9", 436.16, 233.46], ["M9", 436.16, 235.96],
    ["M9", 436.16, 269.16], ["M9", 436.16, 271.66], ["M9", 436.16, 274.16], ["M9", 436.16, 276.66], ["M9", 436.16, 279.16],
    ["M9", 479.36, 9.96], ["M9", 479.36, 12.46], ["M9", 479.36, 14.96], ["M9", 479.36, 17.46], ["M9", 479.36, 19.96],
    ["M9", 479.36, 53.16], ["M9", 479.36, 55.66], ["M9", 479.36, 58.16], ["M9", 479.36, 60.66], ["M9", 479.36, 63.16],
    ["M9", 479.36, 96.36], ["M9", 479.36, 98.86], ["M9", 479.36, 101.36], ["M9", 479.36, 103.86], ["M9", 479.36, 106.36],
    ["M9", 479.36, 139.56], ["M9", 479.36, 142.06], ["M9", 479.36, 144.56], ["M9", 479.36, 147.06], ["M9", 479.36, 149.56],
    ["M9", 479.36, 182.76], ["M9", 479.36, 185.26], ["M9", 479.36, 187.76], ["M9", 479.36, 190.26], ["M9", 479.36, 192.76],
    ["M9", 479.36, 225.96], ["M9", 479.36, 228.46], ["M9", 479.36, 230.96], ["M9", 479.36, 233.46], ["M9", 479.36, 235.96],
    ["M9", 479.36, 269.16], ["M9", 479.36, 271.66], ["M9", 479.36, 274.16], ["M9", 479.36, 276.66], ["M9", 479.36, 279.16],
    ["M9", 522.56, 9.96], ["M9", 522.56, 12.46], ["M9", 522.56, 14.96], ["M9", 522.56, 17.46], ["M9", 522.56, 19.96],
    ["M9", 522.56, 53.16], ["M9", 522.56, 55.66], ["M9", 522.56, 58.16], ["M9", 522.56, 60.66], ["M9", 522.56, 63.16],
    ["M9", 522.56, 96.36], ["M9", 522.56, 98.86], ["M9", 522.56, 101.36], ["M9", 522.56, 103.86], ["M9", 522.56, 106.36],
    ["M9", 522.56, 139.56], ["M9", 522.56, 142.06], ["M9", 522.56, 144.56], ["M9", 522.56, 147.06], ["M9", 522.56, 149.56],
    ["M9", 522.56, 182.76], ["M9", 522.56, 185.26], ["M9", 522.56, 187.76], ["M9", 522.56, 190.26], ["M9", 522.56, 192.76],
    ["M9", 522.56, 225.96], ["M9", 522.56, 228.46], ["M9", 522.56, 230.96], ["M9", 522.56, 233.46], ["M9", 522.56, 235.96],
    ["M9", 522.56, 269.16], ["M9", 522.56, 271.66], ["M9", 522.56, 274.16], ["M9", 522.56, 276.66], ["M9", 522.56, 279.16],
    ["M9", 565.76, 9.96], ["M9", 565.76, 12.46], ["M9", 565.76, 14.96], ["M9", 565.76, 17.46], ["M9", 565.76, 19.96],
    ["M9", 565.76, 53.16], ["M9", 565.76, 55.66], ["M9", 565.76, 58.16], ["M9", 565.76, 60.66], ["M9", 565.76, 63.16],
    ["M9", 565.76, 96.36], ["M9", 565.76, 98.86], ["M9", 565.76, 101.36], ["M9", 565.76, 103.86], ["M9", 565.76, 106.36],
    ["M9", 565.76, 139.56], ["M9", 565.76, 142.06], ["M9", 565.76, 144.56], ["M9", 565.76, 147.06], ["M9", 565.76, 149.56],
    ["M9", 565.76, 182.76], ["M9", 565.76, 185.26], ["M9", 565.76, 187.76], ["M9", 565.76, 190.26], ["M9", 565.76, 192.76],
    ["M9", 565.76, 225.96], ["M9", 565.76, 228.46], ["M9", 565.76, 230.96], ["M9", 565.76, 233.46], ["M9", 565.76, 235.96],
    ["M9", 565.76, 269.16], ["M9", 565.76, 271.66], ["M9", 565.76, 274.16], ["M9", 565.76, 276.66], ["M9", 565.76, 279.16],
    ["M9", 608.96, 9.96], ["M9", 608.96, 12.46], ["M9", 608.96, 14.96], ["M9", 608.96, 17.46], ["M9", 608.96, 19.96],
    ["M9", 608.96, 53.16], ["M9", 608.96, 55.66], ["M9", 608.96, 58.16], ["M9", 608.96, 60.66], ["M9", 608.96, 63.16],
    ["M9", 608.96, 96.36], ["M9", 608.96, 98.86], ["M9", 608.96, 101.36], ["M9", 608.96, 103.86], ["M9", 608.96, 106.36],
    ["M9", 608.96, 139.56], ["M9", 608.96, 142.06], ["M9", 608.96, 144.56], ["M9", 608.96, 147.06], ["M9", 608.96, 149.56],
    ["M9", 608.96, 182.76], ["M9", 608.96, 185.26], ["M9", 608.96, 187.76], ["M9", 608.96, 190.26], ["M9", 608.96, 192.76],
    ["M9", 608.96, 225.96], ["M9", 608.96, 228.46], ["M9", 608.96, 230.96], ["M9", 608.96, 233.46], ["M9", 608.96, 235.96],
    ["M9", 608.96, 269.16], ["M9", 608.96, 271.66], ["M9", 608.96, 274.16], ["M9", 608.96, 276.66], ["M9", 608.96, 279.16]
]
