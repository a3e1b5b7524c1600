# Floorplan and scan check

set level $::env(CHECK_LEVEL)
set def $::env(CHECK_DEF)
puts "check: $level from $def"

# Read the views and the layout
source scripts/read_layout.tcl
read_level_layout $level $def

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $units}]
set die_height [expr {[$die dy] / $units}]
set failures 0

proc check {name ok detail} {
  global failures
  puts [format "check: %-4s %-24s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc um {value} {
  global units
  expr {$value / $units}
}

# Name the edge that a port's pin lies on
proc pin_edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  um [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

# Collect the ports that match a pattern but lie off their edge
proc misplaced {pattern edge} {
  global block
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match $pattern [$bterm getName]] && [pin_edge $bterm] ne $edge} {
      lappend wrong [$bterm getName]
    }
  }
  return $wrong
}

# Find the port of a candidate link, directly on the tile pin's net or
# through the one port buffer between them
proc link_port {net} {
  if {$net eq "NULL"} { return "" }
  if {[llength [$net getBTerms]]} { return [lindex [$net getBTerms] 0] }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]]} continue
    foreach other [$inst getITerms] {
      if {[$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL" || [$other getNet] eq $net} continue
      if {[llength [[$other getNet] getBTerms]]} { return [lindex [[$other getNet] getBTerms] 0] }
    }
  }
  return ""
}

# Find the port that drives a net through buffers and inverters, and how
# often the value is inverted on the way
proc source_port {net} {
  global sources
  if {[info exists sources($net)]} { return $sources($net) }
  set found {"" 0}
  if {[llength [$net getBTerms]]} {
    set found [list [[lindex [$net getBTerms] 0] getName] 0]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master -> kind]} {
        lassign [source_port [[$inst findITerm A] getNet]] port inversions
        set found [list $port [expr {$inversions + ($kind eq "INV")}]]
      } elseif {[string match ICG* $master]} {
        set found [source_port [[$inst findITerm CLK] getNet]]
      }
    }
  }
  set sources($net) $found
  return $found
}

# Cells, Vt and utilization
set cell_area 0.0
set cells 0
set slvt 0
set flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] in {CORE_SPACER}} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[string match SDF* [$master getName]]} { lappend flops $inst }
  if {[string match DFF* [$master getName]]} { incr plain_flops }
}
set core_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_area [expr {$core_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
check slvt_share [expr {$slvt <= 0.35 * $cells}] [format "%.1f%% of %d cells (limit 35%%)" [expr {100.0 * $slvt / $cells}] $cells]

# Scan flops, their enable and chain budget
check scan_flops [expr {$plain_flops == 0}] "[llength $flops] scan flops, $plain_flops without a scan twin"
set astray 0
set domains {}
foreach flop $flops {
  lassign [source_port [[$flop findITerm SE] getNet]] port inversions
  if {$port ne "scan_en" || $inversions % 2} { incr astray }
  dict incr domains [lindex [source_port [[$flop findITerm CLK] getNet]] 0]
}
check scan_enable [expr {$astray == 0}] "$astray flops take SE other than from scan_en, uninverted"

# Clock gates, each the cell of a clock_gate wrapper with scan_en as its test enable
set gates 0
set stray_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set name [string map {\\ {}} [$inst getName]]
  set net [[$inst findITerm SE] getNet]
  lassign [expr {$net eq "NULL" ? {"" 0} : [source_port $net]}] port inversions
  if {![string match *u_icg $name] || $port ne "scan_en" || $inversions % 2} { lappend stray_gates $name }
}
check clock_gates [expr {$gates > 0 && [llength $stray_gates] == 0}] \
  "$gates gates, [llength $stray_gates] outside a clock_gate wrapper or without scan_en as test enable [lrange $stray_gates 0 2]"
set chains [expr {$level eq "mde_tile" ? 16 : 32}]
set needed 0
dict for {clock count} $domains {
  incr needed [expr {($count + 399) / 400}]
}
check scan_chains [expr {$needed <= $chains}] "$domains need $needed chains of at most 400 flops, $chains available"

# Routing layers of the flow
set file [open flow/$level/place.tcl]
set settings [read $file]
close $file
set top_layer [expr {$level eq "mde_tile" ? "M6" : "M7"}]
regexp {set_routing_layers -signal (M\d)-(M\d)} $settings -> bottom top
check routing_layers [expr {[info exists top] && $top eq $top_layer}] "signals on [expr {[info exists top] ? "$bottom to $top" : "no setting"}], top layer $top_layer"

if {$level eq "mde_tile"} {

  # Size and fill
  set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
  check aspect_ratio [expr {$aspect <= 1.3}] [format "%.2f x %.2f um, %.2f (limit 1.3)" $die_width $die_height $aspect]
  check utilization [expr {$utilization >= 48.0 && $utilization <= 58.0}] [format "%.1f%% placed, 58%% once routed" $utilization]

  # Pin sides and lane order
  set north [misplaced cand* top]
  set south {}
  foreach pattern {bcast* cost* core_clk rst_n scan*} {
    lappend south {*}[misplaced $pattern bottom]
  }
  check candidate_pins [expr {[llength $north] == 0}] "[llength $north] off the north edge [lrange $north 0 3]"
  check spine_pins [expr {[llength $south] == 0}] "[llength $south] off the south edge [lrange $south 0 3]"
  set previous -1
  set ordered 1
  for {set lane 0} {$lane < 16} {incr lane} {
    set low [pin_x [$block findBTerm "cand_samples\[[expr {10 * $lane}]\]"]]
    set high [pin_x [$block findBTerm "bcast_jnd\[[expr {8 * $lane + 7}]\]"]]
    if {$low < $previous} { set ordered 0 }
    set previous [expr {max($low, $high)}]
  }
  check lane_order $ordered "candidate and broadcast pins rise with the lane"

  # Lanes as columns
  set column [expr {($die_width - 1.08) / 17}]
  set worst 0.0
  for {set lane 0} {$lane < 16} {incr lane} {
    set xs {}
    foreach flop $flops {
      set name [string map {\\ {}} [$flop getName]]
      if {[regexp {^u_bcast_fifo\.g_store\[\d+\]\.entry\[(\d+)\]} $name -> bit] &&
          ($bit < 160 ? $bit / 10 : ($bit - 160) / 8) == $lane} {
        lappend xs [um [lindex [$flop getLocation] 0]]
      }
    }
    if {![llength $xs]} {
      error "no FIFO store registers of lane $lane found"
    }
    set median [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
    set offset [expr {abs($median - (0.54 + ($lane + ($lane >= 8) + 0.5) * $column)) / $column}]
    set worst [expr {max($worst, $offset)}]
  }
  check lane_columns [expr {$worst <= 1.0}] [format "each lane's FIFO registers within %.2f columns of their own" $worst]

  # Supplies on M6
  set layers {}
  foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  check supply_pins [expr {[dict keys $layers] eq "M6"}] "supply pins on [dict keys $layers]"

  # A third of M6 for the top
  # Signals may take 1 - adjustment of what the straps leave, so the top
  # keeps adjustment x (1 - strap share) of the tracks in the densest band.
  regexp {set_global_routing_layer_adjustment M6 ([0-9.]+)} $settings -> adjustment
  set covered {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} { lappend covered [list [$box yMin] [$box yMax]] }
    }
  }
  foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} { lappend covered [list [$box yMin] [$box yMax]] }
    }
  }
  set pitch 0.064
  set window 5.4
  set densest 0.0
  for {set start 0.0} {$start + $window <= $die_height} {set start [expr {$start + 0.27}]} {
    set blocked 0
    for {set track [expr {$start + 0.016}]} {$track < $start + $window} {set track [expr {$track + $pitch}]} {
      foreach span $covered {
        if {$track + 0.056 > [um [lindex $span 0]] && $track - 0.056 < [um [lindex $span 1]]} {
          incr blocked
          break
        }
      }
    }
    set densest [expr {max($densest, $blocked / ($window / $pitch))}]
  }
  set free [expr {[info exists adjustment] ? $adjustment * (1 - $densest) : 0.0}]
  check m6_for_top [expr {$free >= 1.0 / 3}] [format "straps take %.0f%% of the densest band, %.0f%% of M6 stays free" [expr {100 * $densest}] [expr {100 * $free}]]

} else {

  # Tiles against the north and south edges behind an edge row, channels of at most 10 um
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "mde_tile"} { lappend tiles $inst }
    if {[string match fakeram* $master]} { lappend srams $inst }
  }
  set wrong {}
  set rows {}
  set edge_row 0.0
  foreach tile $tiles {
    set box [$tile getBBox]
    regexp {(\d+)$} [$tile getName] -> index
    if {$index < 4} {
      set gap [um [expr {[$die yMax] - [$box yMax]}]]
      if {[$tile getOrient] ne "R0" || $gap > 3.0} { lappend wrong [$tile getName] }
      dict lappend rows north [list [um [$box xMin]] [um [$box xMax]]]
    } else {
      set gap [um [expr {[$box yMin] - [$die yMin]}]]
      if {[$tile getOrient] ne "MX" || $gap > 3.0} { lappend wrong [$tile getName] }
      dict lappend rows south [list [um [$box xMin]] [um [$box xMax]]]
    }
    set edge_row [expr {max($edge_row, $gap)}]
  }
  check tile_rows [expr {[llength $tiles] == 8 && [llength $wrong] == 0}] \
    [format "%d tiles, edge rows of %.2f um (limit 3), out of place: %s" [llength $tiles] $edge_row $wrong]
  set tile_width [um [[[lindex $tiles 0] getBBox] getDX]]
  set die_area [expr {$die_width * $die_height}]
  check die_size [expr {$die_width <= 4 * $tile_width + 30.0 + 0.01 && $die_area <= 96700.0}] \
    [format "%.2f x %.2f um, %.0f um2 (limit 96700), four tiles of %.2f um and three channels across" \
      $die_width $die_height $die_area $tile_width]
  set widest 0.0
  dict for {row spans} $rows {
    set spans [lsort -real -index 0 $spans]
    for {set index 1} {$index < [llength $spans]} {incr index} {
      set widest [expr {max($widest, [lindex $spans $index 0] - [lindex $spans $index-1 1])}]
    }
  }
  check channels [expr {$widest <= 10.0}] [format "widest channel %.2f um (limit 10)" $widest]
  set spine [expr {$die_height - 2 * $edge_row - 2 * [um [[[lindex $tiles 0] getBBox] getDY]]}]
  check spine [expr {abs($spine - 110) <= 6}] [format "%.2f um high (about 110)" $spine]

  # SRAMs upright, facing the broadcast root or, for the above row, the west edge
  set centre [expr {$die_width / 2}]
  set wrong {}
  set west_end 0.0
  set middle_start $die_width
  foreach sram $srams {
    set box [$sram getBBox]
    set orient [$sram getOrient]
    set middle [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    if {[string match *above_buf* [$sram getName]]} {
      if {$orient ne "R0"} { lappend wrong [$sram getName] }
      set west_end [expr {max($west_end, [um [$box xMax]])}]
    } else {
      if {$orient ne [expr {$middle < $centre ? "MY" : "R0"}]} { lappend wrong [$sram getName] }
      set middle_start [expr {min($middle_start, [um [$box xMin]])}]
    }
  }
  check sram_orientation [expr {[llength $srams] == 15 && [llength $wrong] == 0}] "[llength $srams] SRAMs, facing away: $wrong"
  check sram_order [expr {$west_end < $middle_start}] [format "above row ends at %.1f um, the middle starts at %.1f um" $west_end $middle_start]

  # Keep-outs: no cell over a macro or within its halo
  set inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro [concat $tiles $srams] {
      set halo [expr {[lsearch $srams $macro] >= 0 ? round(1.0 * $units) : 0}]
      set other [$macro getBBox]
      if {[$box xMax] > [$other xMin] - $halo && [$box xMin] < [$other xMax] + $halo &&
          [$box yMax] > [$other yMin] - $halo && [$box yMin] < [$other yMax] + $halo} {
        incr inside
        break
      }
    }
  }
  check keep_outs [expr {$inside == 0}] "$inside cells on a tile or within 1 um of an SRAM"

  # Pin sides, and candidate links straight over the tile pins
  set wrong {}
  foreach {pattern edge} {cand0* top cand1* top cand2* top cand3* top cand4* bottom cand5* bottom cand6* bottom cand7* bottom
                          src* left dec* left above* left core_* left scan* left ahb* right} {
    lappend wrong {*}[misplaced $pattern $edge]
  }
  check pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] off their edge [lrange $wrong 0 3]"
  set astray 0
  set links 0
  set pins 0
  foreach tile $tiles {
    foreach iterm [$tile getITerms] {
      if {![string match cand* [[$iterm getMTerm] getName]]} continue
      incr pins
      set port [link_port [$iterm getNet]]
      if {$port eq ""} continue
      incr links
      set box [$iterm getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
      if {abs([pin_x $port] - $x) > 0.05} { incr astray }
    }
  }
  check straight_links [expr {$links == $pins && $astray == 0}] "$links of $pins tile pins linked to a port, $astray not straight under it"
  puts [format "check: utilization of the spine rows %.1f%%" $utilization]
}

if {$failures} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all checks passed"
