{
 "top": "longan_tile",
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
  "rtl/longan_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.07,
   "target_ns": 1.07
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "tile_tb",
  "files": [
   "tb/tile_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/tile_traces"
  ],
  "seconds": 10,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=half",
   "+test=idle",
   "+test=gaps",
   "+test=core_reset",
   "+test=cfg_reset+regs",
   "+test=masks",
   "+test=saturation",
   "+test=quadrant",
   "+test=offset+zeros",
   "+test=rules +seed=1",
   "+test=rules +seed=2"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/longan.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/tile.tcl",
  "sdc": [
   "constraints/longan_tile_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_symbols_per_cycle",
  "claimed": 1.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
