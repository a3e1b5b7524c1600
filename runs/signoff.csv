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
