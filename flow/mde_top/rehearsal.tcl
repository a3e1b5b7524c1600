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

# Tell which tie the bit's net is on now
set from [$low findITerm L]
set to [$high findITerm H]
set value 0
if {[$from getNet] eq "NULL"} {
  lassign [list $to $from] from to
  set value 1
}
set net [$from getNet]
if {$net eq "NULL" || [$to getNet] ne "NULL"} {
  error "rehearsal: revision bit $bit is on neither or both of its tie cells"
}
puts "rehearsal: bit $bit reads $value on [$net getName], from [[$from getInst] getName]/[[$from getMTerm] getName]"

# Move the net to the other tie and take off its wires
# The pair and its net are dont_touch, which connect refuses, so the flags are
# lifted for the move and set again after it.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set touched [list $high $low $net]
set kept [lmap object $touched {$object isDoNotTouch}]
foreach object $touched {
  $object setDoNotTouch 0
}
$from disconnect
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
set markers [count_markers $build/reports/rehearsal_drc.rpt]
puts "rehearsal: $markers router violations"
if {$markers} {
  error "rehearsal: the router left $markers violations, see $build/reports/rehearsal_drc.rpt"
}

# Check that the bit now reads the other value, routed
if {[$to getNet] ne $net || [$from getNet] ne "NULL" || [$net getWire] eq "NULL"} {
  error "rehearsal: [$net getName] is not routed to its new tie"
}
set length [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]
puts [format "rehearsal: bit %d reads %d, %s routed on %.2f um of wire" $bit [expr {1 - $value}] [$net getName] $length]
save_stage 6_final
