name,figure,value
longan,bench_cycles,2500
longan,bench_steady_from_ns,31.6
longan,bench_steady_to_ns,2675.5
longan,bench_symbols_per_cycle,16
longan,cell_area_um2,5210.91
longan,core_area_um2,189479
longan,die_area_um2,193492
longan,die_aspect_ratio,2
longan,excepted_endpoints,1520
longan,exceptions,18
longan,hold_slack_ns,0.004284
longan,max_delays_ns,1
longan,period_ns,1.07
longan,power_mw,382.876
longan,setup_slack_ns,0.05267
longan,synth_cells,18150
longan,timed_endpoints,36492
longan,wire_length_um,2.01204e+06
longan_tile,bench_cycles,2499
longan_tile,bench_symbols_per_cycle,1
longan_tile,cell_area_um2,4455.05
longan_tile,core_area_um2,7759.83
longan_tile,die_area_um2,8172.26
longan_tile,excepted_endpoints,0
longan_tile,exceptions,2
longan_tile,hold_slack_ns,0.01013
longan_tile,period_ns,1.07
longan_tile,power_mw,21.9173
longan_tile,setup_slack_ns,0.011053
longan_tile,synth_cells,26187
longan_tile,timed_endpoints,18698
longan_tile,wire_length_um,172970
