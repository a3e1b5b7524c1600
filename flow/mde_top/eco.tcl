# Engine top ECO on the routed top

# Load the typical corner too, where the clock pins' slew limit applies
set corners {ss SS tt TT ff FF}
source flow/mde_top/setup.tcl
source flow/common/slew.tcl
source flow/common/gates.tcl

# List every clock net's input pins with their worst slew at a scene, worst first
proc clock_pin_slews {scene} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend nets [$net getName] }
  }
  set slews {}
  foreach pin [get_pins -of_objects [get_nets $nets] -filter "direction == input"] {
    set worst [worst_slew $pin -scenes $scene]
    if {$worst eq ""} { set worst 0.0 }
    lappend slews [list $worst [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
  }
  lsort -real -decreasing -index 0 $slews
}

# Print and record the worst clock-pin slew at the typical corner
proc report_clock_slew {stage limit} {
  global build
  set slews [clock_pin_slews tt]
  set over [llength [lmap entry $slews { if {[lindex $entry 0] <= $limit} continue; set entry }]]
  lassign [lindex $slews 0] worst pin
  set line [format "%s tt clock slew worst %.1f ps at %s, %d of %d clock pins over %.0f ps" \
    $stage $worst $pin $over [llength $slews] $limit]
  puts "flow: $line"
  set summary [open $build/reports/${stage}_summary.txt a]
  puts $summary $line
  close $summary
  return $slews
}

# Take the routed top in the first round and the last round's result after it
# Each round times the layout afresh, because a repair judged in the session
# that routed it can read a few picoseconds off what a new session reads.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : $round}]
set stage [expr {$round > 1 ? "5_3_eco_$round" : "5_3_eco"}]
load_stage [expr {$round > 1 ? "5_3_eco" : "5_2_route"}]

# Time the extracted wires in both modes
# The shift scenes are made before extraction, so that the SPEF reaches them,
# and the constraints are read again on the real wires, so that the port
# budgets count from the mean arrival there.
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFHx4* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}
set clock_slew_limit 60
read_modes_behind_tree mde_top
extract_for_timing ${stage}_before
read_modes_behind_tree mde_top
report_stage_timing ${stage}_before
set clock_slews [report_clock_slew ${stage}_before $clock_slew_limit]

# Repair the tiles' scan ports against 15 ps more delay in function mode
# The scan outputs of the eastern tiles cross the die to the west edge on
# wires of about 300 um, and routing the last round's repairs takes back a
# few picoseconds that its own timing does not see. The earlier rounds repair
# these ports with margin, and the last round keeps the plain output
# budgets, because a margin that the repair cannot meet makes it give up on
# the other paths too.
set_mode func
set tile_scan_in {}
set tile_scan_out {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend tile_scan_in [format {scan_in[%d]} $bit]
  lappend tile_scan_out [format {scan_out[%d]} $bit]
}
if {$round < $rounds} {
  set_input_delay {*}[at_mean_arrival core_clk] -max 370 [get_ports $tile_scan_in]
  set_output_delay {*}[at_mean_arrival core_clk] -max 370 [get_ports $tile_scan_out]
} else {
  # Repair the inputs into the tiles against 20 ps more delay in the last round
  # Flat timing of both levels counts the port budgets from the mean clock
  # arrival over every register, 20 ps later at SS than the mean that the
  # tiles' views give here, because the tiles' registers, four fifths of
  # the engine's, are clocked about 14 ps after the top's (run 16). An
  # input's arrival moves with that mean, so the inputs into the tiles read
  # that much worse flat. Outputs gain the same amount.
  set_input_delay {*}[at_mean_arrival core_clk] -max 375 [get_ports $tile_scan_in]
  set_input_delay {*}[at_mean_arrival core_clk] -max 420 \
    [get_ports -filter "direction == input" {cand*_valid cand*_first cand*_samples* cand*_rate* cand*_mode* cand*_empty}]

  # Ask 35 ps more hold of the core clock's outputs
  # At FF flat timing reads their hold about 31 ps shorter than this session:
  # its reference register, in a tile, is clocked 20 ps later and shares less
  # of the launching register's tree. A negative minimum delay is a longer
  # hold outside the block.
  set_output_delay {*}[at_mean_arrival core_clk] -min -35 \
    [get_ports -filter "direction == output" {dec_* above_* src_ready cand*_ready scan_out*}]
}

# Let the repair trade more area for slack
# The spine has nearly twice its cell area free, and at the default trade the
# repair stopped short of the last long port paths and of the lambda lookup,
# which crosses the die from the JND builder to the core's copy.
set_opt_config -area_per_period 40

# Upsize the driver of every clock net whose pins come within 3 ps of the slew limit
# The repairs leave clock nets alone, and a leaf that carries a distant SRAM
# clock pin can drift over the limit as its neighbours grow. Each round does
# it ahead of its repairs, so that they time the new clock.
set ladder {BUFx4 BUFx8 BUFx12 BUFx12f BUFx16f BUFx24}
set resized {}
set split {}
foreach entry $clock_slews {
  lassign $entry slew pin net
  if {$slew <= $clock_slew_limit - 3} break
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
  set name [get_full_name $driver]
  if {$name in $resized} continue
  set master [get_property $driver ref_name]
  regexp {^(.*)_ASAP7_75t_(.*)$} $master -> family vt
  set size [lsearch $ladder $family]
  set next [lindex $ladder [expr {$size + 1}]]
  if {$next ne ""} {
    set next ${next}_ASAP7_75t_$vt
  }
  if {$size < 0 || $next eq ""} {
    puts [format "flow: clock net %s at %.1f ps, driver %s (%s) has no larger size" $net $slew $name $master]
    lappend split $net
    continue
  }
  set inst [[ord::get_db_block] findInst $name]
  set touched [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $name $next
  $inst setDoNotTouch $touched
  lappend resized $name
  puts [format "flow: clock net %s at %.1f ps, driver %s from %s to %s" $net $slew $name $master $next]
}
puts "flow: [llength $resized] clock drivers upsized"

# Move the far half of a clock net's loads to a buffer of their own
# A leaf that the repairs spread out can stay over the limit with the largest
# driver. Its far loads then come about 20 ps later, which the repairs below
# time.
set block [ord::get_db_block]
foreach net [lsort -unique $split] {
  # Split leaf nets alone
  # A split above the leaves clocks a whole branch later: on the tiles' tree
  # some tiles against the others, and on the register tree it lifted the
  # mean clock arrival by 12 ps in run 44, which the core reset's bound pays.
  set upper 0
  foreach iterm [[$block findNet $net] getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set upper 1 }
  }
  if {$upper || [string match *tile_clock* $net]} {
    puts "flow: clock net $net drives tree buffers and is left whole"
    continue
  }
  set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]]
  lassign [[$block findInst $driver] getLocation] driver_x driver_y
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
    lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] [get_full_name $pin] $x $y]
  }
  set loads [lsort -real -decreasing -index 0 $loads]
  set far [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
  if {![llength $far]} continue
  set sum_x 0
  set sum_y 0
  foreach load $far {
    set sum_x [expr {$sum_x + [lindex $load 2]}]
    set sum_y [expr {$sum_y + [lindex $load 3]}]
  }
  set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins [lmap load $far {lindex $load 1}] \
    -buffer_name clock_split -net_name clock_split]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $inst setPlacementStatus PLACED
  [[$inst findITerm Y] getNet] setSigType CLOCK
  puts [format "flow: clock net %s split, %d far loads on %s" $net [llength $far] [$inst getName]]
}

# Repair the last misses on the extracted wires and route the touched nets again
global_route -start_incremental

# Clock a gate that still comes late one buffer later in each round
# The routed wires put the long enables of the JND builder's line gates up to
# 45 ps away from what the clock tree stage read (see there). The paths out of
# the selector's done registers keep only 40 ps or so, so here a step needs
# just 10 ps left on them, and the round's own repairs follow it.
if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] < 5} {
  delay_late_gates 5 0 10 1
}

# Repair design rules on the nets that come near a limit of the libraries, and on no other
# repair_design on the whole routed top also buffers every net into or over
# the tiles for sharper edges, which no limit asks for: on the routed layout
# of run 16 it took setup from -15 to -92 ps. Sign-off's extraction read two
# pins of one 343 um net 40 to 50% slower than this session does, so every
# net over 250 ps here, 78% of the 320 ps limit, is repaired. So is every
# signal net routed over 150 um: on a 306 um net that overloaded its
# inverter, this session read 186 ps where sign-off read 820 ps (run 18).
set_max_transition 250 [current_design]
with_output_to_variable violators {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set repair_nets {}
foreach line [split $violators \n] {
  if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} continue
  lappend repair_nets [get_full_name [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $pin]]]]
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [[$net getWire] getLength] > 150 * [$block getDbUnitsPerMicron]} {
    lappend repair_nets [$net getName]
  }
}
set repair_nets [lsort -unique $repair_nets]
set repaired {}
foreach net $repair_nets {
  dict set repaired $net 1
}
set held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [dict exists $repaired [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held $net
}
repair_design
foreach net $held {
  $net setDoNotTouch 0
}
puts "flow: [llength $repair_nets] nets over 250 ps of slew, over a load limit or over 150 um repaired: [lrange $repair_nets 0 5]"
set_max_transition 320 [current_design]

repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/${stage}_drc.rpt -verbose 1
puts "flow: $stage [count_markers $build/reports/${stage}_drc.rpt] router violations"
save_stage 5_3_eco

# Time the new wires
extract_for_timing $stage
read_modes_behind_tree mde_top
report_stage_timing $stage
report_clock_slew $stage $clock_slew_limit
