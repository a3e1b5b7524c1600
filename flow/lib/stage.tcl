# Stage databases and reports

# Read the database of an earlier stage
proc load_stage {stage} {
  global build
  puts "flow: reading $build/$stage.odb"
  read_db $build/$stage.odb
}

# Write the stage as database and DEF
proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  puts "flow: wrote $build/$stage.odb and $build/$stage.def"
}

# Read constraints and list every object that they name but the design lacks
proc read_constraints {sdc stage} {
  global build
  set log $build/reports/${stage}_sdc.log
  log_begin $log
  read_sdc $sdc
  log_end
  set unmatched {}
  set file [open $log]
  foreach line [split [read $file] \n] {
    if {[regexp {not found|does nothing|matches nothing} $line]} { lappend unmatched $line }
  }
  close $file
  set report [open $build/reports/${stage}_unmatched.rpt w]
  puts $report [join $unmatched \n]
  close $report
  puts "flow: [llength $unmatched] unmatched objects in $sdc"
  if {[llength $unmatched]} {
    error "constraints name objects that the design lacks, see $build/reports/${stage}_unmatched.rpt"
  }
}

# Check the constraints for untimed ends, loops and clock gaps
proc check_constraints {stage} {
  global build
  set report $build/reports/${stage}_check_setup.rpt
  check_setup -verbose > $report
  set file [open $report]
  set gaps [lsearch -all -inline -regexp [split [read $file] \n] {^Warning: There}]
  close $file
  if {[llength $gaps]} {
    puts [join $gaps \n]
    error "check_setup found gaps in the constraints, see $report"
  }
  puts "flow: check_setup is clean"
}

# Check cells and supplies after placement
proc check_placed {stage nets} {
  global build
  check_placement -verbose -report_file_name $build/reports/${stage}_placement.rpt
  foreach net $nets {
    check_power_grid -net $net -error_file $build/reports/${stage}_grid_$net.rpt
  }
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni $nets} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are not on [join $nets {, }], such as [lrange $loose 0 4]"
  }
  puts "flow: placement legal, supplies [join $nets {, }] connected"
}

# Read function and shift constraints, each timed at the slow and fast corners
# The function mode takes the scenes of the corners, and shift gets its own.
proc read_modes {level} {
  read_sdc -mode func constraints/$level.func.sdc
  read_sdc -mode shift constraints/$level.shift.sdc
  if {[sta::find_scene ss_shift] ne "NULL"} return
  foreach {corner tag} {ss SS ff FF} {
    set libs {}
    foreach lib [get_libs *] {
      set name [get_name $lib]
      if {[string match *_${tag}_* $name] || [string match fakeram* $name] || $name eq "mde_tile_$corner"} {
        lappend libs $name
      }
    }
    define_scene ${corner}_shift -mode shift -liberty [lsort -unique $libs]
  }
}

# Read the constraints again behind a built tree, so that port budgets count
# from the mean arrival at the registers
proc read_modes_behind_tree {level} {
  set ::clock_tree_built 1
  read_modes $level
  set_propagated_clock [all_clocks]
}

# Report setup at the slow corner and hold at the fast one, in every mode
proc report_stage_timing {stage} {
  global build
  set report $build/reports/${stage}_timing.rpt
  set scenes [lmap scene [sta::scenes] {$scene name}]
  report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $report
  report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 >> $report
  if {"ff_shift" in $scenes} {
    report_checks -path_delay min -scenes ff_shift -group_path_count 5 -digits 1 >> $report
  }
  set summary [open $build/reports/${stage}_summary.txt w]
  foreach {corner side check} {ss max setup ff min hold ss min hold ss_shift max setup ff_shift min hold} {
    if {$corner ni $scenes} continue
    set scene [sta::find_scene $corner]
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    set line [format "%s %s %s WNS %.1f ps TNS %.1f ps" $stage $corner $check $wns $tns]
    puts "flow: $line"
    puts $summary $line
  }
  set line [cell_summary $stage]
  puts "flow: $line"
  puts $summary $line
  close $summary
  report_design_area
}

# Count cells, their area, the SLVT share and the utilization of the rows
proc cell_summary {stage} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [$box dx] * [$box dy] / $units / $units}]
  }
  format "%s cells %d area %.1f um2 utilization %.1f%% slvt %.1f%%" $stage $cells $area \
    [expr {100.0 * $area / $rows}] [expr {100.0 * $slvt / max($cells, 1)}]
}

# Record the insertion delay and skew of a clock at the slow and fast corners
proc report_clock_tree {stage clock} {
  global build
  set report $build/reports/${stage}_clock.rpt
  set file [open $report w]
  foreach scene {ss ff} {
    puts $file "scene $scene"
    with_output_to_variable text [list report_clock_skew -clock $clock -scenes $scene]
    puts $file $text
    with_output_to_variable text [list report_clock_latency -clock $clock -scenes $scene]
    puts $file $text
  }
  close $file
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^scene|latency$|skew$} [string trim $line]]} {
      puts "flow: [string trim $line]"
    }
  }
  close $file
}

# Count the markers in a router report, none if it was not written
proc count_markers {report} {
  if {![file exists $report]} { return 0 }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

# Extract the routed wires and annotate them through a SPEF, which the timer
# reads where the extractor's own results would stay unseen
proc extract_for_timing {stage} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$stage.spef
  read_spef $build/$stage.spef
  puts "flow: wrote and read $build/$stage.spef"
}

# Take the registers off their gated clocks for global placement, and give them back
# The placer counts a gated clock's wire like a data net, and a store entry's
# gate reaches across every lane, so it pulls the lanes out of their columns.
# The tree is built on these nets later, as on the ungated clock.
proc hold_gated_clocks {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend held [list $iterm $net]
        $iterm disconnect
      }
    }
  }
  puts "flow: [llength $held] register clock pins held off their gates for placement"
  return $held
}

proc restore_gated_clocks {held} {
  foreach pair $held {
    [lindex $pair 0] connect [lindex $pair 1]
  }
  puts "flow: [llength $held] register clock pins back on their gates"
}


# Fix each gate at the centre of the registers held off its clock
# The held list pairs each register's clock pin with its gate's clock net.
proc fix_gates_at_registers {held} {
  set block [ord::get_db_block]
  set registers {}
  foreach pair $held {
    lassign $pair iterm net
    dict lappend registers [$net getName] [$iterm getInst]
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {![dict exists $registers [$net getName]]} continue
    lassign [centre_of [dict get $registers [$net getName]]] x y
    set box [$inst getBBox]
    set x [expr {round($x - ([$box xMax] - [$box xMin]) / 2.0)}]
    set y [expr {round($y - ([$box yMax] - [$box yMin]) / 2.0)}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend gates $inst
  }
  puts "flow: [llength $gates] gates fixed at the centre of their registers"
  return $gates
}

# Let the gates move again for legalization and the clock tree
proc release_gates {gates} {
  foreach inst $gates {
    $inst setPlacementStatus PLACED
  }
}
