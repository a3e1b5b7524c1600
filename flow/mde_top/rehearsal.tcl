# Engine top revision flip rehearsal

set build build/rehearsal
source flow/lib/stage.tcl
file mkdir $build/reports
set_thread_count 3
load_stage start

# Find the pair of revision bit 0
# Names keep the netlist's escapes, so they are matched without them.
set bit 0
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_cfg_ahb\.g_revision\[0\]\.u_revision\.(?:g_high\.|g_low\.)?u_(high|low)$} $name -> side]} {
    dict set cells $side $inst
  }
}
if {[dict size $cells] != 2} {
  error "rehearsal: revision bit $bit has [dict size $cells] tie cells, not a pair"
}
set high [dict get $cells high]
set low [dict get $cells low]

# Tell which tie drives the bit's load now
# Synthesis leaves the other output on a net of its own, which follows it.
proc loaded {iterm} {
  set net [$iterm getNet]
  expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}
set from [$low findITerm L]
set to [$high findITerm H]
set value 0
if {[loaded $to]} {
  lassign [list $to $from] from to
  set value 1
}
if {![loaded $from] || [loaded $to]} {
  error "rehearsal: revision bit $bit drives a load from neither or both of its tie cells"
}
set net [$from getNet]
set idle [$to getNet]
puts "rehearsal: bit $bit reads $value on [$net getName], from [[$from getInst] getName]/[[$from getMTerm] getName]"

# Move the net to the other tie and take off its wires
# The pair and its net are dont_touch, under which a pin cannot be moved, so
# the flags are lifted for the move and set again after it.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set touched [concat $high $low $net [expr {$idle eq "NULL" ? {} : $idle}]]
set kept [lmap object $touched {$object isDoNotTouch}]
foreach object $touched {
  $object setDoNotTouch 0
}
$from disconnect
if {$idle ne "NULL"} {
  $to disconnect
  $from connect $idle
}
$to connect $net
foreach object $touched flag $kept {
  $object setDoNotTouch $flag
}
set wire [$net getWire]
if {$wire ne "NULL"} {
  odb::dbWire_destroy $wire
}
puts "rehearsal: [$net getName] moved to [[$to getInst] getName]/[[$to getMTerm] getName], its wires removed"

# Route the touched net again
global_route -end_incremental
detailed_route -output_drc $build/reports/rehearsal_drc.rpt -verbose 1

# Count the router's markers on the touched net
# Markers elsewhere were in the routed top before the change, because the
# router rerouted this net alone; sign-off's DRC judges them.
set markers [count_markers $build/reports/rehearsal_drc.rpt]
set own 0
set file [open $build/reports/rehearsal_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "*srcs:*" $line] && [string first "net:[$net getName] " "$line "] >= 0} {
    incr own
  }
}
close $file
puts "rehearsal: $markers router violations, $own of them on [$net getName]"
if {$own} {
  error "rehearsal: the router left $own violations on [$net getName], see $build/reports/rehearsal_drc.rpt"
}

# Check that the bit now reads the other value, routed
if {[$to getNet] ne $net || [loaded $from] || [$net getWire] eq "NULL"} {
  error "rehearsal: [$net getName] is not routed to its new tie"
}
set length [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]
puts [format "rehearsal: bit %d reads %d, %s routed on %.2f um of wire" $bit [expr {1 - $value}] [$net getName] $length]
save_stage 6_final
