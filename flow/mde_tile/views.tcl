# Evaluator tile views for the top

source flow/mde_tile/setup.tcl
source flow/common/slew.tcl
load_stage 6_final

# Extract the wires once for this corner
set corner $::env(VIEW_CORNER)
set tag [string toupper $corner]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/mde_tile_$tag.spef
read_spef $build/mde_tile_$tag.spef
puts "flow: wrote $build/mde_tile_$tag.spef"

# Time the tile without the board's driving cell, whose delay the top adds itself
set ::clock_tree_built 1
read_sdc $build/views.sdc
set_propagated_clock [all_clocks]

set view $build/mde_tile_$tag.lib
write_timing_model -corner $corner -library_name mde_tile_$corner $view
puts "flow: wrote $view"

# Record the mean clock arrival at the registers, which the top's tree balances against
set latency [mean_clock_arrival core_clk $corner]
set file [open $build/mde_tile_$tag.latency w]
puts $file [format %.1f $latency]
close $file
puts [format "flow: mean clock arrival %.1f ps at %s" $latency $corner]

# Write the netlist once, with the slow corner
if {$corner eq "ss"} {
  write_verilog $build/mde_tile.v
  puts "flow: wrote $build/mde_tile.v"
}

# Record the worst slew at any clock pin at the typical corner, gates and buffers included
if {$corner eq "tt"} {
  set worst 0.0
  set worst_pin ""
  set pins 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      incr pins
      set slew [worst_slew $pin]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  set line [format "tile tt clock slew worst %.1f ps at %s over %d clock pins" $worst $worst_pin $pins]
  set file [open $build/reports/views_tt_clock_slew.txt w]
  puts $file $line
  close $file
  puts "flow: $line"
}
