# Revision tie pair faults

source flow/mde_top/setup.tcl
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pattern u_cfg_ahb.g_revision*.u_revision
set caught 0
set missed 0

# Run the pair check, which must stop with a given message
proc expect_stop {fault message} {
  global caught missed pattern
  if {[catch {check_revision_pairs $pattern fault_$fault 1} error]} {
    if {[string first $message $error] >= 0} {
      puts "fault: $fault stopped the check ($error)"
      incr caught
      return
    }
    puts "fault: $fault stopped the check for another reason ($error)"
  } else {
    puts "fault: $fault was NOT caught"
  }
  incr missed
}

# Check the finished pairs as they stand, which must pass
if {[catch {check_revision_pairs $pattern fault_none 1} error]} {
  puts "fault: the finished pairs fail their check without a fault ($error)"
  exit 1
}
lassign [lindex [revision_pairs $pattern] 3] name high low
set site [[[lindex [$block getRows] 0] getSite] getWidth]
puts "fault: planting faults on $name"

# Move the low cell one site away from the high one
lassign [$low getLocation] x y
$low setPlacementStatus PLACED
$low setLocation [expr {$x + $site}] $y
$low setPlacementStatus FIRM
expect_stop apart "is not abutted"
$low setPlacementStatus PLACED
$low setLocation $x $y
$low setPlacementStatus FIRM

# Run a wire of a new net on M2 across the pair
set box [$high getBBox]
set net [odb::dbNet_create $block fault_crossing]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint [expr {[$box xMin] - 5 * $site}] [expr {[$box yMin] + 117}]
$encoder addPoint [expr {[$box xMax] + 5 * $site}] [expr {[$box yMin] + 117}]
$encoder end
expect_stop crossing "fault_crossing has a M2 wire over"
odb::dbNet_destroy $net

# Take the connected net's wire away
lassign [pair_connection $high $low] tie connected loads
odb::dbWire_destroy [$connected getWire]
expect_stop unreached "is not reached"

# Take the M2 obstructions off the pair
foreach obstruction [$block getObstructions] {
  set piece [$obstruction getBBox]
  if {[[$piece getTechLayer] getName] eq "M2" &&
      [boxes_touch [list [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]] [list [$box xMin] [$box yMin] [[$low getBBox] xMax] [$box yMax]]]} {
    odb::dbObstruction_destroy $obstruction
  }
}
expect_stop open_m2 "has no M2 obstruction"

puts "fault: $caught caught, $missed missed"
if {$missed} {
  exit 1
}
