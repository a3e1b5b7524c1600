# Spare clusters and revision tie pairs

# Cells of a spare cluster, in the order they are laid out
set spare_kinds {
  dff  SDFHx1  2
  inv  INVx1   4
  buf  BUFx2   2
  nand NAND2x1 4
  nor  NOR2x1  4
  aoi  AOI22x1 2
  oai  OAI22x1 2
  xor  XOR2x1  2
  tie  TIELOx1 1
}

# Clusters of each level: name, registers, clusters, clock
# A tile region takes the registers that no region above it took, and its two
# clusters go to the quarters that the regions' registers fill best. A top
# unit's registers are cut into one group a cluster. A port group is found
# from the registers behind its output ports.
set spare_plan(mde_tile) {
  lanes      g_lane*        2 core_clk
  adder_tree u_adder_tree*  2 core_clk
  fifo       u_bcast_fifo*  2 core_clk
  control    *              2 core_clk
}
set spare_plan(mde_top) {
  src_buf    u_src_buf.*    3 core_clk
  jnd_build  u_jnd_build.*  4 core_clk
  bcast      u_bcast.*      3 core_clk
  select     u_select.*     4 core_clk
  above_buf  u_above_buf.*  3 core_clk
  cfg_core   u_cfg_core.*   2 core_clk
  cfg_ahb    u_cfg_ahb.*    3 ahb_clk
  west       port:dec_*     1 core_clk
  east       port:ahb_*     1 ahb_clk
}

# Largest distance from a cluster's centre to the nearest register of its unit, um
set spare_reach(mde_tile) 5.0
set spare_reach(mde_top) 10.0

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc centre_of {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [inst_centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Return the register of a list nearest a point, with its distance
proc nearest_register {flops x y} {
  set best {}
  foreach flop $flops {
    lassign [inst_centre $flop] fx fy
    set distance [expr {hypot($fx - $x, $fy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $flop $distance]
    }
  }
  return $best
}

# Sort the scan flops into the units of a plan, spare flops aside
# Each flop goes to the first unit whose pattern it matches.
proc spare_units {plan} {
  set block [ord::get_db_block]
  set units {}
  set patterns {}
  foreach {name selector count clock} $plan {
    dict set units $name {}
    if {[string match port:* $selector]} {
      dict set units $name [port_registers [string range $selector 5 end]]
    } else {
      lappend patterns $name $selector
    }
  }
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set name [plain_name $inst]
    foreach {unit pattern} $patterns {
      if {[string match $pattern $name]} {
        dict lappend units $unit $inst
        break
      }
    }
  }
  dict for {unit flops} $units {
    if {![llength $flops]} {
      error "spares: no registers found for $unit"
    }
  }
  return $units
}

# Find the registers that drive output ports through buffers and inverters
proc port_registers {pattern} {
  set flops {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match $pattern [$bterm getName]]} continue
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "NULL"} break
      set master [[$driver getMaster] getName]
      if {[string match SDF* $master]} {
        lappend flops $driver
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  lsort -unique $flops
}

# Find the net on which a clock's ungated registers sit
proc free_clock_net {port} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    dict incr counts $net
  }
  set best NULL
  set most 0
  dict for {net count} $counts {
    if {$count > $most && [driving_port $net] eq $port && ![behind_clock_gate $net]} {
      set best $net
      set most $count
    }
  }
  if {$best eq "NULL"} {
    error "spares: no ungated registers on $port"
  }
  return $best
}

# Find the net that most scan flops take their enable from
proc scan_enable_net {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict incr counts [[$inst findITerm SE] getNet]
    }
  }
  lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0
}

# Create the cells of one cluster and wire them
# Every input is tied low. The flops clock on the free-running net, take the
# scan enable and loop SI to their own QN until the chains are stitched.
proc build_spare_cluster {cluster clock_net enable_net} {
  global spare_kinds
  set db [ord::get_db]
  set block [ord::get_db_block]
  set low [odb::dbNet_create $block spare_${cluster}_low]
  set cells {}
  foreach {kind cell count} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      set name [expr {$kind eq "tie" ? "spare_${cluster}_tie" : "spare_${cluster}_$kind$index"}]
      set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] $name]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] eq "POWER"} {
          $iterm connect [$block findNet VDD]
        } elseif {[$iterm getSigType] eq "GROUND"} {
          $iterm connect [$block findNet VSS]
        } elseif {$kind eq "tie"} {
          $iterm connect $low
        } elseif {$kind eq "dff"} {
          switch $pin {
            CLK { $iterm connect $clock_net }
            D { $iterm connect $low }
            SE { $iterm connect $enable_net }
          }
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      if {$kind eq "dff"} {
        set loop [odb::dbNet_create $block ${name}_loop]
        [$inst findITerm QN] connect $loop
        [$inst findITerm SI] connect $loop
      }
      lappend cells $inst
    }
  }

  # Keep every cell but the flops, and the tie net
  set kept {}
  foreach inst $cells {
    if {![string match SDF* [[$inst getMaster] getName]]} { lappend kept [$inst getName] }
  }
  set_dont_touch [get_cells $kept]
  set_dont_touch [get_nets [$low getName]]
  return $cells
}

# Lay cells out in four rows about a point, on the nearest rows that hold them
# Detailed placement moves them onto free sites later.
proc lay_out_cluster {cells x y} {
  set block [ord::get_db_block]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set span [expr {$width / 4 + [[[lindex $cells 0] getMaster] getWidth]}]

  # Pick the four row levels nearest the point with room for a quarter of the cells
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $span} continue
    set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    lappend candidates [list [expr {hypot($dx, $dy)}] $row]
  }
  set levels {}
  foreach candidate [lsort -real -index 0 $candidates] {
    set row [lindex $candidate 1]
    set level [[$row getBBox] yMin]
    if {[dict exists $levels $level]} continue
    dict set levels $level $row
    if {[dict size $levels] == 4} break
  }

  # Fill the levels from the lowest up, each about a quarter of the width
  set queue $cells
  foreach level [lsort -integer [dict keys $levels]] {
    set row [dict get $levels $level]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set start [expr {max([$box xMin], min(round($x - $span / 2.0), [$box xMax] - $span))}]
    set start [expr {[$box xMin] + ($start - [$box xMin]) / $site * $site}]
    set filled 0
    while {[llength $queue] && $filled < $width / 4} {
      set inst [lindex $queue 0]
      set queue [lrange $queue 1 end]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$start + $filled}] $level
      $inst setPlacementStatus PLACED
      incr filled [[$inst getMaster] getWidth]
    }
  }
  if {[llength $queue]} {
    error "spares: no rows with room near [microns $x] [microns $y] um"
  }
}

# Add one cluster beside the register of a group nearest its centroid
proc add_spare_cluster {cluster unit group unit_flops clock_net enable_net} {
  if {![llength $group]} {
    error "spares: no registers of $unit for $cluster"
  }
  lassign [centre_of $group] x y
  lassign [nearest_register $group $x $y] anchor
  lassign [inst_centre $anchor] x y
  set cells [build_spare_cluster $cluster $clock_net $enable_net]
  lay_out_cluster $cells $x $y
  lassign [centre_of $cells] x y
  lassign [nearest_register $unit_flops $x $y] nearest distance
  puts [format "spares: %-12s %-10s %5d of %5d registers, at %7.2f %7.2f um, %.2f um from %s" \
    $cluster $unit [llength $group] [llength $unit_flops] [microns $x] [microns $y] [microns $distance] [plain_name $nearest]]
}

# Count each unit's registers in each quarter of the die: south-west, south-east, north-west, north-east
proc quarter_counts {units} {
  set die [[ord::get_db_block] getDieArea]
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set counts {}
  dict for {unit flops} $units {
    set row {0 0 0 0}
    foreach flop $flops {
      lassign [inst_centre $flop] x y
      set quarter [expr {($x >= $middle_x) + 2 * ($y >= $middle_y)}]
      lset row $quarter [expr {[lindex $row $quarter] + 1}]
    }
    dict set counts $unit $row
  }
  return $counts
}

proc in_quarter {flops quarter} {
  set die [[ord::get_db_block] getDieArea]
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set inside {}
  foreach flop $flops {
    lassign [inst_centre $flop] x y
    if {($x >= $middle_x) + 2 * ($y >= $middle_y) == $quarter} { lappend inside $flop }
  }
  return $inside
}

# Give each unit two distinct quarters, two clusters a quarter, covering the most registers
# Each unit scores the share of its own registers that its quarters hold, or
# the FIFO store's bulk would take both clusters of the small adder tree.
# Returns the best score and the quarter pairs in the order of the units.
proc best_quarters {counts units load} {
  if {![llength $units]} {
    return {0.0 {}}
  }
  set unit [lindex $units 0]
  set best {-1.0 {}}
  foreach pair {{0 1} {0 2} {0 3} {1 2} {1 3} {2 3}} {
    lassign $pair first second
    if {[lindex $load $first] >= 2 || [lindex $load $second] >= 2} continue
    set next $load
    lset next $first [expr {[lindex $load $first] + 1}]
    lset next $second [expr {[lindex $load $second] + 1}]
    lassign [best_quarters $counts [lrange $units 1 end] $next] score rest
    if {$score < 0} continue
    set row [dict get $counts $unit]
    set score [expr {$score + double([lindex $row $first] + [lindex $row $second]) / [tcl::mathop::+ {*}$row]}]
    if {$score > [lindex $best 0]} {
      set best [list $score [concat [list $pair] $rest]]
    }
  }
  return $best
}

# Add two clusters for each region of the plan, two in each quarter of the die
proc place_spares_by_quarter {plan} {
  set units [spare_units $plan]
  set counts [quarter_counts $units]
  set enable_net [scan_enable_net]
  set names {south-west south-east north-west north-east}
  set total 0
  dict for {unit row} $counts {
    puts "spares: $unit registers by quarter, [join [lmap name $names count $row {format "%s %d" $name $count}] {, }]"
    incr total [tcl::mathop::+ {*}$row]
  }
  lassign [best_quarters $counts [dict keys $units] {0 0 0 0}] share pairs
  set covered 0
  foreach row [dict values $counts] pair $pairs {
    incr covered [expr {[lindex $row [lindex $pair 0]] + [lindex $row [lindex $pair 1]]}]
  }
  puts [format "spares: the chosen quarters hold %d of %d registers, a mean share of %.0f%%" \
    $covered $total [expr {100.0 * $share / [dict size $counts]}]]
  foreach {unit selector count clock} $plan pair $pairs {
    set clock_net [free_clock_net $clock]
    set flops [dict get $units $unit]
    foreach quarter $pair index {0 1} {
      puts "spares: ${unit}_$index in the [lindex $names $quarter] quarter"
      add_spare_cluster ${unit}_$index $unit [in_quarter $flops $quarter] $flops $clock_net $enable_net
    }
  }
}

# Cut registers into groups of equal count along their longer spread
proc split_registers {flops count} {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [inst_centre $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -real -index 0 [lmap flop $flops x $xs y $ys {list [expr {$axis ? $y : $x}] $flop}]]
  set size [expr {([llength $keyed] + $count - 1) / $count}]
  set groups {}
  for {set index 0} {$index < $count} {incr index} {
    lappend groups [lmap entry [lrange $keyed [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] {lindex $entry 1}]
  }
  return $groups
}

# Add the clusters of each unit of the plan, one a group of its registers
proc place_spares_by_group {plan} {
  set units [spare_units $plan]
  set enable_net [scan_enable_net]
  foreach {unit selector count clock} $plan {
    set clock_net [free_clock_net $clock]
    set flops [dict get $units $unit]
    set index 0
    foreach group [split_registers $flops $count] {
      add_spare_cluster ${unit}_$index $unit $group $flops $clock_net $enable_net
      incr index
    }
  }
}

# Walk a clock pin back to its port through buffers and inverters
# Returns the port, or nothing where a gate or other cell stands in the way,
# and the cells passed from the pin back.
proc clock_source {iterm} {
  set net [$iterm getNet]
  set cells {}
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $cells]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "NULL"} break
    lappend cells $driver
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  list "" $cells
}

# Check every cluster of a level: its cells and wiring, its place beside its
# unit and its flops' clocks, which behind a built tree must come from a buffer
proc check_spares {level stage tree} {
  global spare_plan spare_kinds spare_reach
  set block [ord::get_db_block]
  set units [spare_units $spare_plan($level)]
  set faults {}
  set clusters 0
  set total 0
  foreach {unit selector count clock} $spare_plan($level) {
    for {set index 0} {$index < $count} {incr index} {
      set cluster ${unit}_$index
      set low [$block findNet spare_${cluster}_low]
      set cells {}
      foreach {kind cell number} $spare_kinds {
        for {set item 0} {$item < $number} {incr item} {
          set name [expr {$kind eq "tie" ? "spare_${cluster}_tie" : "spare_${cluster}_$kind$item"}]
          set inst [$block findInst $name]
          if {$inst eq "NULL"} {
            lappend faults "$name is missing"
            continue
          }
          lappend cells $inst
          # Let repair size the flops, which drive their chains' next hops
          set master [[$inst getMaster] getName]
          if {$kind eq "dff" && [regexp {^SDFHx[123]_ASAP7_75t_(R|L|SL)$} $master]} {
            if {$master ne "${cell}_ASAP7_75t_R"} {
              puts "spares: $name sized to $master by repair"
            }
          } elseif {$master ne "${cell}_ASAP7_75t_R"} {
            lappend faults "$name is a $master"
          }
          if {$kind ne "dff" && ![$inst isDoNotTouch]} {
            lappend faults "$name is not dont_touch"
          }

          # Check that every tied input is on the cluster's tie net
          foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set tied [expr {$kind eq "tie" || ($kind eq "dff" ? $pin eq "D" : [$iterm isInputSignal])}]
            if {$tied && ($low eq "NULL" || [$iterm getNet] ne $low)} {
              lappend faults "$name/$pin is not on spare_${cluster}_low"
            }
          }

          # Walk the clock back to its port
          if {$kind eq "dff"} {
            lassign [clock_source [$inst findITerm CLK]] port path
            set driver [expr {[llength $path] ? [lindex $path 0] : "NULL"}]
            if {$port ne $clock} {
              lappend faults "$name/CLK does not reach $clock through buffers alone"
            } elseif {$tree && ($driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]])} {
              lappend faults "$name/CLK is not driven by a tree buffer"
            }
            set from [expr {$driver eq "NULL" ? "the port" : "[plain_name $driver] ([[$driver getMaster] getName])"}]
            puts "spares: $name/CLK from $from, [llength $path] cells back to $port"
          }
        }
      }
      if {![llength $cells]} continue
      incr clusters
      incr total [llength $cells]

      # Measure the cluster's centre from the nearest register of its unit
      lassign [centre_of $cells] x y
      lassign [nearest_register [dict get $units $unit] $x $y] nearest distance
      set distance [microns $distance]
      puts [format "spares: %s %-12s %-10s at %7.2f %7.2f um, %.2f um from %s" \
        $stage $cluster $unit [microns $x] [microns $y] $distance [plain_name $nearest]]
      if {$distance > $spare_reach($level)} {
        lappend faults [format "%s lies %.2f um from its unit, over %.1f um" $cluster $distance $spare_reach($level)]
      }
    }
  }
  puts "spares: $stage $clusters clusters of $total cells"
  if {[llength $faults]} {
    puts "spares: [join $faults "\nspares: "]"
    error "spares: [llength $faults] faults in the spare clusters, such as [lindex $faults 0]"
  }
}

# Revision tie pairs

# Find the revision tie pairs under a pattern, as name, high cell and low cell
proc revision_pairs {pattern} {
  set block [ord::get_db_block]
  set pairs {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![string match $pattern.u_high $name]} continue
    set low [$block findInst "[string range [$inst getName] 0 end-7].u_low"]
    if {$low eq "NULL"} {
      error "spares: $name has no u_low beside it"
    }
    lappend pairs [list [string range $name 0 end-7] $inst $low]
  }
  if {![llength $pairs]} {
    error "spares: no revision tie pairs match $pattern"
  }
  lsort -dictionary -index 0 $pairs
}

# Tell which cell of a pair drives a load, and return it, its net and the loads
proc pair_connection {high low} {
  set found {}
  foreach tie [list $high $low] {
    foreach iterm [$tie getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set loads {}
      foreach other [[$iterm getNet] getITerms] {
        if {[$other getInst] ne $tie} { lappend loads [$other getInst] }
      }
      if {[llength $loads]} {
        lappend found [list $tie [$iterm getNet] $loads]
      }
    }
  }
  if {[llength $found] != 1} {
    error "spares: [plain_name $high] and its twin drive [llength $found] loaded nets, not one"
  }
  lindex $found 0
}

# Turn a shape of a cell's master into the layout, for the orientations of rows and their flips
proc cell_shape {inst shape} {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set xlo [$shape xMin]
  set xhi [$shape xMax]
  set ylo [$shape yMin]
  set yhi [$shape yMax]
  switch [$inst getOrient] {
    R0 {}
    MX { lassign [list [expr {$height - $yhi}] [expr {$height - $ylo}]] ylo yhi }
    MY { lassign [list [expr {$width - $xhi}] [expr {$width - $xlo}]] xlo xhi }
    R180 {
      lassign [list [expr {$height - $yhi}] [expr {$height - $ylo}]] ylo yhi
      lassign [list [expr {$width - $xhi}] [expr {$width - $xlo}]] xlo xhi
    }
    default { error "spares: [plain_name $inst] is turned [$inst getOrient]" }
  }
  list [expr {$x + $xlo}] [expr {$y + $ylo}] [expr {$x + $xhi}] [expr {$y + $yhi}]
}

# Give the box of a cell's pin shapes on a layer
proc pin_box {inst pin layer} {
  set box {}
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $layer} continue
      lassign [cell_shape $inst $shape] xlo ylo xhi yhi
      if {[llength $box]} {
        lassign $box bxlo bylo bxhi byhi
        set xlo [expr {min($xlo, $bxlo)}]
        set ylo [expr {min($ylo, $bylo)}]
        set xhi [expr {max($xhi, $bxhi)}]
        set yhi [expr {max($yhi, $byhi)}]
      }
      set box [list $xlo $ylo $xhi $yhi]
    }
  }
  return $box
}

# Find the tallest M1 shape of a pin
proc pin_bar {inst pin} {
  set bar {}
  set tallest 0
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "M1" && [$shape getDY] > $tallest} {
        set tallest [$shape getDY]
        set bar [cell_shape $inst $shape]
      }
    }
  }
  return $bar
}

# Take windows out of a box, leaving the rectangles around them
proc cut_windows {box windows} {
  set pieces [list $box]
  foreach window $windows {
    lassign $window wxlo wylo wxhi wyhi
    set next {}
    foreach piece $pieces {
      lassign $piece xlo ylo xhi yhi
      if {$wxlo >= $xhi || $wxhi <= $xlo || $wylo >= $yhi || $wyhi <= $ylo} {
        lappend next $piece
        continue
      }
      if {$wxlo > $xlo} { lappend next [list $xlo $ylo $wxlo $yhi] }
      if {$wxhi < $xhi} { lappend next [list $wxhi $ylo $xhi $yhi] }
      set left [expr {max($xlo, $wxlo)}]
      set right [expr {min($xhi, $wxhi)}]
      if {$wylo > $ylo} { lappend next [list $left $ylo $right $wylo] }
      if {$wyhi < $yhi} { lappend next [list $left $wyhi $right $yhi] }
    }
    set pieces $next
  }
  return $pieces
}

# Find the free sites nearest a point for a pair of cells of the given width
# Fixed cells and the pairs placed before are kept clear of.
proc free_pair_site {x y width fixed} {
  set block [ord::get_db_block]
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $width} continue
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + round(($x - $width / 2.0 - [$box xMin]) / double($site)) * $site}]
    set start [expr {max([$box xMin], min($start, [$box xMax] - $width))}]
    set dx [expr {$start + $width / 2.0 - $x}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0 - $y}]
    lappend candidates [list [expr {hypot($dx, $dy)}] $row $start]
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance row start
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    for {set step 0} {$step < 200} {incr step} {
      set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
      set left [expr {$start + $offset}]
      if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
      set clear 1
      foreach other $fixed {
        lassign $other oxlo oylo oxhi oyhi
        if {$oxlo < $left + $width && $oxhi > $left && $oylo < [$box yMax] && $oyhi > [$box yMin]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $row $left]
      }
    }
  }
  error "spares: no free sites for a pair near [microns $x] [microns $y] um"
}

# Place each revision tie pair abutted and fixed beside the cell that it drives
# Both cells and the connected net are kept, and M1 and M2 over the pair are
# blocked to other nets but for the output pins and the M2 track that joins
# them. A metal change can then move the connection from one cell to the
# other along that track without moving another net.
proc place_revision_pairs {pattern} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set m2_tracks [[$block findTrackGrid [$tech findLayer M2]] getGridY]
  set m3_tracks [[$block findTrackGrid [$tech findLayer M3]] getGridX]

  foreach pair [revision_pairs $pattern] {
    lassign $pair name high low
    lassign [pair_connection $high $low] tie net loads
    lassign [centre_of $loads] x y
    set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]

    # Put the pair on free sites beside its load and fix it
    # The second cell is flipped, so that both output pins lie near the
    # middle of the pair and their vias stay clear of the neighbours' wires.
    lassign [free_pair_site $x $y $width $fixed] row left
    set bottom [[$row getBBox] yMin]
    set flipped [dict get {R0 MY MX R180} [$row getOrient]]
    foreach inst [list $high $low] orient [list [$row getOrient] $flipped] {
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      set left [expr {$left + [[$inst getMaster] getWidth]}]
    }
    set footprint [list [lindex [$high getLocation] 0] $bottom $left [expr {$bottom + [[$high getMaster] getHeight]}]]
    lappend fixed $footprint

    # Put each load on the free sites nearest the pair and fix it too
    # A movable load is legalized off the pair's sites and then moves with
    # every repair after it, so it could end up farther from the tie's pin
    # than a metal change of the bit can reach.
    lassign [centre_of [list $high $low]] pair_x pair_y
    set loads [lsort -unique $loads]
    foreach load $loads {
      set load_width [[$load getMaster] getWidth]
      lassign [free_pair_site $pair_x $pair_y $load_width $fixed] load_row load_left
      set load_bottom [[$load_row getBBox] yMin]
      $load setOrient [$load_row getOrient]
      $load setLocation $load_left $load_bottom
      $load setPlacementStatus FIRM
      lappend fixed [list $load_left $load_bottom [expr {$load_left + $load_width}] [expr {$load_bottom + [[$load getMaster] getHeight]}]]
    }

    # Keep both cells, their loads and the connected net
    set_dont_touch [get_cells [lmap inst [list $high $low {*}$loads] {$inst getName}]]
    set_dont_touch [get_nets [$net getName]]

    # Block M1 and M2 over the pair but for its output pins and one M2 track
    # The M1 windows hold the pins' shapes and their spacing. The M2 window is
    # the track that crosses both pins, from the via's landing on one pin to
    # the other's and on to the nearest M3 tracks, with the spacing around it.
    # A flip then moves the bit's via along that track alone.
    set windows {M1 {} M2 {}}
    set centres {}
    foreach inst [list $high $low] pin {H L} {
      set spacing [[$tech findLayer M1] getSpacing]
      lassign [pin_box $inst $pin M1] xlo ylo xhi yhi
      dict lappend windows M1 [list [expr {$xlo - $spacing}] [expr {$ylo - $spacing}] [expr {$xhi + $spacing}] [expr {$yhi + $spacing}]]

      lassign [pin_bar $inst $pin] bxlo bylo bxhi byhi
      lappend centres [list [expr {($bxlo + $bxhi) / 2}] [expr {($bylo + $byhi) / 2}]]
    }
    set centre_y [expr {([lindex $centres 0 1] + [lindex $centres 1 1]) / 2}]
    set track_y [lindex [lsort -real -index 1 [lmap track $m2_tracks {list $track [expr {abs($track - $centre_y)}]}]] 0 0]
    set ends {}
    foreach centre $centres {
      set centre_x [lindex $centre 0]
      lappend ends $centre_x [lindex [lsort -real -index 1 [lmap track $m3_tracks {list $track [expr {abs($track - $centre_x)}]}]] 0 0]
    }
    set spacing [[$tech findLayer M2] getSpacing]
    set wire [[$tech findLayer M2] getWidth]
    set reach [expr {2 * $wire + $spacing}]
    set west [expr {[tcl::mathfunc::min {*}$ends] - $reach}]
    set east [expr {[tcl::mathfunc::max {*}$ends] + $reach}]
    dict lappend windows M2 [list $west [expr {$track_y - $spacing - $wire / 2}] $east [expr {$track_y + $spacing + $wire / 2}]]

    # Keep each layer's spacing clear at both ends of the pair, where a
    # neighbour's pin can take its via right at the cell edge
    set pieces 0
    dict for {layer list} $windows {
      lassign $footprint xlo ylo xhi yhi
      set spacing [[$tech findLayer $layer] getSpacing]
      foreach piece [cut_windows [list [expr {$xlo + $spacing}] $ylo [expr {$xhi - $spacing}] $yhi] $list] {
        odb::dbObstruction_create $block [$tech findLayer $layer] {*}$piece
        incr pieces
      }
    }

    lassign [centre_of $loads] load_x load_y
    lassign [centre_of [list $high $low]] pair_x pair_y
    puts [format "spares: %s at %.3f %.3f um, %s drives %s, %d obstructions, %.2f um from %s (%s)" \
      $name [microns [lindex $footprint 0]] [microns $bottom] [plain_name $tie] [$net getName] $pieces \
      [microns [expr {hypot($pair_x - $load_x, $pair_y - $load_y)}]] [plain_name [lindex $loads 0]] [[[lindex $loads 0] getMaster] getName]]
  }
}

# Give the boxes of a net's wires and vias on some layers, as {layer xlo ylo xhi yhi}
proc wire_boxes {net layers} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $layers} {
          lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    } elseif {[[$shape getTechLayer] getName] in $layers} {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

proc boxes_touch {a b} {
  lassign $a axlo aylo axhi ayhi
  lassign $b bxlo bylo bxhi byhi
  expr {$axlo < $bxhi && $bxlo < $axhi && $aylo < $byhi && $bylo < $ayhi}
}

# Check each revision tie pair: kept, abutted and fixed in one row, M1 and M2
# blocked over it, and once routed, its connected pin reached by a via of its
# own net and no other net's wire on M1 or M2 over it
proc check_revision_pairs {pattern stage routed} {
  set block [ord::get_db_block]
  set faults {}
  set footprints {}
  set pairs [revision_pairs $pattern]
  foreach pair $pairs {
    lassign $pair name high low
    lassign [pair_connection $high $low] tie net loads
    foreach inst [list $high $low] cell {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R} {
      if {[[$inst getMaster] getName] ne $cell} {
        lappend faults "[plain_name $inst] is a [[$inst getMaster] getName]"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED} || ![$inst isDoNotTouch]} {
        lappend faults "[plain_name $inst] is not fixed and dont_touch"
      }
    }
    if {![$net isDoNotTouch]} {
      lappend faults "[$net getName] is not dont_touch"
    }

    # Check that the two cells abut in one row
    set one [$high getBBox]
    set two [$low getBBox]
    if {[$one yMin] != [$two yMin] || ([$one xMax] != [$two xMin] && [$two xMax] != [$one xMin])} {
      lappend faults "$name is not abutted in one row"
    }
    set footprint [list [expr {min([$one xMin], [$two xMin])}] [$one yMin] [expr {max([$one xMax], [$two xMax])}] [$one yMax]]
    lappend footprints [list $name $net $footprint]

    # Check the obstructions over the pair
    foreach layer {M1 M2} {
      set pieces 0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer &&
            [boxes_touch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $footprint]} {
          incr pieces
        }
      }
      if {!$pieces} {
        lappend faults "$name has no $layer obstruction"
      }
    }

    # Check that a via of the connected net lands on the connected pin
    set pin [expr {$tie eq $high ? "H" : "L"}]
    if {$routed} {
      set reached 0
      foreach box [wire_boxes $net M1] {
        if {[boxes_touch [lrange $box 1 end] [pin_box $tie $pin M1]]} { set reached 1 }
      }
      if {!$reached} {
        lappend faults "$name/$pin is not reached by [$net getName]"
      }
    }

    lassign [centre_of $loads] load_x load_y
    lassign [centre_of [list $high $low]] x y
    puts [format "spares: %s %s at %.3f %.3f um, %s on %s, %.2f um from %s (%s)" $stage $name \
      [microns [lindex $footprint 0]] [microns [lindex $footprint 1]] [plain_name $tie]/$pin [$net getName] \
      [microns [expr {hypot($x - $load_x, $y - $load_y)}]] [plain_name [lindex $loads 0]] [[[lindex $loads 0] getMaster] getName]]
  }

  # Look for other nets' wires on M1 and M2 over the pairs
  if {$routed} {
    set crossings 0
    foreach other [$block getNets] {
      foreach box [wire_boxes $other {M1 M2}] {
        foreach entry $footprints {
          lassign $entry name net footprint
          if {$other ne $net && [boxes_touch [lrange $box 1 end] $footprint]} {
            lappend faults "[$other getName] has a [lindex $box 0] wire over $name"
            incr crossings
          }
        }
      }
    }
    puts "spares: $stage $crossings wires of other nets on M1 and M2 over the pairs"
  }
  puts "spares: $stage [llength $pairs] revision tie pairs"
  if {[llength $faults]} {
    puts "spares: [join $faults "\nspares: "]"
    error "spares: [llength $faults] faults in the revision tie pairs, such as [lindex $faults 0]"
  }
}
