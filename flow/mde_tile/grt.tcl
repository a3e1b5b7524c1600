# Evaluator tile global route

source flow/mde_tile/setup.tcl
load_stage 4_cts

# Read both modes behind the tree
read_modes_behind_tree mde_tile
widen_candidate_hold

# Estimate wires, clock on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFHx4* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}

# Keep a band of M6 clear for the top in every strap pitch
# Each band lies between a strap pair and the extra pair over the adder tree,
# from 1.25 to 3.15 um into the 5.4 um pitch, and holds 29 of its 84 tracks.
# The obstructions are taken off again before the tile's abstract is written.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
for {set base 0.0} {$base + 1.25 < [$die yMax] / double($units)} {set base [expr {$base + 5.4}]} {
  set low [expr {round(($base + 1.25) * $units)}]
  set high [expr {min(round(($base + 3.15) * $units), [$die yMax])}]
  odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] $high
}

# Route on M2 to M6, clock on M4 to M6
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.1
global_route -congestion_report_file $build/reports/5_1_grt_congestion.rpt -verbose

# Repair on the global routes and route the changes again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt_congestion_eco.rpt

estimate_parasitics -global_routing
report_stage_timing 5_1_grt
save_stage 5_1_grt
