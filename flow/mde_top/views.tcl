# Engine top hand-off views

set build [expr {[info exists ::env(VIEW_BUILD)] ? $::env(VIEW_BUILD) : "build/mde_top"}]
set platform $::env(PLATFORM_DIR)
foreach lib [glob flow/lib/*.tcl] {
  source $lib
}
set_thread_count 4
load_stage 6_final

# Read this corner alone, because a view written with several corners loaded
# takes the slow corner's delays
set corner $::env(VIEW_CORNER)
set tag [string toupper $corner]
define_corners $corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO_@_#_nldm_211120.lib.gz INVBUF_@_#_nldm_220122.lib.gz OA_@_#_nldm_211120.lib.gz
                 SIMPLE_@_#_nldm_211120.lib.gz SEQ_@_#_nldm_220123.lib} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list @ $vt # $tag] $group]
  }
}
foreach sram {fakeram7_256x32 fakeram_256x128} {
  read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
}
read_liberty -corner $corner build/mde_tile/mde_tile_$tag.lib

# Extract the wires once for this corner
set out [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : "build/handoff"}]
file mkdir $out
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/mde_top_$tag.spef
read_spef $out/mde_top_$tag.spef
puts "flow: wrote $out/mde_top_$tag.spef"

# Time the top without the board's driving cell, whose delay the chip adds itself
set ::clock_tree_built 1
read_sdc $build/views.sdc
set_propagated_clock [all_clocks]
write_timing_model -corner $corner -library_name mde_top_$corner $out/mde_top_$tag.lib
puts "flow: wrote $out/mde_top_$tag.lib"

# Write the netlist once, with the slow corner
if {$corner eq "ss"} {
  write_verilog $out/mde_top.v
  puts "flow: wrote $out/mde_top.v"
}
