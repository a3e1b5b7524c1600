# Clock gate timing

# Give the worst setup slack at the slow corner of the paths that the options pick
proc worst_path_slack {args} {
  with_output_to_variable text [list report_checks {*}$args -scenes ss -digits 1]
  if {[regexp {([-0-9.]+)\s+slack} $text -> slack]} { return $slack }
  return ""
}

# List the registers behind a gate, through the buffers of its subtree
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDF* $master]} {
        lappend registers [$load getName]
      } elseif {[string match BUF* $master]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return $registers
}

# Clock each gate that comes late one buffer later at a time
# A gate is late while its enable has less than the first margin, or a path
# into its registers less than the second. A step is taken only while every
# path out of its registers keeps the given slack after it, about 30 ps of a
# step included. Registers at ports must stay within 5% of the period of the
# mean clock arrival, so their gates are never delayed: where lifting is
# allowed, such a late gate is lifted over its subtree instead.
proc delay_late_gates {enable_margin data_margin keep steps lift} {
  set moved 0
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates [$inst getName] }
  }
  foreach name $gates {
    set gate [$block findInst $name]
    set enable [worst_path_slack -to [get_pins $name/ENA]]
    if {$enable eq ""} continue
    set registers [get_cells [gated_registers $gate]]
    set data [worst_path_slack -to $registers]
    if {$data eq ""} { set data $data_margin }
    if {$enable >= $enable_margin && $data >= $data_margin} continue
    set before [format "enable %.1f ps, data %.1f ps" $enable $data]

    # Keep the registers at ports within 25 ps after the mean, lifting their gate first
    # Sign-off holds them within 44 ps of the mean at every corner.
    if {[gate_at_port $gate]} {
      if {!$lift || $enable >= $enable_margin} {
        puts [format "flow: %s at %s, registers at ports, left as built" $name $before]
        continue
      }
      set lifted [lift_gate $gate]
      set enable [worst_path_slack -to [get_pins $name/ENA]]
      set mean [mean_clock_arrival core_clk ss]
      set step 0
      while {$enable < $enable_margin && $step < $steps && [latest_pin_arrival [gated_registers $gate]] + 30 < $mean + 25} {
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/CLK] \
          -buffer_name gate_skew -net_name gate_skew]
        set_dont_touch $buffer
        set inst [$block findInst [get_full_name $buffer]]
        [[$inst findITerm Y] getNet] setSigType CLOCK
        incr step
        set enable [worst_path_slack -to [get_pins $name/ENA]]
      }
      if {$lifted || $step} { incr moved }
      puts [format "flow: %s at %s, registers at ports, lifted %d, clocked %d buffers later, now enable %.1f ps, latest register %.1f ps, mean %.1f ps" \
        $name $before $lifted $step $enable [latest_pin_arrival [gated_registers $gate]] $mean]
      continue
    }

    set step 0
    while {($enable < $enable_margin || $data < $data_margin) && $step < $steps} {
      set spare [worst_path_slack -from $registers]
      if {$spare eq "" || $spare < $keep + 30} break
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/CLK] \
        -buffer_name gate_skew -net_name gate_skew]
      set_dont_touch $buffer
      set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
      [[$inst findITerm Y] getNet] setSigType CLOCK
      incr step
      set enable [worst_path_slack -to [get_pins $name/ENA]]
      set data [worst_path_slack -to $registers]
    }
    if {$step} { incr moved }
    puts [format "flow: %s at %s, clocked %d buffers later, now enable %.1f ps, data %s ps" $name $before $step $enable $data]
  }
  puts "flow: $moved gates clocked later"
}

# Give the late clock arrival at the slow corner of a register's clock pin
proc clock_pin_arrival {register} {
  with_output_to_variable text [list report_arrival -scene ss $register/CLK]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $register/CLK"
  }
  return $late
}

proc latest_pin_arrival {registers} {
  set latest -1e9
  foreach register $registers {
    set latest [expr {max($latest, [clock_pin_arrival $register])}]
  }
  return $latest
}

proc mean_pin_arrival {registers} {
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [clock_pin_arrival $register]}]
  }
  expr {$sum / [llength $registers]}
}

# Clock a gate's registers from one buffer and put the subtree's delay ahead of the gate
# The registers keep their arrival, so those at ports stay near the mean
# that their port budgets count from, and the gate's own clock comes as much
# later as the subtree was deep.
proc lift_gate {gate} {
  set block [ord::get_db_block]
  set name [$gate getName]
  set registers [gated_registers $gate]
  if {[llength $registers] > 48} {
    puts "flow: $name left as built, [llength $registers] registers are too many for one buffer"
    return 0
  }
  set before [mean_pin_arrival $registers]

  # Take the subtree's buffers out
  set nets [list [[$gate findITerm GCLK] getNet]]
  set buffers {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        lappend buffers $load
        lappend nets [[$load findITerm Y] getNet]
      } elseif {![string match SDF* $master]} {
        puts "flow: $name left as built, its subtree also clocks [$load getName]"
        return 0
      }
    }
  }
  if {[llength $buffers] < 2} {
    puts "flow: $name left as built, its subtree is one buffer"
    return 0
  }
  set gate_net [[$gate findITerm GCLK] getNet]
  foreach register $registers {
    [[$block findInst $register] findITerm CLK] disconnect
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne $gate_net && $net ne "NULL"} { odb::dbNet_destroy $net }
  }

  # Drive every register from one buffer at their centre
  set sum_x 0
  set sum_y 0
  foreach register $registers {
    lassign [[$block findInst $register] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] ${name}_leaf]
  $leaf setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block ${name}_leaf_clock]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $gate_net
  [$leaf findITerm Y] connect $leaf_net
  foreach register $registers {
    [[$block findInst $register] findITerm CLK] connect $leaf_net
  }
  global_connect
  estimate_parasitics -placement

  # Delay the gate until its registers come back to their arrival
  set steps 0
  set after [mean_pin_arrival $registers]
  while {$after < $before - 12 && $steps < 8} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/CLK] \
      -buffer_name gate_lift -net_name gate_lift]
    set_dont_touch $buffer
    set inst [$block findInst [get_full_name $buffer]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    incr steps
    set after [mean_pin_arrival $registers]
  }
  set_dont_touch [get_cells [$leaf getName]]
  puts [format "flow: %s lifted over %d subtree buffers by %d buffers, registers at %.1f ps, before %.1f ps" \
    $name [llength $buffers] $steps $after $before]
  return 1
}

# Tell whether a gate's registers take a path from an input port or to an output port
proc gate_at_port {gate} {
  set registers [get_cells [gated_registers $gate]]
  expr {[worst_path_slack -from [all_inputs] -to $registers] ne "" || [worst_path_slack -from $registers -to [all_outputs]] ne ""}
}

# Put the logic that decodes a gate's enable from the input ports beside the gates that it feeds
# The cone is followed back from each enable to registers, gates and port
# buffers, at most eight cells deep. A cell that feeds several gates goes to
# their centre, and the placement's later repairs and legalization follow.
proc gather_enable_logic {} {
  set block [ord::get_db_block]
  set targets {}
  set gates 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set cone {}
    set from_port 0
    set nets [list [list [[$gate findITerm ENA] getNet] 0]]
    while {[llength $nets]} {
      set nets [lassign $nets entry]
      lassign $entry net depth
      if {[llength [$net getBTerms]]} { set from_port 1; continue }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[string match SDF* $master] || [string match ICG* $master] || [$cell isBlock] || [dict exists $cone [$cell getName]]} continue
        set inputs {}
        set port_buffer 0
        foreach input [$cell getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          if {[llength [[$input getNet] getBTerms]]} { set port_buffer 1 }
          lappend inputs [$input getNet]
        }
        if {$port_buffer} { set from_port 1; continue }
        dict set cone [$cell getName] 1
        if {$depth < 8} {
          foreach input $inputs { lappend nets [list $input [expr {$depth + 1}]] }
        }
      }
    }
    if {!$from_port} continue
    incr gates
    lassign [$gate getLocation] x y
    foreach cell [dict keys $cone] {
      dict lappend targets $cell [list $x $y]
    }
  }
  dict for {cell places} $targets {
    set sum_x 0
    set sum_y 0
    foreach place $places {
      incr sum_x [lindex $place 0]
      incr sum_y [lindex $place 1]
    }
    set inst [$block findInst $cell]
    $inst setLocation [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
    $inst setPlacementStatus PLACED
  }
  puts "flow: [dict size $targets] cells of the enables of $gates gates fed from ports moved beside their gates"
}
