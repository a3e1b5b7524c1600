# Slew at the input of every clock buffer and gate of the routed top, at TT,
# grouped by the tree level that the buffer's name gives (clkbuf_<level>_...),
# with the net into each level-4 buffer, the successors of release 1.0's
# clkbuf_4_10__f_core_clk. Wires are extracted as in the ECO.
# Writes build/mde_top/reports/clock_buffer_slew.txt and fails on a level
# with no buffer or on a pin that reports no slew.

set corners {ss SS tt TT ff FF}
source flow/mde_top/setup.tcl
source flow/common/slew.tcl
load_stage 6_final
source $platform/setRC.tcl
extract_for_timing 6_final_clock_buffers
read_modes_behind_tree mde_top

proc fail {message} {
  puts "clock_buffer_slew FAIL: $message"
  exit 1
}

# Give the worst slew at a pin at TT, and fail on a pin that reports none
proc tt_slew {pin} {
  set slew [worst_slew $pin -scenes tt]
  if {$slew eq ""} { fail "no slew reported at [get_full_name $pin]" }
  return $slew
}

set levels {}
set level4 {}
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set pin [get_pins "[string map {[ \\[ ] \\]} $name]/CLK"]
    lappend gates [list [tt_slew $pin] [string map {\\[ [ \\] ]} $name]]
    continue
  }
  if {![regexp {^clkbuf_(\d+|leaf)_} $name -> level]} continue
  set pin [get_pins "[string map {[ \\[ ] \\]} $name]/A"]
  set slew [tt_slew $pin]
  dict lappend levels $level [list $slew $name]
  if {$level eq "4"} {
    lappend level4 [list $slew $name [get_full_name [get_nets -of_objects $pin]] $master]
  }
}
if {![dict exists $levels 4]} { fail "no level-4 clock buffer (clkbuf_4_*)" }

set lines {}
foreach level [lsort -dictionary [dict keys $levels]] {
  set entries [lsort -real -decreasing -index 0 [dict get $levels $level]]
  lassign [lindex $entries 0] worst name
  lappend lines [format "level %s: %d buffers, input slew worst %.1f ps at %s/A" $level [llength $entries] $worst $name]
}
set gates [lsort -real -decreasing -index 0 $gates]
lassign [lindex $gates 0] worst name
lappend lines [format "gates: %d, clock input slew worst %.1f ps at %s/CLK" [llength $gates] $worst $name]
foreach entry [lsort -real -decreasing -index 0 $level4] {
  lassign $entry slew name net master
  lappend lines [format "level 4 buffer %s (%s), input net %s, %.1f ps" $name $master $net $slew]
}
set file [open $build/reports/clock_buffer_slew.txt w]
foreach line $lines {
  puts $file $line
  puts "clock_buffer_slew: $line"
}
close $file
puts "clock_buffer_slew: wrote $build/reports/clock_buffer_slew.txt"
