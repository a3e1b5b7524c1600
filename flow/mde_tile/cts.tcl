# Evaluator tile clock tree

source flow/mde_tile/setup.tcl
load_stage 3_place

# Read function and shift constraints
read_modes mde_tile

# Estimate wires, clock on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFHx4* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}

# Build the tree
# Skew is bounded here because the builder would otherwise spend it on timing,
# and the top adds its own share on the way to the tile's pin. Every gate adds
# a stage to its branch, so the builder balances the tree one level deeper
# than without gates. The larger buffers take about 30 ps of that back, which
# the tile's ports need, because the top sees the tile's latency in every
# path from a tile output. The buffers are SLVT, which cut the insertion delay
# that the top's register tree is balanced to, and so the top's own latency.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -max_skew 25
detailed_placement

# Check that every spare flop hangs on the ungated tree
check_spares mde_tile 4_cts 1

# Time the ports from the tree
read_modes_behind_tree mde_tile
widen_candidate_hold
estimate_parasitics -placement
report_clock_tree 4_cts core_clk

# Repair setup at the slow corner and hold at the fast one
# The hold margin covers the 4 to 6 ps that flat timing finds inside a block.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8
detailed_placement
improve_placement

check_placed 4_cts {VDD VSS}
report_stage_timing 4_cts
save_stage 4_cts
