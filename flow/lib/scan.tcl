# Scan flop swap

# Replace every DFFHQN by the SDFH of the same size and Vt. The new flop keeps
# its name, loops SI back to its own QN and takes SE from the enable port, so
# that it holds its value in shift until the chains are stitched.
proc swap_scan_flops {enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} continue
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block ${name}_loop]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {term net} $nets {
      [$flop findITerm $term] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
  puts "scan: $swapped flops swapped, $left left without a scan twin"
  if {$left} {
    error "flops without a scan twin remain"
  }
}

# Scan chain stitching

# Follow a net back through buffers, inverters and clock gates to the port that drives it
proc driving_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      } elseif {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Tell whether a clock net lies below a clock gate
proc behind_clock_gate {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        return 1
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

# A synchronizer flop must not start or end a chain
proc synchronizer_flop {inst} {
  regexp {sync\.stage[12]} [$inst getName]
}

# Order flops along horizontal bands, each band run the other way from the last
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# Split flops into strips across the x axis, each run up its left half and down its right half
# Every chain then starts and ends at the south edge, where the scan pins are.
proc upward_strips {flops count} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend keyed [list $x $y $flop]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set length [expr {([llength $keyed] + $count - 1) / $count}]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set strip [lrange $keyed [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    lappend chains [lmap entry [concat $up $down] {lindex $entry 2}]
  }
  return $chains
}

# Move synchronizer flops off both ends of a chain
proc clear_chain_ends {chain} {
  foreach end {0 end} {
    if {![synchronizer_flop [lindex $chain $end]]} continue
    set inner [expr {$end eq "0" ? [lrange $chain 1 end] : [lrange $chain 0 end-1]}]
    set swap -1
    for {set index 0} {$index < [llength $inner]} {incr index} {
      set candidate [expr {$end eq "0" ? $index : [llength $inner] - 1 - $index}]
      if {![synchronizer_flop [lindex $inner $candidate]]} {
        set swap $candidate
        break
      }
    }
    if {$swap < 0} {
      error "scan: a chain of synchronizer flops alone cannot be stitched"
    }
    set position [expr {$end eq "0" ? $swap + 1 : $swap}]
    set flop [lindex $chain $end]
    lset chain $end [lindex $chain $position]
    lset chain $position $flop
  }
  return $chain
}

# Stitch the scan flops of each clock domain into chains by location
# domains is a list of {clock_port first_chain chain_count}; chain k of a
# domain runs from scan_in[first + k] to scan_out[first + k]. SDFH has only
# QN, so every hop inverts the shifted data.
proc stitch_scan_chains {domains limit listing {order serpentine}} {
  set block [ord::get_db_block]
  set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set by_clock {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    dict lappend by_clock [driving_port [[$inst findITerm CLK] getNet]] $inst
  }
  set file [open $listing w]
  puts $file "# chain, scan input, scan output, flops from input to output (each hop inverts)"
  set stitched 0
  foreach domain $domains {
    lassign $domain clock first count
    if {![dict exists $by_clock $clock]} {
      error "scan: no scan flops on $clock"
    }
    set flops [dict get $by_clock $clock]
    set length [expr {([llength $flops] + $count - 1) / $count}]
    if {$length > $limit} {
      error "scan: $clock needs chains of $length flops, over $limit"
    }
    if {$order eq "strips"} {
      set chains [upward_strips $flops $count]
    } else {
      set ordered [serpentine $flops $band]
      set chains {}
      for {set index 0} {$index < $count} {incr index} {
        lappend chains [lrange $ordered [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
      }
    }
    for {set index 0} {$index < $count} {incr index} {
      set chain [lindex $chains $index]
      if {![llength $chain]} continue
      set chain [clear_chain_ends $chain]
      set bit [expr {$first + $index}]
      connect_chain $chain "scan_in\[$bit\]" "scan_out\[$bit\]"
      puts $file "chain $bit scan_in\[$bit\] scan_out\[$bit\] [llength $chain]"
      foreach flop $chain {
        puts $file "  [$flop getName]"
      }
      incr stitched [llength $chain]
    }
    puts "scan: $clock [llength $flops] flops in $count chains of at most $length, $order"
    dict unset by_clock $clock
  }
  close $file
  if {[dict size $by_clock]} {
    error "scan: flops on clocks without chains: [dict keys $by_clock]"
  }
  puts "scan: $stitched flops stitched, chains in $listing"
}

# Wire one chain from its input port to its output port
# The output port is driven by a buffer of a tie cell until now, which the
# chain's last QN replaces.
proc connect_chain {chain input output} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm $input]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $input]
    $in_term connect $in_net
  }
  set previous $in_net
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  set out_net [[$block findBTerm $output] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan: $output is not driven by a port buffer"
  }
  set feed [$driver findITerm A]
  set tie_net [$feed getNet]
  $feed disconnect
  $feed connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}

# Buffer the chain inputs that drive a scan flop directly
proc buffer_scan_inputs {cell} {
  set block [ord::get_db_block]
  set buffered 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in\[*} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}]
    if {$loads ne "SI"} continue
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports [$bterm getName]]]
    incr buffered
  }
  puts "scan: buffered $buffered chain inputs"
}
