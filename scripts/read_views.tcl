# Hand-off view read-back

set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set out [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : $handoff}]
set platform $::env(PLATFORM_DIR)
set levels {mde_tile mde_top}
set corners {SS TT FF}
set failures {}

# Arcs that the integration guide promises, as from pin, to pin and role
set promised {
  mde_top {
    {ahb_clk ahb_hresp {Reg Clk to Q}}
    {ahb_rst_n ahb_hresp combinational}
  }
}

proc fail {message} {
  global failures
  lappend failures $message
  puts "read_views: FAIL $message"
}

# Check that every view is there before reading any
foreach level $levels {
  set files [list $handoff/$level.lef]
  foreach corner $corners {
    lappend files $handoff/${level}_$corner.lib
  }
  foreach file $files {
    if {![file readable $file]} {
      fail "$file is missing"
    }
  }
}
if {[llength $failures]} {
  puts "read_views FAIL: [llength $failures] views missing in $handoff"
  exit 1
}

# Read the technology, the cells and the SRAMs the top's abstract sits on
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_256x32 fakeram_256x128} {
  read_lef $platform/lef/$sram.lef
}

# Read each abstract once
set database [ord::get_db]
set units [[$database getTech] getDbUnitsPerMicron]
foreach level $levels {
  read_lef $handoff/$level.lef
  set master [$database findMaster $level]
  if {$master eq "NULL"} {
    fail "$handoff/$level.lef has no macro $level"
    continue
  }
  set signal_pins {}
  set supply_pins {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supply_pins [$term getName]
    } else {
      lappend signal_pins [$term getName]
    }
  }
  dict set lef_pins $level [lsort $signal_pins]

  # Hold the abstract to the die of the level's final layout
  set def [expr {[info exists ::env(HANDOFF_DEF_$level)] ? $::env(HANDOFF_DEF_$level) : "build/$level/6_final.def"}]
  set die {}
  set def_units $units
  if {[file readable $def]} {
    set file [open $def]
    while {[gets $file line] >= 0} {
      regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
      if {[regexp {^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> x0 y0 x1 y1]} {
        set die [lmap size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] {expr {$size * $units / $def_units}}]
        break
      }
    }
    close $file
  }
  if {$die eq {}} {
    fail "no DIEAREA in $def"
  } elseif {$die ne [list [$master getWidth] [$master getHeight]]} {
    fail [format "%s.lef is %.3f x %.3f um, the die in %s %.3f x %.3f um" $level \
      [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] \
      $def [expr {double([lindex $die 0]) / $units}] [expr {double([lindex $die 1]) / $units}]]
  }
  puts [format "read_views: %s.lef, class %s, %.3f x %.3f um, %d signal pins, supply pins %s" \
    $level [$master getType] [expr {double([$master getWidth]) / $units}] \
    [expr {double([$master getHeight]) / $units}] [llength $signal_pins] [join [lsort $supply_pins] {, }]]
}

# Read each Liberty once and count its pins and arcs
foreach level $levels {
  foreach corner $corners {
    set file $handoff/${level}_$corner.lib
    read_liberty $file
    set cells [get_lib_cells -quiet */$level]
    set cell {}
    foreach candidate $cells {
      if {[[$candidate liberty_library] name] eq "${level}_[string tolower $corner]"} {
        set cell $candidate
      }
    }
    if {$cell eq {}} {
      fail "$file has no cell $level in library ${level}_[string tolower $corner]"
      continue
    }
    set library [[$cell liberty_library] name]
    # Take a bus by its bits, as the abstract does
    set names [lmap port [get_lib_pins -quiet $library/$level/*] {get_name $port}]
    set buses [lsort -unique [lmap name $names {regexp -inline {^[^\[]+(?=\[)} $name}]]
    set ports [lmap name $names {expr {$name in $buses ? [continue] : $name}}]
    set roles {}
    foreach arc_set [$cell timing_arc_sets] {
      dict incr roles [$arc_set role]
    }
    set counts [lmap {role count} $roles {format "%s %d" $role $count}]
    puts "read_views: ${level}_$corner.lib, library $library, [llength $ports] pins, arcs: [join $counts {, }]"

    # Hold the Liberty's pins to the abstract's
    set missing [lmap pin [dict get $lef_pins $level] {expr {$pin in $ports ? [continue] : $pin}}]
    set extra [lmap pin $ports {expr {$pin in [dict get $lef_pins $level] ? [continue] : $pin}}]
    if {[llength $missing] || [llength $extra]} {
      fail "${level}_$corner.lib and $level.lef differ: [llength $missing] abstract pins not in the Liberty ([lrange $missing 0 4]), [llength $extra] Liberty pins not in the abstract ([lrange $extra 0 4])"
    }
    if {![dict exists $roles setup] || ![dict exists $roles hold] || ![dict exists $roles "Reg Clk to Q"]} {
      fail "${level}_$corner.lib lacks setup, hold or clock-to-output arcs"
    }

    # Find each promised arc by its pins and role
    if {[dict exists $promised $level]} {
      foreach arc [dict get $promised $level] {
        lassign $arc from to role
        set found 0
        foreach arc_set [$cell timing_arc_sets] {
          # Skip the clock tree path and pulse width arcs, which have no from pin
          set ends [list [$arc_set from] [$arc_set to]]
          if {"NULL" in $ends} {
            continue
          }
          if {[lmap end $ends {get_name $end}] eq [list $from $to] && [$arc_set role] eq $role} {
            incr found
          }
        }
        if {$found} {
          puts "read_views: ${level}_$corner.lib times $to from $from, $found $role arcs"
        } else {
          fail "${level}_$corner.lib has no $role arc from $from to $to"
        }
      }
    }
  }
}

# Link a netlist holding one copy of each level at the slow corner
file mkdir $out
set netlist [file join [pwd] $out readback.v]
set file [open $netlist w]
puts $file "module readback;"
foreach level $levels {
  puts $file "  $level u_$level ();"
}
puts $file "endmodule"
close $file
read_verilog $netlist
link_design readback
foreach level $levels {
  set instance [get_cells u_$level]
  puts "read_views: readback.v links u_$level to [get_name [get_lib_cells -of_objects $instance]] of [[[sta::sta_to_db_inst $instance] getMaster] getName]"
}

if {[llength $failures]} {
  puts "read_views FAIL: [llength $failures] problems in $handoff"
  exit 1
}
puts "read_views PASS: [llength $levels] abstracts and [expr {[llength $levels] * [llength $corners]}] Liberty views in $handoff"
