# Evaluator tile ECO on the routed tile

source flow/mde_tile/setup.tcl
load_stage 5_2_route

# Time the extracted wires in both modes
# The shift scenes are made before extraction, so that the SPEF reaches them,
# and the constraints are read again on the real wires, so that the port
# budgets count from the mean arrival there.
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFHx4* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}
read_modes_behind_tree mde_tile
extract_for_timing 5_3_eco_before
read_modes_behind_tree mde_tile
widen_candidate_hold
report_stage_timing 5_3_eco_before

# Repair the last misses on the extracted wires and route the touched nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1
puts "flow: 5_3_eco [count_markers $build/reports/5_3_eco_drc.rpt] router violations"
save_stage 5_3_eco

# Time the new wires
extract_for_timing 5_3_eco
read_modes_behind_tree mde_tile
widen_candidate_hold
report_stage_timing 5_3_eco
