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

# Report setup at the slow corner and hold at the fast one
proc report_stage_timing {stage} {
  global build
  set report $build/reports/${stage}_timing.rpt
  report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $report
  report_checks -path_delay min -scenes ff -group_path_count 10 -digits 1 >> $report
  foreach {corner side check} {ss max setup ff min hold ss min hold} {
    set scene [sta::find_scene $corner]
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts [format "flow: %s %s %s WNS %.1f ps TNS %.1f ps" $stage $corner $check $wns $tns]
  }
  report_design_area
}
