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
# step included.
proc delay_late_gates {enable_margin data_margin keep steps} {
  set moved 0
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set name [$gate getName]
    set enable [worst_path_slack -to [get_pins $name/ENA]]
    if {$enable eq ""} continue
    set registers [get_cells [gated_registers $gate]]
    set data [worst_path_slack -to $registers]
    if {$data eq ""} { set data $data_margin }
    if {$enable >= $enable_margin && $data >= $data_margin} continue
    set before [format "enable %.1f ps, data %.1f ps" $enable $data]

    # Give a gate of port registers one buffer in all
    # Port registers must stay within 5% of the period of the mean clock
    # arrival, and three buffers put the JND builder's line registers 57 ps
    # after it at SS (run 45).
    set limit $steps
    if {[worst_path_slack -from [all_inputs -no_clocks] -to $registers] ne ""
        || [worst_path_slack -from $registers -to [all_outputs]] ne ""} {
      set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name/CLK]] -filter "direction == output"]]]
      set limit [expr {[string match gate_skew* $driver] ? 0 : min($steps, 1)}]
    }
    set step 0
    while {($enable < $enable_margin || $data < $data_margin) && $step < $limit} {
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
