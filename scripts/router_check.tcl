# Router rule check of a finished top

set def $::env(ROUTER_DEF)
set out $::env(ROUTER_OUT)
set platform $::env(PLATFORM_DIR)
source flow/lib/stage.tcl
set_thread_count 4
file mkdir $out
foreach file [list $def build/mde_tile/mde_tile.lef] {
  if {![file readable $file]} {
    puts "router_check FAIL: $file is missing"
    exit 1
  }
}

# Read technology, cells, SRAMs and the tile's abstract, then the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_256x32 fakeram_256x128} {
  read_lef $platform/lef/$sram.lef
}
read_lef build/mde_tile/mde_tile.lef
read_def $def
puts "router_check: read $def"

# Check the wiring and the routing rules as the finish stage does
# The count line takes the finish stage's form, so that router_markers.py
# reads this log as it reads the stage's own.
set faults [check_wiring]
puts "router_check: $faults wiring faults"
detailed_route -check_only -output_drc $out/6_final_drc.rpt
puts "flow: 6_final [count_markers $out/6_final_drc.rpt] router violations"
exit [expr {$faults != 0}]
