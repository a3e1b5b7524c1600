# Engine top placement

source flow/mde_top/setup.tcl
load_stage 2_pdn

# Check the constraints before placing
read_constraints constraints/mde_top.func.sdc 3_place
check_constraints 3_place

# Clock every gate early by the depth of its subtree, as the tree will
# Once built, the tree reaches a gate's clock pin about 160 ps before the
# registers behind it, which ideal clocks hide. Without this the placer put
# the enable logic of the JND builder's gates 150 um east of them.
set gate_clocks [lmap inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  get_pins [$inst getName]/CLK
}]
set_clock_latency -150 $gate_clocks

# Estimate wires
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Route signals up to M7
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Bar the cells that synthesis bars, but let scan flops change size
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFHx4* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}

# Buffer the ports and place
# The candidate links get their buffers in the edge rows between port and tile.
buffer_ports
buffer_held_ports {scan_en scan_mode} BUFx4_ASAP7_75t_R
set held [hold_gated_clocks]
global_placement -timing_driven -routability_driven -density 0.6

# Fix each gate at the centre of its registers and place the rest again
# With the registers held off, the first pass places a gate by its enable
# alone, beside its decode logic, and the clock tree then moves it to its
# registers: the JND builder's line gates went about 110 um west of their
# decode, whose enables then crossed the builder twice. The second pass
# places the decode logic against the gates where they will stay.
set gates [fix_gates_at_registers $held]
global_placement -timing_driven -routability_driven -density 0.6
release_gates $gates
restore_gated_clocks $held

# Add the spare clusters beside the units' registers and the decision and AHB ports
place_spares_by_group $spare_plan(mde_top)

# Fix the revision tie pairs beside the read multiplexer inputs that they drive
place_revision_pairs u_cfg_ahb.g_revision*.u_revision

# Stitch the top's own chains, core flops on scan bits 128 to 150 and AHB flops on 151 to 159
# The constraints time the ports of each chain on its own clock by these bits.
stitch_scan_chains {{core_clk 128 23} {ahb_clk 151 9}} 400 $build/scan_chains.txt
buffer_scan_inputs BUFx2_ASAP7_75t_R

estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
improve_placement

check_placed 3_place {VDD VSS}
check_spares mde_top 3_place 0
check_revision_pairs u_cfg_ahb.g_revision*.u_revision 3_place 0
report_stage_timing 3_place
save_stage 3_place
