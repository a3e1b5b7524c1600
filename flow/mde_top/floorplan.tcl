# Engine top floorplan

source flow/mde_top/setup.tcl

read_verilog $build/1_synth.v
link_design mde_top

# Size the die from four tiles and three channels across, two tile rows and the spine up
# The core is the spine alone, so rows and the spine's grid stay off the tiles.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster mde_tile]
set tile_width [expr {[$tile_master getWidth] / double($units)}]
set tile_height [expr {[$tile_master getHeight] / double($units)}]
# Channels of at least 5.4 um, with the tile pitch on the 0.432 um common
# step of the sites and the M5 tracks, so that every tile's pins lie on the
# top's tracks
set channel [expr {ceil(($tile_width + 5.4) / 0.432 - 1e-6) * 0.432 - $tile_width}]
set spine 110.16
set margin 2.7
set width [expr {4 * $tile_width + 3 * $channel}]
set height [expr {2 * $tile_height + $spine + 2 * $margin}]
set south [expr {$margin + $tile_height}]
set north [expr {$south + $spine}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.2f x %.2f um, channels %.3f um, spine %.2f to %.2f um" $width $height $channel $south $north]

# Remove the rows across the tile bands and the rows that touch a tile
# A rail on a tile's edge would lie in the tile's routing blockage, which
# the grid builder keeps clear, and leave that row's cells unpowered.
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [expr {[$box yMin] / double($units)}]
  set high [expr {[$box yMax] / double($units)}]
  if {($low < $south + 0.01 && $high > $margin - 0.01) || ($low < $height - $margin + 0.01 && $high > $north - 0.01)} {
    odb::dbRow_destroy $row
  }
}

# Place the tiles against the die edges, north row R0 and south row MX
# The tiles lie outside the core, where place_macro refuses them, so they are
# placed through the database.
set tiles [lsort -dictionary [get_cells -filter "ref_name == mde_tile" *]]
foreach tile $tiles {
  set inst [$block findInst [get_full_name $tile]]
  regexp {(\d+)$} [$inst getName] -> index
  set x [expr {($index % 4) * ($tile_width + $channel)}]
  if {$index < 4} {
    $inst setOrient R0
    $inst setLocation [expr {round($x * $units)}] [expr {round($north * $units)}]
  } else {
    $inst setOrient MX
    $inst setLocation [expr {round($x * $units)}] [expr {round($margin * $units)}]
  }
  $inst setPlacementStatus FIRM
}

# Place the SRAMs in the spine, upright and ordered by data flow
# The above-row SRAMs face their west ports. Around the centre line the source
# columns (bank 0 over bank 1) and the JND SRAMs face the broadcast root,
# mirrored on its west side so that every pin edge looks at it.
set centre [expr {$width / 2}]
set root 21.6
set gap 4.32
# Rows lie on 0.27 um and the SRAMs' M4 pins need the 0.048 um M4 tracks, so
# the SRAM rows lie on their common multiple of 2.16 um, one such step apart.
set floor [expr {$south + ($spine - 84.0) / 2}]
set floor [expr {round($floor / 2.16) * 2.16}]
set upper [expr {$floor + 43.2}]
proc snap {x} { expr {round($x / 0.054) * 0.054} }

set x 12.0
foreach sram [lsort -dictionary [get_cells -filter "ref_name == fakeram_256x128" u_above_buf.*]] {
  place_macro -macro_name [get_full_name $sram] -location [list [snap $x] $floor] -orientation R0 -exact
  set x [expr {$x + 16.72 + 12.0}]
}

set west [expr {$centre - $root / 2}]
set east [expr {$centre + $root / 2}]
foreach part {1 0} {
  set west [expr {$west - 8.36}]
  place_macro -macro_name [get_full_name [get_cells u_src_buf.u_bank0_src${part}.*]] -location [list [snap $west] $upper] -orientation MY -exact
  place_macro -macro_name [get_full_name [get_cells u_src_buf.u_bank1_src${part}.*]] -location [list [snap $west] $floor] -orientation MY -exact
  set west [expr {$west - $gap}]
}
place_macro -macro_name [get_full_name [get_cells u_src_buf.u_bank0_jnd.*]] -location [list [snap [expr {$west - 16.72}]] $floor] -orientation MY -exact
foreach part {2 3 4} {
  place_macro -macro_name [get_full_name [get_cells u_src_buf.u_bank0_src${part}.*]] -location [list [snap $east] $upper] -orientation R0 -exact
  place_macro -macro_name [get_full_name [get_cells u_src_buf.u_bank1_src${part}.*]] -location [list [snap $east] $floor] -orientation R0 -exact
  set east [expr {$east + 8.36 + $gap}]
}
place_macro -macro_name [get_full_name [get_cells u_src_buf.u_bank1_jnd.*]] -location [list [snap $east] $floor] -orientation R0 -exact

# Run every candidate link straight out from the tile pins to the die edge
edge_slots top M5 1 {} 0
edge_slots bottom M5 1 {} 0
foreach tile $tiles {
  set inst [$block findInst [get_full_name $tile]]
  set edge [expr {[$inst getOrient] eq "R0" ? "top" : "bottom"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match cand* [[$iterm getMTerm] getName]]} continue
    foreach bterm [$net getBTerms] {
      set box [$iterm getBBox]
      place_pin_group $edge [list [$bterm getName]] [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    }
  }
}

# Place source, decision, above row, clock, reset and scan on the west edge and AHB on the east
set middle [expr {$south + $spine / 2}]
edge_slots left M4 2 {} [expr {$south + 1.0}]
edge_slots right M4 2 {} [expr {$south + 1.0}]
place_pin_group left {core_clk core_rst_n scan_en scan_mode} $middle
place_pin_group left [port_names {src_*}] [expr {$middle + 6}]
place_pin_group left [port_names {dec_*}] [expr {$middle - 6}]
place_pin_group left [port_names {above_rd_*}] [expr {$middle - 30}]
place_pin_group left [port_names {above_wr_*}] [expr {$middle + 30}]
place_pin_group left [port_names {scan_in* scan_out*}] $middle 0
place_pin_group right {ahb_clk ahb_rst_n} $middle
place_pin_group right [port_names ahb_h*] $middle 0

# Block M1 to M4 over the tiles, which the routed tile fills
# The abstract of a placed tile shows only its rails and grid on these
# layers, so global routing would count free tracks that routing takes later.
foreach tile $tiles {
  set box [[$block findInst [get_full_name $tile]] getBBox]
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Swap flops for scan flops before placement
swap_scan_flops scan_en

# Insert taps, cutting rows around the SRAMs
# The tiles are left out of the cut, or their halo would take the edge rows
# under the candidate ports. The rows across the tile bands are gone already.
foreach tile $tiles {
  [$block findInst [get_full_name $tile]] setPlacementStatus NONE
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2
foreach tile $tiles {
  [$block findInst [get_full_name $tile]] setPlacementStatus FIRM
}

# Put each reset synchronizer's first stage beside its pin
# Its bound of one core period counts from the port's input delay at the mean
# clock arrival, which leaves the port buffer and the wire about 40 ps.
foreach {port pattern} {ahb_rst_n u_cfg_ahb.u_rst_sync.stage1* core_rst_n u_rst_sync.stage1*} {
  set pin [[[$block findBTerm $port] getBPins] getBBox]
  set west [expr {[$pin xMin] < [[$block getDieArea] xMax] / 2}]
  set flop [$block findInst [get_full_name [get_cells $pattern]]]
  set flop_width [[$flop getMaster] getWidth]
  set nearest {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > [$pin yMin] || [$box yMax] < [$pin yMin]} continue
    set distance [expr {$west ? abs([$box xMin] - [$pin xMax]) : abs([$box xMax] - [$pin xMin])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $row]
    }
  }
  set row [lindex $nearest 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {$west ? [$box xMin] + 8 * $site : [$box xMax] - 8 * $site - $flop_width}]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {$inst eq $flop || [$other yMin] != [$box yMin]} continue
    if {[$other xMax] > $x && [$other xMin] < $x + $flop_width} {
      set x [expr {$west ? [$other xMax] + $site : [$other xMin] - $flop_width - $site}]
    }
  }
  $flop setOrient [$row getOrient]
  $flop setLocation $x [$box yMin]
  $flop setPlacementStatus FIRM
  puts [format "floorplan: %s fixed at %.2f %.2f" [$flop getName] [expr {$x / double($units)}] [expr {[$box yMin] / double($units)}]]
}

save_stage 2_floorplan
