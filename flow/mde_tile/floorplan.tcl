# Evaluator tile floorplan

source flow/mde_tile/setup.tcl

read_verilog $build/1_synth.v
link_design mde_tile

# Size the die for about 57.5% of the routed tile with its spare cells, 255 rows
set die {0 0 83.70 69.93}
set core {0.54 0.54 83.16 69.39}
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl

# Place lane pins in sixteen columns around a middle column for the control logic
# The pins are kept clear of the M5 straps on the column edges.
set lanes 16
set column [expr {([lindex $core 2] - [lindex $core 0]) / ($lanes + 1)}]
set straps [list 0.7 $column 0.6]
edge_slots top M5 2 $straps
edge_slots bottom M5 2 $straps
for {set lane 0} {$lane < $lanes} {incr lane} {
  set centre [expr {[lindex $core 0] + ($lane + ($lane >= $lanes / 2) + 0.5) * $column}]
  place_pin_group top [bus_bits cand_samples [expr {10 * $lane}] [expr {10 * $lane + 9}]] $centre
  set bits [concat [bus_bits bcast_samples [expr {10 * $lane}] [expr {10 * $lane + 9}]] \
                   [bus_bits bcast_jnd [expr {8 * $lane}] [expr {8 * $lane + 7}]]]
  place_pin_group bottom $bits $centre
}

# Place link controls, cost and scan about the middle
set middle [expr {([lindex $core 0] + [lindex $core 2]) / 2}]
set north [concat cand_valid cand_first cand_empty cand_ready [bus_bits cand_mode 0 5] [bus_bits cand_rate 0 15]]
place_pin_group top $north $middle 0
set south [concat [bus_bits scan_in 0 7] [bus_bits scan_out 0 7] [bus_bits cost_value 0 15] \
                  [bus_bits bcast_lambda 0 11] bcast_valid bcast_first scan_en rst_n core_clk \
                  bcast_credit cost_valid cost_empty [bus_bits cost_mode 0 5] [bus_bits bcast_lambda 12 23] \
                  [bus_bits cost_value 16 31] [bus_bits scan_in 8 15] [bus_bits scan_out 8 15]]
place_pin_group bottom $south $middle 0

# Swap flops for scan flops before placement
swap_scan_flops scan_en

# Insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

save_stage 2_floorplan
