# Evaluator tile placement

source flow/mde_tile/setup.tcl
load_stage 2_pdn

# Check the constraints before placing
read_constraints constraints/mde_tile.func.sdc 3_place
check_constraints 3_place

# Estimate wires
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Leave a third of M6 to the top
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.5

# Bar the cells that synthesis bars, but let scan flops change size
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFHx4* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}

# Buffer the ports and place
buffer_ports
buffer_held_ports {scan_en} BUFx4_ASAP7_75t_R
set held [hold_gated_clocks]
global_placement -timing_driven -routability_driven -density 0.62
restore_gated_clocks $held

# Add the spare clusters, two in each quarter, ahead of the chains that take their flops
place_spares_by_quarter $spare_plan(mde_tile)

# Stitch sixteen chains by location and buffer their inputs
# Each chain runs up and down a strip of the tile, so that both of its ends lie
# at the south edge beside the scan pins. Chains along bands left the top
# bands' outputs 60 um from their pins, which the top's long scan wires to its
# west edge could not afford.
stitch_scan_chains {{core_clk 0 16}} 400 $build/scan_chains.txt strips
buffer_scan_inputs BUFx2_ASAP7_75t_R

estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
improve_placement

check_placed 3_place {VDD VSS}
check_spares mde_tile 3_place 0
report_stage_timing 3_place
save_stage 3_place
