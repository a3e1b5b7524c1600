# Timing of the paths that the ERROR response adds

set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set platform $::env(PLATFORM_DIR)
set run [expr {[info exists ::env(PATHS_RUN)] ? $::env(PATHS_RUN) : "build/signoff/mde_top.eco"}]
set map [expr {[info exists ::env(PATHS_MAP)] ? $::env(PATHS_MAP) : "build/eco/mde_top/spare_map.tsv"}]
set out [expr {[info exists ::env(PATHS_OUT)] ? $::env(PATHS_OUT) : "build/eco/paths"}]
set sdc constraints/mde_top.$mode.sdc
file mkdir $out
set netlist $run/layout/final.v
set spef $run/parasitics/$corner.spef
set tile_lib build/mde_tile/mde_tile_$corner.lib
foreach file [list $netlist $spef $tile_lib $map $sdc] {
  if {![file readable $file]} {
    puts "eco_paths FAIL: $corner $mode, $file is missing"
    exit 1
  }
}

# Read one corner, the tile by its view as sign-off times it
foreach vt {RVT LVT SLVT} {
  foreach group {AO_@_#_nldm_211120.lib.gz INVBUF_@_#_nldm_220122.lib.gz OA_@_#_nldm_211120.lib.gz
                 SIMPLE_@_#_nldm_211120.lib.gz SEQ_@_#_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list @ $vt # $corner] $group]
  }
}
foreach sram {fakeram7_256x32 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_liberty $tile_lib
read_verilog $netlist
link_design mde_top
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Collect the new gates and flops from the spare map
set file [open $map]
set flops {}
set gates {}
foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
  lassign [split $line \t] signal kind instance
  if {$kind eq "dff"} {
    lappend flops $instance
  } else {
    lappend gates $instance
  }
}
close $file
if {[llength $flops] != 2 || [llength $gates] == 0} {
  puts "eco_paths FAIL: $map names [llength $flops] flops and [llength $gates] gates"
  exit 1
}
set endpoints [concat [lmap flop $flops {get_pins $flop/D}] [get_pins -hierarchical u_cfg_ahb.ahb_hreadyout*/D]]
if {[llength $endpoints] != 3} {
  puts "eco_paths FAIL: [llength $endpoints] endpoints found, 3 expected"
  exit 1
}
set startpoints [lmap flop $flops {get_pins $flop/CLK}]

# Report the worst path of each kind
proc worst {label side args} {
  global corner mode out
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    puts "eco_paths: $corner $mode $label: no path"
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "eco_paths: %s %s %-28s %5s slack %8.1f ps, %s to %s" $corner $mode $label $side $slack $start $end]
  report_checks -path_delay $side -digits 1 -fields {slew cap input_pins} {*}$args > $out/${corner}_${mode}_[string map {" " _} $label]_$side.rpt
}

foreach side {max min} {
  worst "into the response registers" $side -to $endpoints
  worst "from the state flops" $side -from $startpoints
  worst "through the ERROR gates" $side -through [get_pins -of_objects [get_cells $gates] -filter "direction == output"]
  worst "ahb_rst_n to ahb_hresp" $side -from [get_ports ahb_rst_n] -to [get_ports ahb_hresp]
}

# Give the clock arrival at the state flops
foreach flop $flops {
  set pin [get_pins $flop/CLK]
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  puts [format "eco_paths: %s %s clock at %s early %.1f late %.1f ps" $corner $mode $flop \
    [sta::time_sta_ui [$early arrival]] [sta::time_sta_ui [$late arrival]]]
}
puts "eco_paths DONE: $corner $mode, reports in $out"
