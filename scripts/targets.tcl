# Cell mix, fill and wiring layers of a routed level

set level $::env(TARGET_LEVEL)
set def $::env(TARGET_DEF)
puts "targets: $level from $def"

# Read the views and the layout
source scripts/read_layout.tcl
read_level_layout $level $def

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Count logic cells by Vt, without fill, decap, taps or macros
set cells 0
set slvt 0
set cell_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  set name [$master getName]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* $name]} {
    set fill_area [expr {$fill_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_SL $name]} { incr slvt }
}

# Row area, the core of the level
set core_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_area [expr {$core_area + [$box dx] * [$box dy] / $units / $units}]
}
if {$cells == 0 || $core_area == 0} {
  puts "targets: no cells or no rows in $def"
  exit 1
}

# Layers that carry signal and clock wires
set layers {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    dict incr layers [[$decoder getLayer] getName]
  }
}
set used [lsort -dictionary [dict keys $layers]]

puts [format "targets: %s cells %d slvt %d" $level $cells $slvt]
puts [format "targets: %s utilization %.1f%% (cells and taps %.1f um2, rows %.1f um2, fill %.1f um2)" \
  $level [expr {100.0 * $cell_area / $core_area}] $cell_area $core_area $fill_area]
puts "targets: $level signal layers [join $used { }]"
