# Evaluator tile abstract

set build build/mde_tile
source flow/lib/stage.tcl
source flow/common/abstract.tcl
load_stage 6_final

set lef_path $::env(ABSTRACT_LEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set top_level [[$tech findLayer M6] getRoutingLevel]

# Collect the M5 and M6 shapes of every net, wires, vias and stripes alike
set above 0
set shapes {M5 {} M6 {}}
foreach net [$block getNets] {
  foreach item [net_shapes $net] {
    set layer [lindex $item 0]
    if {$layer in {M5 M6}} {
      dict lappend shapes $layer [list [$net getName] {*}[lrange $item 1 end]]
    } elseif {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
      incr above
    }
  }
}
puts "flow: [llength [dict get $shapes M5]] M5 and [llength [dict get $shapes M6]] M6 shapes in the tile"

# Stop if the tile has any wire above M6, because the abstract would not show it
if {$above} {
  error "the tile has $above shapes above M6, which the abstract does not block"
}

# Keep the other shapes in the pins' corridors to the edges exactly
set corridors [pin_corridors $block $outline]
set exact [corridor_shapes $corridors $shapes]

# Cut the corridors out of the M5 outline
set holes [lmap item $corridors { if {[lindex $item 0] ne "M5"} continue; lindex $item 3 }]
set m5_rects [outline_without $outline $holes]

# Snap every M6 span to the tracks it touches and merge neighbouring spans into bands
# A track counts as used when a minimum-width wire on it would overlap the span.
set m6 [$tech findLayer M6]
set half [expr {[$m6 getWidth] / 2}]
set tracks [[$block findTrackGrid $m6] getGridY]
set origin [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $origin}]
set spans {}
foreach found [dict get $shapes M6] {
  lassign $found net xlo ylo xhi yhi
  set first [expr {int(floor(double($ylo - $half - $origin) / $pitch)) + 1}]
  set last [expr {int(ceil(double($yhi + $half - $origin) / $pitch)) - 1}]
  if {$first > $last} {
    set first [expr {round(double(($ylo + $yhi) / 2 - $origin) / $pitch)}]
    set last $first
  }
  set first [expr {max($first, 0)}]
  set last [expr {min($last, [llength $tracks] - 1)}]
  lappend spans [list $first $last \
    [expr {min($ylo, $origin + $first * $pitch - $half)}] [expr {max($yhi, $origin + $last * $pitch + $half)}]]
}
set bands {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span first last low high
  if {[llength $bands] && $first <= [lindex $bands end 1] + 1} {
    lassign [lindex $bands end] band_first band_last band_low band_high
    lset bands end [list $band_first [expr {max($last, $band_last)}] [expr {min($low, $band_low)}] [expr {max($high, $band_high)}]]
  } else {
    lappend bands $span
  }
}
set used 0
set m6_rects {}
foreach band $bands {
  lassign $band first last low high
  incr used [expr {$last - $first + 1}]
  lappend m6_rects [list [lindex $outline 0] $low [lindex $outline 2] $high]
}
set free [expr {[llength $tracks] - $used}]

# Block M1 to M4 over the whole outline
set merged {}
foreach layer {M1 M2 M3 M4} {
  dict set merged $layer [list $outline]
}
dict set merged M5 $m5_rects
dict set merged M6 $m6_rects

# Write the abstract
# The wires along the corridors and in the bands are of minimum width, the M5
# supply stripes end 0.4 um short of the pin rows and the M6 ones are pins.
write_abstract $lef_path $block [block_pins $block] $merged $exact

# Summarize
puts "flow: M6 $used of [llength $tracks] tracks used in [llength $bands] bands, $free free"
