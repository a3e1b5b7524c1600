name,figure,value
mde_tile,bench_block_cycles,64
mde_tile,bench_decision_latency,12
mde_tile,bench_lanes,16
mde_tile,cell_area_um2,3588.43
mde_tile,core_area_um2,6321.89
mde_tile,die_area_um2,6495.39
mde_tile,excepted_endpoints,0
mde_tile,exceptions,1
mde_tile,hold_slack_ns,0.010487
mde_tile,period_ns,0.888
mde_tile,power_mw,13.4224
mde_tile,setup_slack_ns,0.030612
mde_tile,synth_cells,16410
mde_tile,timed_endpoints,25099
mde_tile,wire_length_um,97854.6
mde_top,bench_block_cycles,64
mde_top,bench_decision_latency,12
mde_top,bench_lanes,16
mde_top,block_cycles_x_lanes,1024
mde_top,cell_area_um2,9330.7
mde_top,core_area_um2,96677.6
mde_top,die_area_um2,96677.6
mde_top,excepted_endpoints,6422
mde_top,exceptions,17
mde_top,hold_slack_ns,0.007013
mde_top,max_delays_ns,0.888
mde_top,period_ns,0.888
mde_top,power_mw,197.661
mde_top,setup_slack_ns,0.007064
mde_top,synth_cells,45726
mde_top,timed_endpoints,70827
mde_top,wire_length_um,754135
