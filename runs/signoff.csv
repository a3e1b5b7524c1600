name,figure,value
mde_tile,bench_block_cycles,64
mde_tile,bench_decision_latency,12
mde_tile,bench_lanes,16
mde_tile,cell_area_um2,3271.3
mde_tile,core_area_um2,5688.39
mde_tile,die_area_um2,5853.14
mde_tile,excepted_endpoints,32
mde_tile,exceptions,3
mde_tile,hold_slack_ns,0.007473
mde_tile,period_ns,0.8
mde_tile,power_mw,8.63915
mde_tile,setup_slack_ns,0.024803
mde_tile,synth_cells,13861
mde_tile,timed_endpoints,25509
mde_tile,wire_length_um,83036.3
mde_top,bench_block_cycles,64
mde_top,bench_decision_latency,12
mde_top,bench_lanes,16
mde_top,block_cycles_x_lanes,1024
mde_top,cell_area_um2,9764.58
mde_top,core_area_um2,89900.7
mde_top,die_area_um2,89900.7
mde_top,excepted_endpoints,6742
mde_top,exceptions,19
mde_top,hold_slack_ns,0.008616
mde_top,max_delays_ns,0.8
mde_top,period_ns,0.8
mde_top,power_mw,159.073
mde_top,setup_slack_ns,0.024386
mde_top,synth_cells,39417
mde_top,timed_endpoints,72156
mde_top,wire_length_um,791281
mde_top.eco,bench_block_cycles,64
mde_top.eco,bench_decision_latency,12
mde_top.eco,bench_lanes,16
mde_top.eco,block_cycles_x_lanes,1024
mde_top.eco,cell_area_um2,9344.63
mde_top.eco,core_area_um2,89900.7
mde_top.eco,die_area_um2,89900.7
mde_top.eco,excepted_endpoints,6422
mde_top.eco,exceptions,17
mde_top.eco,hold_slack_ns,0.007192
mde_top.eco,max_delays_ns,0.888
mde_top.eco,period_ns,0.888
mde_top.eco,power_mw,139.711
mde_top.eco,setup_slack_ns,0.013851
mde_top.eco,synth_cells,35604
mde_top.eco,timed_endpoints,71400
mde_top.eco,wire_length_um,734134
