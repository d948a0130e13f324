{
 "top": "longan",
 "files": [
  "rtl/lgn_pkg.sv",
  "rtl/lgn_clock_gate.sv",
  "rtl/lgn_isolate.sv",
  "rtl/tile_mix.sv",
  "rtl/tile_rotate.sv",
  "rtl/tile_search.sv",
  "rtl/tile_window.sv",
  "rtl/tile_decide.sv",
  "rtl/tile_error.sv",
  "rtl/longan_tile.sv",
  "rtl/lgn_sync.sv",
  "rtl/ctrl_reduce.sv",
  "rtl/ctrl_matrix.sv",
  "rtl/ctrl_phase.sv",
  "rtl/ctrl_sincos.sv",
  "rtl/ctrl_broadcast.sv",
  "rtl/port_in_bank.sv",
  "rtl/port_out_bank.sv",
  "rtl/port_win_wrap.sv",
  "rtl/cfg_regs.sv",
  "rtl/cfg_bridge.sv",
  "rtl/longan.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.07,
   "target_ns": 1.07
  },
  {
   "port": "cfg_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "longan_tb",
  "files": [
   "tb/longan_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=half",
   "+test=idle",
   "+test=gaps",
   "+test=core_reset",
   "+test=cfg_reset",
   "+test=regs",
   "+test=masks",
   "+test=saturation",
   "+test=quadrant",
   "+test=offset",
   "+test=zeros"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/longan.py",
 "macros": [
  "longan_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top.tcl",
  "sdc": [
   "constraints/longan_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_symbols_per_cycle",
  "claimed": 16.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
