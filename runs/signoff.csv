name,figure,value
mde_tile,bench_block_cycles,64
mde_tile,bench_decision_latency,12
mde_tile,bench_lanes,16
mde_tile,cell_area_um2,3222.37
mde_tile,core_area_um2,5710.69
mde_tile,die_area_um2,5875.74
mde_tile,excepted_endpoints,0
mde_tile,exceptions,1
mde_tile,hold_slack_ns,0.007535
mde_tile,period_ns,0.888
mde_tile,power_mw,7.43984
mde_tile,setup_slack_ns,0.032363
mde_tile,synth_cells,13449
mde_tile,timed_endpoints,25186
mde_tile,wire_length_um,80425.8
mde_top,bench_block_cycles,64
mde_top,bench_decision_latency,12
mde_top,bench_lanes,16
mde_top,block_cycles_x_lanes,1024
mde_top,cell_area_um2,9451.24
mde_top,core_area_um2,90090.8
mde_top,die_area_um2,90090.8
mde_top,excepted_endpoints,6422
mde_top,exceptions,17
mde_top,hold_slack_ns,0.006538
mde_top,max_delays_ns,0.888
mde_top,period_ns,0.888
mde_top,power_mw,140.059
mde_top,setup_slack_ns,0.007974
mde_top,synth_cells,35543
mde_top,timed_endpoints,71393
mde_top,wire_length_um,744088
