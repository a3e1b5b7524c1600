# Engine top global route

source flow/mde_top/setup.tcl
load_stage 4_cts

# Read both modes behind the tree
read_modes_behind_tree mde_top

# Estimate wires, clocks on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFHx4* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}

# Route on M2 to M7, clocks on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M4 0.2
set_global_routing_layer_adjustment M5-M7 0.1
global_route -congestion_report_file $build/reports/5_1_grt_congestion.rpt -verbose

# Repair on the global routes and route the changes again
# No repair_design here: on global routes it buffered some 14,000 nets into
# and over the tiles in chains of small buffers, which cost 250 ps of setup.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt_congestion_eco.rpt

estimate_parasitics -global_routing
report_stage_timing 5_1_grt
save_stage 5_1_grt
