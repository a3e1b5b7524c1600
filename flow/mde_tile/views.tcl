# Evaluator tile views for the top

source flow/mde_tile/setup.tcl
load_stage 3_place

# Time the tile without the board's driving cell, whose delay the top adds itself
set corner $::env(VIEW_CORNER)
read_sdc $build/views.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set view $build/mde_tile_[string toupper $corner].lib
write_timing_model -corner $corner -library_name mde_tile_$corner $view
puts "flow: wrote $view"

# Write the abstract once, with the slow corner
if {$corner eq "ss"} {
  write_abstract_lef $build/mde_tile.lef
  puts "flow: wrote $build/mde_tile.lef"
}
