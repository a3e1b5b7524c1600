# Evaluator tile abstract

set build build/mde_tile
source flow/lib/stage.tcl
load_stage 6_final

set lef_path $::env(ABSTRACT_LEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set top_level [[$tech findLayer M6] getRoutingLevel]

# Convert database units to microns
proc um {value} {
  return [expr {double($value) / $::units}]
}

# Give the shapes of a via placed at x y, as {layer xlo ylo xhi yhi}
proc via_shapes {via x y} {
  set shapes {}
  foreach box [$via getBoxes] {
    lappend shapes [list [[$box getTechLayer] getName] \
      [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $shapes
}

# Test two boxes for a shared area
proc overlap {a b} {
  lassign $a axlo aylo axhi ayhi
  lassign $b bxlo bylo bxhi byhi
  expr {$axlo < $bxhi && $bxlo < $axhi && $aylo < $byhi && $bylo < $ayhi}
}

# Collect the M5 and M6 shapes of every net, wires, vias and stripes alike
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set above 0
foreach layer {M5 M6} { set shapes($layer) {} }
foreach net [$block getNets] {
  set found {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend found {*}[via_shapes $via {*}[$shape getViaXY]]
      } else {
        lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lappend found {*}[via_shapes $via {*}[$box getViaXY]]
      } else {
        lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach item $found {
    set layer [lindex $item 0]
    if {$layer in {M5 M6}} {
      lappend shapes($layer) [list [$net getName] {*}[lrange $item 1 end]]
    } elseif {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
      incr above
    }
  }
}
puts "flow: [llength $shapes(M5)] M5 and [llength $shapes(M6)] M6 shapes in the tile"

# Stop if the tile has any wire above M6, because the abstract would not show it
if {$above} {
  error "the tile has $above shapes above M6, which the abstract does not block"
}

# Open a corridor from each signal pin to its edge, the pin plus the layer spacing wide
set corridors {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lassign $pin xlo ylo xhi yhi
      lassign $outline die_xlo die_ylo die_xhi die_yhi
      set edges [list \
        [expr {$ylo - $die_ylo}] [list [expr {$xlo - $space}] $die_ylo [expr {$xhi + $space}] $yhi] \
        [expr {$die_yhi - $yhi}] [list [expr {$xlo - $space}] $ylo [expr {$xhi + $space}] $die_yhi] \
        [expr {$xlo - $die_xlo}] [list $die_xlo [expr {$ylo - $space}] $xhi [expr {$yhi + $space}]] \
        [expr {$die_xhi - $xhi}] [list $xlo [expr {$ylo - $space}] $die_xhi [expr {$yhi + $space}]]]
      set nearest [lsort -integer -index 0 -stride 2 $edges]
      lappend corridors [list [$layer getName] [[$bterm getNet] getName] $pin [lindex $nearest 1]]
    }
  }
}
puts "flow: [llength $corridors] pin corridors"

# Find the shapes that reach into the rows of corridors
foreach layer {M5 M6} { set near($layer) {} }
set rows [lsort -unique [lmap item $corridors {
  lassign [lindex $item 3] xlo ylo xhi yhi
  list [lindex $item 0] $ylo $yhi
}]]
foreach row $rows {
  lassign $row layer low high
  foreach found $shapes($layer) {
    if {[lindex $found 2] < $high && [lindex $found 4] > $low} { lappend near($layer) $found }
  }
}
foreach layer {M5 M6} { set near($layer) [lsort -unique $near($layer)] }

# Keep any other net's shape in a corridor as an exact obstruction
# A shape of the pin's own net that reaches out of the pin into the corridor
# is kept too, because the top's wires are spaced from it in the layout.
set exact {}
set own 0
foreach item $corridors {
  lassign $item layer pin_net pin corridor
  lassign $corridor cxlo cylo cxhi cyhi
  lassign $pin pxlo pylo pxhi pyhi
  foreach found $near($layer) {
    lassign $found net xlo ylo xhi yhi
    if {![overlap [list $xlo $ylo $xhi $yhi] $corridor]} continue
    set inside [expr {max($xlo, $cxlo) >= $pxlo && max($ylo, $cylo) >= $pylo && min($xhi, $cxhi) <= $pxhi && min($yhi, $cyhi) <= $pyhi}]
    if {$net eq $pin_net && $inside} {
      incr own
      continue
    }
    puts "flow: $net has a $layer shape in the corridor of $pin_net at [lmap value [lrange $found 1 end] {um $value}]"
    lappend exact [list $layer $xlo $ylo $xhi $yhi]
  }
}
set exact [lsort -unique $exact]
puts "flow: $own shapes of the pins' own nets lie within the pins"
puts "flow: [llength $exact] other shapes in the pin corridors, kept exactly"

# Cut the corridors out of the M5 outline, slab by slab in y
# A rectangle grows upwards for as long as its x span stays open.
set holes [lmap item $corridors { if {[lindex $item 0] ne "M5"} continue; lindex $item 3 }]
set cuts [lsort -integer -unique [concat [lindex $outline 1] [lindex $outline 3] \
  {*}[lmap hole $holes { list [lindex $hole 1] [lindex $hole 3] }]]]
set growing {}
set m5_rects {}
foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
  set covering [lsort -integer -index 0 [lmap hole $holes {
    if {[lindex $hole 1] > $low || [lindex $hole 3] < $high} continue
    set hole
  }]]
  set spans {}
  set x [lindex $outline 0]
  foreach hole $covering {
    if {[lindex $hole 0] > $x} { lappend spans [list $x [lindex $hole 0]] }
    set x [expr {max($x, [lindex $hole 2])}]
  }
  if {$x < [lindex $outline 2]} { lappend spans [list $x [lindex $outline 2]] }
  set next {}
  foreach span $spans {
    dict set next $span [expr {[dict exists $growing $span] ? [dict get $growing $span] : $low}]
  }
  dict for {span start} $growing {
    if {![dict exists $next $span]} { lappend m5_rects [list [lindex $span 0] $start [lindex $span 1] $low] }
  }
  set growing $next
}
dict for {span start} $growing {
  lappend m5_rects [list [lindex $span 0] $start [lindex $span 1] [lindex $outline 3]]
}

# Snap every M6 span to the tracks it touches and merge neighbouring spans into bands
# A track counts as used when a minimum-width wire on it would overlap the span.
set m6 [$tech findLayer M6]
set half [expr {[$m6 getWidth] / 2}]
set tracks [[$block findTrackGrid $m6] getGridY]
set origin [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $origin}]
set spans {}
foreach found $shapes(M6) {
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
# The merged rectangles carry the layer's minimum width as design rule width.
# The technology sets USEMINSPACING OBS OFF, so without it the router would
# hold the wide-metal spacing to every merged rectangle and find no access to
# the pins at the ends of the rows, and it would lose the track beside each M6
# band. The wires along the corridors and in the bands are of minimum width,
# the M5 supply stripes end 0.4 um short of the pin rows and the M6 ones are pins.
set file [open $lef_path w]
puts $file "VERSION 5.8 ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file "UNITS\n  DATABASE MICRONS $units ;\nEND UNITS\n"
set macro [$block getName]
puts $file "MACRO $macro"
puts $file "  FOREIGN $macro 0 0 ;"
puts $file "  CLASS BLOCK ;"
puts $file "  SIZE [um [$die dx]] BY [um [$die dy]] ;"

set pin_rects {}
set signals {}
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  } else {
    lappend signals [$bterm getName]
  }
}
foreach name [concat [lsort $signals] [lsort $supplies]] {
  set bterm [$block findBTerm $name]
  set use [$bterm getSigType]
  puts $file "  PIN $name"
  puts $file "    DIRECTION [$bterm getIoType] ;"
  puts $file "    USE $use ;"
  foreach bpin [$bterm getBPins] {
    puts $file "    PORT"
    set layer ""
    foreach box [$bpin getBoxes] {
      set box_layer [[$box getTechLayer] getName]
      if {$box_layer ne $layer} {
        set layer $box_layer
        puts $file "      LAYER $layer ;"
      }
      puts $file "        RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
      dict incr pin_rects $layer
    }
    puts $file "    END"
  }
  puts $file "  END $name"
}

puts $file "  OBS"
set obs_rects {}
dict for {layer rects} $merged {
  puts $file "    LAYER $layer DESIGNRULEWIDTH [um [[$tech findLayer $layer] getWidth]] ;"
  foreach rect $rects {
    puts $file "      RECT [join [lmap value $rect {um $value}]] ;"
  }
  dict incr obs_rects $layer [llength $rects]
}
set layer ""
foreach item [lsort -index 0 $exact] {
  if {[lindex $item 0] ne $layer} {
    set layer [lindex $item 0]
    puts $file "    LAYER $layer ;"
  }
  puts $file "      RECT [join [lmap value [lrange $item 1 end] {um $value}]] ;"
  dict incr obs_rects $layer
}
puts $file "  END"
puts $file "END $macro\n\nEND LIBRARY"
close $file

# Summarize
puts "flow: wrote $lef_path"
dict for {layer count} $pin_rects { puts "flow: pins $layer $count rectangles" }
dict for {layer count} $obs_rects { puts "flow: obstructions $layer $count rectangles" }
puts "flow: M6 $used of [llength $tracks] tracks used in [llength $bands] bands, $free free"
