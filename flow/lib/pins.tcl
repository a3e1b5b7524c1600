# Pin rows along the die edges

# Collect the pin slots of one edge, every step tracks of the layer, clear of
# the corners and of straps given as {offset pitch width} in um
proc edge_slots {edge layer step {straps {}} {corner 1.0}} {
  global pin_slots
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {top bottom}} {
    set tracks [$grid getGridX]
    set low [$die xMin]
    set high [$die xMax]
  } else {
    set tracks [$grid getGridY]
    set low [$die yMin]
    set high [$die yMax]
  }
  set margin [expr {round($corner * $units)}]
  set tracks [lsort -integer [lmap track $tracks {
    if {$track < $low + $margin || $track > $high - $margin} continue
    if {$straps ne ""} {
      lassign $straps offset pitch width
      set phase [expr {fmod(double($track) / $units - $offset, $pitch)}]
      if {$phase < 0} { set phase [expr {$phase + $pitch}] }
      if {$phase < $width} continue
    }
    set track
  }]]
  set pin_slots($edge) {}
  for {set index 0} {$index < [llength $tracks]} {incr index $step} {
    lappend pin_slots($edge) [lindex $tracks $index]
  }
  set pin_slots($edge,layer) $layer
}

# Place ports in order on the free slots nearest a point of the edge (um);
# together keeps them in one unbroken run of slots
proc place_pin_group {edge ports centre {together 1}} {
  global pin_slots
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set target [expr {round($centre * $units)}]
  set count [llength $ports]
  set slots $pin_slots($edge)

  if {$together} {
    set best {}
    for {set first 0} {$first + $count <= [llength $slots]} {incr first} {
      set run [lrange $slots $first [expr {$first + $count - 1}]]
      if {"taken" in $run} continue
      set distance [expr {abs(([lindex $run 0] + [lindex $run end]) / 2.0 - $target)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $run]
      }
    }
    if {$best eq ""} {
      error "edge $edge has no run of $count free slots"
    }
    set chosen [lindex $best 1]
  } else {
    set free [lsearch -all -inline -not -exact $slots taken]
    if {$count > [llength $free]} {
      error "edge $edge has [llength $free] free slots for $count pins"
    }
    set ranked [lsort -real -index 1 [lmap slot $free {list $slot [expr {abs($slot - $target)}]}]]
    set chosen [lsort -integer [lmap pair [lrange $ranked 0 [expr {$count - 1}]] {lindex $pair 0}]]
  }

  set die [$block getDieArea]
  foreach port $ports slot $chosen {
    set along [expr {double($slot) / $units}]
    switch $edge {
      top    { set location [list $along [expr {[$die yMax] / double($units)}]] }
      bottom { set location [list $along [expr {[$die yMin] / double($units)}]] }
      left   { set location [list [expr {[$die xMin] / double($units)}] $along] }
      right  { set location [list [expr {[$die xMax] / double($units)}] $along] }
    }
    place_pin -pin_name $port -layer $pin_slots($edge,layer) -location $location -force_to_die_boundary
    lset pin_slots($edge) [lsearch -exact $slots $slot] taken
  }
}

# List the bits of a bus port, lowest first
proc bus_bits {port from to} {
  set bits {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend bits "$port\[$bit\]"
  }
  return $bits
}

# List the names of the ports that match a pattern, in dictionary order
proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

# Pins of every instance of a master whose names match a pattern
proc instance_pins {master pattern} {
  set pins {}
  foreach inst [get_cells -filter "ref_name == $master" *] {
    lappend pins {*}[get_pins [get_full_name $inst]/$pattern]
  }
  return $pins
}

# Buffer input ports that case analysis holds, which buffer_ports passes over
# The buffers are dont_touch, or timing-driven placement would take them out again.
proc buffer_held_ports {ports cell} {
  foreach port $ports {
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports $port]] \
      -buffer_name ${port}_port -net_name ${port}_port]
    set_dont_touch $buffer
  }
  puts "flow: buffered the held ports [join $ports {, }]"
}
