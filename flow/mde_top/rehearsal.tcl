# Engine top revision flip rehearsal

set build build/rehearsal
source flow/lib/stage.tcl
source flow/common/revision.tcl
file mkdir $build/reports
set_thread_count 3
load_stage start

# Move revision bit 0 to its other tie
set bit 0
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
lassign [flip_revision_bit $bit] net idle value from to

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
if {[$to getNet] ne $net || [revision_loaded $from] || [$net getWire] eq "NULL"} {
  error "rehearsal: [$net getName] is not routed to its new tie"
}
set length [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]
puts [format "rehearsal: bit %d reads %d, %s routed on %.2f um of wire" $bit [expr {1 - $value}] [$net getName] $length]
save_stage 6_final
