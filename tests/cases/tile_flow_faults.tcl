# Placement check faults

source flow/mde_tile/setup.tcl
set build $::env(FAULT_DIR)
file mkdir $build/reports
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set caught 0
set missed 0

# Run checks that must stop the flow with a given message
proc expect_stop {fault message script} {
  global caught missed
  if {[catch {uplevel 1 $script} error]} {
    if {[string first $message $error] >= 0} {
      puts "fault: $fault stopped the flow ($error)"
      incr caught
      return
    }
    puts "fault: $fault stopped the flow for another reason ($error)"
  } else {
    puts "fault: $fault was NOT caught"
  }
  incr missed
}

# Leave cost_value without output delays
expect_stop unconstrained_endpoint "check_setup found gaps" {
  read_constraints $build/unconstrained.sdc fault_unconstrained
  check_constraints fault_unconstrained
}

# Name a port that the tile lacks
expect_stop unmatched_constraint "name objects that the design lacks" {
  read_constraints $build/unmatched.sdc fault_unmatched
}

# Check the placed tile as it stands, which must pass
if {[catch {check_placed fault_none {VDD VSS}} error]} {
  puts "fault: the placed tile fails its check without a fault ($error)"
  exit 1
}

# Pick a placed cell that has supply pins
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst findITerm VDD] ne "NULL"} {
    break
  }
}
set home [$inst getLocation]
puts "fault: planting faults on [$inst getName] ([[$inst getMaster] getName])"

# Move the cell one database unit off its site
$inst setLocation [expr {[lindex $home 0] + 1}] [expr {[lindex $home 1] + 1}]
expect_stop illegal_placement DPL-0033 {
  check_placed fault_illegal {VDD VSS}
}
$inst setLocation {*}$home

# Cut the cell's VDD pin from its net
[$inst findITerm VDD] disconnect
expect_stop unconnected_supply "supply pins are not on" {
  check_placed fault_supply {VDD VSS}
}

# Check the spare clusters as they stand, which must pass
if {[catch {check_spares mde_tile fault_none 0} error]} {
  puts "fault: the placed tile's spare clusters fail their check without a fault ($error)"
  exit 1
}

# Hang a spare flop on a gated clock
set flop [$block findInst spare_lanes_0_dff0]
set clock [[$flop findITerm CLK] getNet]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} break
}
[$flop findITerm CLK] connect [[$inst findITerm GCLK] getNet]
expect_stop gated_spare_flop "does not reach core_clk" {
  check_spares mde_tile fault_gated 0
}
[$flop findITerm CLK] connect $clock

# Move a cluster of the adder tree 30 um south, where the tree has no registers
set shift [expr {30 * [$block getDbUnitsPerMicron]}]
set moved {}
foreach inst [$block getInsts] {
  if {[string match spare_adder_tree_1_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend moved $inst $x $y
    $inst setLocation $x [expr {$y - $shift}]
  }
}
expect_stop distant_spare "adder_tree_1 lies" {
  check_spares mde_tile fault_distant 0
}
foreach {inst x y} $moved {
  $inst setLocation $x $y
}

# Remove a spare gate
set spare [$block findInst spare_control_1_xor1]
$spare setDoNotTouch 0
[$block findNet spare_control_1_low] setDoNotTouch 0
odb::dbInst_destroy $spare
expect_stop missing_spare "spare_control_1_xor1 is missing" {
  check_spares mde_tile fault_missing 0
}

puts "fault: $caught caught, $missed missed"
if {$missed} {
  exit 1
}
