# Evaluator tile detailed route

source flow/mde_tile/setup.tcl
load_stage 5_1_grt

# Route on the guides of the global route, four threads
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -verbose 1

# Count what the router left
puts "flow: 5_2_route [count_markers $build/reports/5_2_route_drc.rpt] router violations"

save_stage 5_2_route

# Time the extracted wires, after saving because extraction drops the router's patches
source $platform/setRC.tcl
extract_for_timing 5_2_route
read_modes_behind_tree mde_tile
report_stage_timing 5_2_route
