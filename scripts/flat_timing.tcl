# Flat timing of the engine

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set platform $::env(PLATFORM_DIR)
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/own/flat"}]
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/mde_top.$mode.sdc"}]
set skew_limit 100.0
set annotation_limit 9
set tiles 8
file mkdir $out
if {$corner ni {SS FF} || $mode ni {func shift}} {
  puts "flat_timing FAIL: corner $corner or mode $mode unknown"
  exit 1
}
puts "flat: $corner corner, $mode mode, constraints $sdc"

# Take each level from the flow, or from its sign-off run
# A top changed by metal alone has a sign-off run of its own, FLAT_TOP_RUN,
# beside the tile's run in FLAT_SIGNOFF.
if {[info exists ::env(FLAT_SIGNOFF)]} {
  set signoff $::env(FLAT_SIGNOFF)
  set top_run [expr {[info exists ::env(FLAT_TOP_RUN)] ? $::env(FLAT_TOP_RUN) : "$signoff/mde_top"}]
  set tile_netlist $signoff/mde_tile/layout/final.v
  set tile_spef $signoff/mde_tile/parasitics/$corner.spef
  set top_netlist $top_run/layout/final.v
  set top_spef $top_run/parasitics/$corner.spef
} elseif {[info exists ::env(FLAT_TOP_RUN)]} {
  puts "flat_timing FAIL: $corner $mode, FLAT_TOP_RUN is set but FLAT_SIGNOFF, which holds the tile's run, is not"
  exit 1
} else {
  set tile_netlist build/mde_tile/6_final.v
  set tile_spef build/mde_tile/6_final.spef
  set top_netlist build/mde_top/6_final.v
  set top_spef build/mde_top/6_final.spef
}
foreach file [list $tile_netlist $tile_spef $top_netlist $top_spef $sdc] {
  if {![file readable $file]} {
    puts "flat_timing FAIL: $corner $mode, $file is missing"
    exit 1
  }
}

# Read one corner of every Vt and the SRAMs
foreach vt {RVT LVT SLVT} {
  foreach group {AO_@_#_nldm_211120.lib.gz INVBUF_@_#_nldm_220122.lib.gz OA_@_#_nldm_211120.lib.gz
                 SIMPLE_@_#_nldm_211120.lib.gz SEQ_@_#_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list @ $vt # $corner] $group]
  }
}
foreach sram {fakeram7_256x32 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

# Link the top with the tile as a module, not as its timing view
read_verilog $tile_netlist
read_verilog $top_netlist
link_design mde_top

# Annotate both levels
# The tile's parasitics go onto every copy under its own instance path.
set copies [lsort [lmap cell [get_cells -filter "ref_name == mde_tile" *] {get_full_name $cell}]]
if {[llength $copies] != $tiles} {
  puts "flat_timing FAIL: $corner $mode, [llength $copies] instances of mde_tile, $tiles expected"
  exit 1
}
proc read_parasitics {} {
  global copies tile_spef top_spef
  foreach copy $copies {
    read_spef -path $copy $tile_spef
  }
  read_spef $top_spef
  puts "flat: read $tile_spef into [join $copies {, }] and $top_spef"
}
read_parasitics

# Time the mode behind the built tree
# The constraints set the port delays from the clock arrival, which needs the
# wires, and the parasitics are read again behind them, because a load set
# after them is timed wrongly until then.
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics

# Tell whether a driver has a load anywhere in the hierarchy
# A tile's output drives the top's cells through the copy's pin, so the
# driver's own net segment alone shows no load.
proc driver_loaded {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return 0 }
  set loaded 0
  set connected [$net connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    set direction [get_property $other direction]
    if {[$other is_top_level_port] ? $direction eq "output" : $direction in {input inout}} { set loaded 1 }
  }
  $connected finish
  return $loaded
}

# Count the loaded drivers left without parasitics
# A driver with no load needs none, such as a full adder's unused CON or a
# spare cell's output. Of the loaded ones, a handful may pass, and none may
# drive a clock net, where a wire without RC would hide skew.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "flat_timing FAIL: $corner $mode, no annotation summary in: $annotation"
  exit 1
}
set listed 0
set unloaded 0
set missing {}
set clock_missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} {
    puts "flat_timing FAIL: $corner $mode, the annotation report lists $name, which is neither pin nor port"
    exit 1
  }
  incr listed
  if {![driver_loaded $pin]} {
    incr unloaded
    continue
  }
  lappend missing $name
  if {[llength [get_property $pin clocks]]} { lappend clock_missing $name }
}
if {$listed != $unannotated + $partial} {
  puts "flat_timing FAIL: $corner $mode, [expr {$unannotated + $partial}] drivers reported without parasitics but $listed read from the listing"
  exit 1
}
set file [open $out/${corner}_${mode}_unannotated.txt w]
puts $file [join $missing \n]
close $file
puts "flat: $unloaded drivers without parasitics drive no load"
puts "flat: [llength $missing] loaded drivers without parasitics or partly without ($unannotated and $partial reported in all), [llength $clock_missing] on clock nets, limit $annotation_limit"
if {[llength $clock_missing]} {
  puts "flat_timing FAIL: $corner $mode, [llength $clock_missing] clock drivers without parasitics: [join [lrange $clock_missing 0 4] {, }]"
  exit 1
}
if {[llength $missing] > $annotation_limit} {
  puts "flat_timing FAIL: $corner $mode, [llength $missing] loaded drivers without parasitics (limit $annotation_limit): [join [lrange $missing 0 4] {, }]"
  exit 1
}

# Setup and hold slack
set figures {}
foreach {check side} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  dict set figures $check [list $wns $tns]
  puts [format "flat: %s %s %-5s WNS %9.1f ps TNS %11.1f ps" $corner $mode $check $wns $tns]
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/${corner}_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/${corner}_${mode}_hold.rpt

# Time the enables of every clock gate, in the tiles and the top alike
set gate_pins [get_pins -hierarchical -filter "lib_pin_name == ENA" *u_icg/ENA]
set gates [llength $gate_pins]
if {$gates != $tiles * 13 + 154} {
  puts "flat_timing FAIL: $corner $mode, $gates clock gates found, [expr {$tiles * 13 + 154}] expected"
  exit 1
}
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -to $gate_pins -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "flat_timing FAIL: $corner $mode, no $check path to a clock gate"
    exit 1
  }
  set path [lindex $paths 0]
  foreach other $paths {
    if {[get_property $other slack] < [get_property $path slack]} { set path $other }
  }
  set gating_$check [get_property $path slack]
  report_checks -to $gate_pins -path_delay $side -digits 1 > $out/${corner}_${mode}_gating_$check.rpt
  puts [format "flat: %s %s gating %-5s WNS %9.1f ps over %d gates at %s" $corner $mode $check \
    [set gating_$check] $gates [get_full_name [get_property $path endpoint]]]
}

# Clock arrival at every core_clk register and SRAM, midway between early and late
set sinks [all_registers -clock core_clk -edge_triggered -clock_pins]
foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  lappend sinks [get_pins -of_objects $sram -filter "lib_pin_name == clk"]
}
set arrivals {}
set counts {top 0 tile 0 sram 0}
foreach pin [lsort -unique $sinks] {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    puts "flat_timing FAIL: $corner $mode, no clock arrival at [get_full_name $pin]"
    exit 1
  }
  set name [get_full_name $pin]
  lappend arrivals [list [sta::time_sta_ui [expr {([$late arrival] + [$early arrival]) / 2}]] $name]
  dict incr counts [expr {[string match u_tile* $name] ? "tile" : ([string match */clk $name] ? "sram" : "top")}]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "flat: %s %s core_clk arrival %.1f to %.1f ps over %d pins (top %d, tiles %d, SRAMs %d)" \
  $corner $mode $earliest $latest [llength $arrivals] [dict get $counts top] [dict get $counts tile] [dict get $counts sram]]
puts "flat: earliest at $earliest_pin"
puts "flat: latest at $latest_pin"
puts [format "flat: %s %s core_clk skew %.1f ps (limit %.0f)" $corner $mode $skew $skew_limit]
report_clock_latency -clock core_clk > $out/${corner}_${mode}_latency.rpt

# Judge the session
lassign [dict get $figures setup] setup_wns setup_tns
lassign [dict get $figures hold] hold_wns hold_tns
set failed [expr {[dict get $counts tile] == 0 || [dict get $counts sram] == 0 || $setup_wns < 0 || $hold_wns < 0 || $skew > $skew_limit}]
puts [format "flat_timing %s: %s %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f, skew %.1f ps" \
  [expr {$failed ? "FAIL" : "PASS"}] $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns $skew]
exit $failed
