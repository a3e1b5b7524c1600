# Engine top abstract

set build [expr {[info exists ::env(ABSTRACT_BUILD)] ? $::env(ABSTRACT_BUILD) : "build/mde_top"}]
source flow/lib/stage.tcl
source flow/common/abstract.tcl
set_thread_count 4
load_stage 6_final

set lef_path $::env(ABSTRACT_LEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set signal_level [[$tech findLayer M7] getRoutingLevel]
set grid_level [[$tech findLayer M9] getRoutingLevel]

# Collect the M4 and M5 shapes of every net, where the signal pins lie
set shapes {M4 {} M5 {}}
set on_grid 0
set above 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach item [net_shapes $net] {
    set layer [lindex $item 0]
    if {$layer in {M4 M5}} {
      dict lappend shapes $layer [list [$net getName] {*}[lrange $item 1 end]]
      continue
    }
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level > $grid_level} {
      incr above
    } elseif {$level > $signal_level && !$supply} {
      incr on_grid
    }
  }
}
puts "flow: [llength [dict get $shapes M4]] M4 and [llength [dict get $shapes M5]] M5 shapes in the top"

# Stop on a signal wire in the supply grid's layers or any shape above M9,
# because the abstract blocks M8 whole and shows only the straps on M9
if {$on_grid || $above} {
  error "the top has $on_grid signal shapes on M8 and M9 and $above shapes above M9, which the abstract does not show"
}

# Keep the other shapes in the pins' corridors to the edges exactly
set corridors [pin_corridors $block $outline]
set pin_layers [lsort -unique [lmap item $corridors {lindex $item 0}]]
if {$pin_layers ne {M4 M5}} {
  error "the top's signal pins are on $pin_layers, where the abstract expects M4 and M5"
}
set exact [corridor_shapes $corridors $shapes]

# Stop if a macro reaches into a corridor, because only the top's own wires are looked at there
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach item $corridors {
    if {[overlap $bounds [lindex $item 3]]} {
      error "[$inst getName] reaches into the corridor of [lindex $item 1]"
    }
  }
}

# Cut the corridors out of M4 across the pin rows of the west and east edges
# and out of M5 along those of the north and south edges
foreach layer {M4 M5} {
  set holes($layer) [lmap item $corridors { if {[lindex $item 0] ne $layer} continue; lindex $item 3 }]
}
set m4_rects [outline_without $outline $holes(M4) x]
set m5_rects [outline_without $outline $holes(M5) y]

# Take the supply pins as the M9 straps of the grid
# The pins also hold stubs at the die edges on M1, M2 and M6 to M8, which the
# obstructions cover, and on M9 within each strap, so both are left out.
set pins {}
set straps {}
foreach pin [block_pins $block] {
  lassign $pin name direction use ports
  if {$use in {POWER GROUND}} {
    set boxes [lsearch -all -inline -index 0 [concat {*}$ports] M9]
    set kept [lmap box $boxes {
      lassign $box layer xlo ylo xhi yhi
      set within 0
      foreach other $boxes {
        lassign $other layer oxlo oylo oxhi oyhi
        if {$other ne $box && $oxlo <= $xlo && $oylo <= $ylo && $oxhi >= $xhi && $oyhi >= $yhi} { set within 1 }
      }
      if {$within} continue
      set box
    }]
    if {![llength $kept]} {
      error "$name has no M9 shapes to land the supply on"
    }
    set full 0
    foreach box $kept {
      if {[lindex $box 2] == [lindex $outline 1] && [lindex $box 4] == [lindex $outline 3]} { incr full }
    }
    puts "flow: $name has [llength $kept] M9 straps, $full of them over the full height"
    set pin [list $name $direction $use [list [lsort -integer -index 1 $kept]]]
    lappend straps {*}[lmap box $kept {lrange $box 1 end}]
  }
  lappend pins $pin
}

# Block M1 to M8 over the whole outline but for the corridors, and M9 between the straps
# The chip routes around the macro and lands its supply on the straps alone.
set merged {}
foreach layer {M1 M2 M3} {
  dict set merged $layer [list $outline]
}
dict set merged M4 $m4_rects
dict set merged M5 $m5_rects
foreach layer {M6 M7 M8} {
  dict set merged $layer [list $outline]
}
dict set merged M9 [outline_without $outline $straps y]

# Write the abstract
write_abstract $lef_path $block $pins $merged $exact
