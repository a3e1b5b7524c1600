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

puts "fault: $caught caught, $missed missed"
if {$missed} {
  exit 1
}
