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

# Center each lane's broadcast FIFO registers on the lane's column
# The placer's draw leaves a lane's store registers up to 1.3 columns aside
# from one netlist to the next. Each lane's group moves as a whole, so that
# its own spread stays as placed, and legalization follows below.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set column [expr {([[$block getDieArea] dx] / double($units) - 1.08) / 17}]
set lanes [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_bcast_fifo\.g_store\[\d+\]\.entry\[(\d+)\]} $name -> bit]} {
    dict lappend lanes [expr {$bit < 160 ? $bit / 10 : ($bit - 160) / 8}] $inst
  }
}
foreach lane [lsort -integer [dict keys $lanes]] {
  set insts [dict get $lanes $lane]
  set xs [lsort -integer [lmap inst $insts {lindex [$inst getLocation] 0}]]
  set median [lindex $xs [expr {[llength $xs] / 2}]]
  set target [expr {round((0.54 + ($lane + ($lane >= 8) + 0.5) * $column) * $units)}]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $target - $median}] $y
  }
  puts [format "flow: lane %d FIFO registers moved %.2f um onto their column" $lane [expr {double($target - $median) / $units}]]
}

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
