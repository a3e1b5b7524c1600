# Engine top power grid

source flow/mde_top/setup.tcl
load_stage 2_floorplan

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails, spine straps and the edge rows' straps
# M6 runs both nets 2.7 um apart over the spine. The edge rows under the
# candidate ports get one M6 pair each, which the M7 straps feed. The M5 pitch
# is a 36th of the tile pitch, so every tile's edge row sees the same straps,
# and the fences below keep them off the tile's candidate pins.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] yMax] / double($units)}]
set tile_pitch [expr {([lindex [[$block findInst u_tile1] getLocation] 0] - [lindex [[$block findInst u_tile0] getLocation] 0]) / double($units)}]
set m5_pitch [expr {round($tile_pitch / 36 * 1000) / 1000.0}]
define_pdn_grid -name core -pins M9
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 2.364
add_pdn_stripe -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 2.7
add_pdn_stripe -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {$height - 2 * 0.9 - 0.672}] -offset 0.9 -number_of_straps 2

# Straps from the bumps down to the spine
# M8 and M9 carry each net every 6 um, so each 16 um bump landing covers at
# least two straps of its own net wherever the 50 um checkerboard puts it. M7
# carries each net every 2.7 um to feed the tiles' M6 pins, because the deck
# allows no M7 strap wider than 0.64 um. The vertical M7 and M9 run on over
# the tiles.
add_pdn_stripe -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 1.2 -extend_to_boundary
add_pdn_stripe -layer M8 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 1.0
add_pdn_stripe -layer M9 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 1.0 -extend_to_boundary

# Space the via cuts above M6 as the rule deck needs
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# Tiles, with M8 straps of their own under the bumps and M7 onto their M6 pins
define_pdn_grid -name tiles -macro -cells {mde_tile} -halo 0
add_pdn_stripe -grid tiles -layer M8 -width 1.9 -spacing 1.1 -pitch 6.0 -offset 1.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid tiles -layers {M7 M8}
add_pdn_connect -grid tiles -layers {M8 M9} -cut_pitch 0.114

# SRAMs, an M5 grid over their M4 pins joined to the spine's M6
define_pdn_grid -name srams -macro -cells {fakeram.*} -halo 1
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Fence the tiles and the candidate pin columns while the grid is drawn
# The spine's M5 and M6 stay off the tiles, whose abstract shows only their
# own shapes, and the edge rows' M5 straps stay clear of every candidate pin
# so that each link runs straight from its port to its buffer and tile pin.
set fences {}
set m5 [[ord::get_db_tech] findLayer M5]
set m6 [[ord::get_db_tech] findLayer M6]
set halo [expr {round(0.1 * $units)}]
set clear [expr {round(0.15 * $units)}]
set top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mde_tile"} continue
  set box [$inst getBBox]
  foreach layer [list $m5 $m6] {
    lappend fences [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach iterm [$inst getITerms] {
    if {![string match cand* [[$iterm getMTerm] getName]]} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$inst getOrient] eq "R0"} {
      lappend fences [odb::dbObstruction_create $block $m5 [expr {$x - $clear}] [$box yMax] [expr {$x + $clear}] $top]
    } else {
      lappend fences [odb::dbObstruction_create $block $m5 [expr {$x - $clear}] 0 [expr {$x + $clear}] [$box yMin]]
    }
  }
}
foreach port [$block getBTerms] {
  if {![string match cand* [$port getName]]} continue
  set pin [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {[$pin yMin] > 0 ? [$pin yMax] - round(3.0 * $units) : 0}]
  lappend fences [odb::dbObstruction_create $block $m5 [expr {$x - $clear}] $y [expr {$x + $clear}] [expr {$y + round(3.0 * $units)}]]
}

pdngen

# Take off the V6 rows that the tiles' grid puts on the edges of a strap beside a tile
# A spine strap within half a micron of a north tile's edge gets a single row
# of cuts on each of its edges from the tiles' grid, 8 nm from its own cuts,
# which breaks the cut spacing rule. The strap keeps its own vias.
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mde_tile"} { lappend tile_boxes [$inst getBBox] }
}
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || ![string match via6_7_*_48_1_* [[$box getBlockVia] getName]]} continue
      lassign [$box getViaXY] x y
      set inside 0
      foreach tile $tile_boxes {
        if {$x >= [$tile xMin] && $x <= [$tile xMax] && $y >= [$tile yMin] && $y <= [$tile yMax]} { set inside 1 }
      }
      if {!$inside} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "flow: removed $removed single-row V6 vias beside the tiles"

foreach fence $fences {
  odb::dbObstruction_destroy $fence
}
save_stage 2_pdn
