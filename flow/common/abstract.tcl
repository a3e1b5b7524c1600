# Abstracts drawn from a routed layout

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

# Give every shape of a net, wires, vias and stripes alike, as {layer xlo ylo xhi yhi}
proc net_shapes {net} {
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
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
  return $found
}

# Open a corridor from each signal pin to its edge, the pin plus the layer
# spacing wide, as {layer net pin corridor}
proc pin_corridors {block outline} {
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
  return $corridors
}

# Give the shapes in the pin corridors, which the abstract keeps exactly
# shapes is a dict of layer to {net xlo ylo xhi yhi}. A shape of the pin's own
# net that reaches out of the pin into the corridor is kept too, because the
# parent's wires must be spaced from it as from any other.
proc corridor_shapes {corridors shapes} {
  set layers [lsort -unique [lmap item $corridors {lindex $item 0}]]

  # Find the shapes that reach into the rows of corridors
  foreach layer $layers { dict set near $layer {} }
  set rows [lsort -unique [lmap item $corridors {
    lassign [lindex $item 3] xlo ylo xhi yhi
    list [lindex $item 0] $ylo $yhi
  }]]
  foreach row $rows {
    lassign $row layer low high
    foreach found [dict get $shapes $layer] {
      if {[lindex $found 2] < $high && [lindex $found 4] > $low} { dict lappend near $layer $found }
    }
  }
  foreach layer $layers { dict set near $layer [lsort -unique [dict get $near $layer]] }

  # Keep any other net's shape in a corridor
  set exact {}
  set own 0
  foreach item $corridors {
    lassign $item layer pin_net pin corridor
    lassign $corridor cxlo cylo cxhi cyhi
    lassign $pin pxlo pylo pxhi pyhi
    foreach found [dict get $near $layer] {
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
  return $exact
}

# Cut holes out of an outline, in slabs along y, or along x with slabs x
# A rectangle grows along the slabs for as long as its span across them stays open.
proc outline_without {outline holes {slabs y}} {
  set swap {{xlo ylo xhi yhi} {list $ylo $xlo $yhi $xhi}}
  if {$slabs eq "x"} {
    set outline [apply $swap {*}$outline]
    set holes [lmap hole $holes {apply $swap {*}$hole}]
  }
  set cuts [lsort -integer -unique [concat [lindex $outline 1] [lindex $outline 3] \
    {*}[lmap hole $holes { list [lindex $hole 1] [lindex $hole 3] }]]]
  set growing {}
  set rects {}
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
      if {![dict exists $next $span]} { lappend rects [list [lindex $span 0] $start [lindex $span 1] $low] }
    }
    set growing $next
  }
  dict for {span start} $growing {
    lappend rects [list [lindex $span 0] $start [lindex $span 1] [lindex $outline 3]]
  }
  if {$slabs eq "x"} {
    set rects [lmap rect $rects {apply $swap {*}$rect}]
  }
  return $rects
}

# List the block's pins as {name direction use ports}, signals first and each
# group by name, every port a list of {layer xlo ylo xhi yhi}
proc block_pins {block} {
  set signals {}
  set supplies {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supplies [$bterm getName]
    } else {
      lappend signals [$bterm getName]
    }
  }
  set pins {}
  foreach name [concat [lsort $signals] [lsort $supplies]] {
    set bterm [$block findBTerm $name]
    set ports {}
    foreach bpin [$bterm getBPins] {
      lappend ports [lmap box [$bpin getBoxes] {
        list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }]
    }
    lappend pins [list $name [$bterm getIoType] [$bterm getSigType] $ports]
  }
  return $pins
}

# Write the abstract of a block
# merged is a dict of layer to rectangles, exact a list of {layer xlo ylo xhi yhi}.
# The merged rectangles carry the layer's minimum width as design rule width.
# The technology sets USEMINSPACING OBS OFF, so without it the router would
# hold the wide-metal spacing to every merged rectangle and lose the tracks
# beside it, and at the ends of the pin rows find no access to the pins.
proc write_abstract {path block pins merged exact} {
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set file [open $path w]
  puts $file "VERSION 5.8 ;"
  puts $file "BUSBITCHARS \"\[\]\" ;"
  puts $file "DIVIDERCHAR \"/\" ;"
  puts $file "UNITS\n  DATABASE MICRONS [$block getDbUnitsPerMicron] ;\nEND UNITS\n"
  set macro [$block getName]
  puts $file "MACRO $macro"
  puts $file "  FOREIGN $macro 0 0 ;"
  puts $file "  CLASS BLOCK ;"
  puts $file "  SIZE [um [$die dx]] BY [um [$die dy]] ;"

  set pin_rects {}
  foreach pin $pins {
    lassign $pin name direction use ports
    puts $file "  PIN $name"
    puts $file "    DIRECTION $direction ;"
    puts $file "    USE $use ;"
    foreach port $ports {
      puts $file "    PORT"
      set layer ""
      foreach box $port {
        lassign $box box_layer xlo ylo xhi yhi
        if {$box_layer ne $layer} {
          set layer $box_layer
          puts $file "      LAYER $layer ;"
        }
        puts $file "        RECT [um $xlo] [um $ylo] [um $xhi] [um $yhi] ;"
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

  puts "flow: wrote $path"
  dict for {layer count} $pin_rects { puts "flow: pins $layer $count rectangles" }
  dict for {layer count} $obs_rects { puts "flow: obstructions $layer $count rectangles" }
}
