# Engine top clock tree

source flow/mde_top/setup.tcl
source flow/common/gates.tcl
load_stage 3_place

# Read function and shift constraints
read_modes mde_top

# Estimate wires, clocks on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFHx4* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}
# SLVT clock buffers
# At 0.800 ns the core reset's bound counts the clock's mean arrival at the
# registers, so the trees must insert well under 400 ps at the slow corner.
set buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# Build the clock gates in SLVT, as the trees' buffers
# With RVT gates under an SLVT tree the gated registers came about 50 ps later
# than the free ones at SS and 30 ps earlier at FF (run 45), a spread that no
# balance at one corner removes, and that hold repair paid for on the
# above-row inputs.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_R$} $master -> size]} {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
  }
}

# Take the SRAM and tile clock pins off the clock net
# The tree builder would clock the SRAMs well ahead of the registers, and it
# leaves the tiles' own insertion delay unbalanced, so both get a tree of
# their own below.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set srams {}
set tiles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  } elseif {$master eq "mde_tile"} {
    [$inst findITerm core_clk] disconnect
    lappend tiles $inst
  }
}
puts "flow: [llength $srams] SRAM and [llength $tiles] tile clock pins taken off the tree"

# Build the register trees
# No skew limit, so that timing repair keeps the trees as built.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $buffers -max_skew 0
set register_root [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
set root_net [[$register_root findITerm Y] getNet]

# Build a tree for the tiles from beside the register tree's root
set tile_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] tile_clock_root]
$tile_root setLocation {*}[$register_root getLocation]
$tile_root setPlacementStatus PLACED
set tile_net [odb::dbNet_create $block tile_clock]
$tile_net setSigType CLOCK
[$tile_root findITerm A] connect $root_net
[$tile_root findITerm Y] connect $tile_net
foreach tile $tiles {
  [$tile findITerm core_clk] connect $tile_net
}
global_connect
# Its few sinks lie far apart, so the largest buffers keep the way short.
clock_tree_synthesis -clk_nets tile_clock -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -max_skew 0

# Move the register tree's first branches off the source and JND SRAMs
# That block draws about 46 mW at 1.25 GHz in some 120 x 85 um, and the clock
# cells have the smallest drop share, so a buffer found over it goes to the
# nearer channel above or below it, on the same column. Only the first two
# levels move: a level-2 buffer moved in run 44 stretched its parent net over
# the slew limit. The tiles' tree keeps its first branch in the gap between
# the source SRAM columns: moved to the channel in run 43, its net to the tile
# pairs broke the clock slew limit, and each repair round's split of it then
# clocked one tile pair later.
set hot_x0 1e12
set hot_y0 1e12
set hot_x1 -1e12
set hot_y1 -1e12
foreach sram $srams {
  if {![string match u_src_buf.* [$sram getName]]} continue
  set box [$sram getBBox]
  set hot_x0 [expr {min($hot_x0, [$box xMin])}]
  set hot_y0 [expr {min($hot_y0, [$box yMin])}]
  set hot_x1 [expr {max($hot_x1, [$box xMax])}]
  set hot_y1 [expr {max($hot_y1, [$box yMax])}]
}
set halo [expr {2 * $units}]
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_[0-1]_.*core_clk$} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {$x < $hot_x0 - $halo || $x > $hot_x1 + $halo || $y < $hot_y0 - $halo || $y > $hot_y1 + $halo} continue
  set height [[$inst getMaster] getHeight]
  if {$y - $hot_y0 < $hot_y1 - $y} {
    set new_y [expr {$hot_y0 - $halo - $height}]
  } else {
    set new_y [expr {$hot_y1 + $halo}]
  }
  $inst setLocation $x $new_y
  $inst setPlacementStatus PLACED

  # Drive the longer wire with the largest buffer of the same threshold voltage
  regexp {_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> vt
  $inst swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_$vt]
  puts [format "flow: %s moved off the source SRAMs to %.1f %.1f um" [$inst getName] [expr {$x / double($units)}] [expr {$new_y / double($units)}]]
}

# Hang each SRAM on an ungated leaf of the core register tree, one SRAM a leaf
# The closest pairs of SRAM and leaf go first, so that no SRAM is left with a
# distant leaf whose slew its large clock pin would break.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [driving_port $net] ne "core_clk" || [behind_clock_gate $net]} continue
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} { incr registers }
  }
  if {$driver ne "" && $registers} {
    lappend leaves [list $net {*}[$driver getLocation]]
  }
}
set pairs {}
foreach sram $srams {
  set box [[$sram findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    lappend pairs [list [expr {hypot($leaf_x - $x, $leaf_y - $y)}] $sram $net]
  }
}
set hung {}
set used {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance sram net
  if {$sram in $hung || $net in $used} continue
  [$sram findITerm clk] connect $net
  lappend hung $sram
  lappend used $net
  puts [format "flow: %s clock on %s, %.1f um from its driver" [$sram getName] [$net getName] [expr {$distance / $units}]]

  # Give a leaf that reaches over 15 um to its SRAM the largest leaf buffer
  if {$distance > 15 * $units} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { [$iterm getInst] swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] }
    }
  }
}

# Split the trunks from the west edge to the first branches
# The roots stand beside the clock port, and a single wire of about 165 um to
# the die's centre breaks the clock slew limit at the typical corner.
foreach {net driver} [list $root_net $register_root $tile_net $tile_root] {
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  set far_x 0
  set far_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 100 * $units} {
      lappend far [get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      set far_x $x
      set far_y $y
    }
  }
  if {![llength $far]} continue
  set repeater [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $far \
    -buffer_name trunk_repeater -net_name trunk]
  set inst [$block findInst [get_full_name $repeater]]
  $inst setLocation [expr {($driver_x + $far_x) / 2}] [expr {($driver_y + $far_y) / 2}]
  $inst setPlacementStatus PLACED
  puts [format "flow: %s split by %s at %.1f %.1f um" [$net getName] [$inst getName] \
    [expr {($driver_x + $far_x) / 2.0 / $units}] [expr {($driver_y + $far_y) / 2.0 / $units}]]
}
detailed_placement

# Time the ports from the trees
read_modes_behind_tree mde_top
estimate_parasitics -placement

# Delay the earlier of the two trees until the tiles' registers meet the top's
# The tiles' registers count with the mean clock arrival of the tile's own
# layout at the slow corner. Each step puts one buffer ahead of the earlier
# tree, the register tree's below its root so that the tiles' tree keeps its start.
set file [open build/mde_tile/mde_tile_SS.latency]
set tile_latency [string trim [read $file]]
close $file
proc tile_lag {tiles tile_latency} {
  set top [mean_clock_arrival core_clk ss]
  set sum 0.0
  foreach tile $tiles {
    with_output_to_variable text [list report_arrival -scene ss [$tile getName]/core_clk]
    regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  expr {$sum / [llength $tiles] + $tile_latency - $top}
}
set register_loads [lmap iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getInst] eq $tile_root} continue
  get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}]
# The top's registers stop half a step ahead of the tiles'
# The core reset's bound pays for every picosecond of the top's mean arrival,
# while flat timing counts the port budgets from a mean that the tiles'
# registers dominate: run 45, 24 ps ahead, left the core reset 31 ps in the
# top's timing and the above-row inputs 22 ps short flat.
set tile_lead 12
set delays [list $tile_root]
for {set step 0} {$step < 8} {incr step} {
  set lag [tile_lag $tiles $tile_latency]
  puts [format "flow: tile registers %.1f ps after the top's at the slow corner" $lag]
  if {abs($lag - $tile_lead) < 12} break
  if {$lag > $tile_lead} {
    set delay [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $register_loads -load_pins_on_diff_nets \
      -buffer_name register_delay -net_name register_delay]
    set register_loads [list [get_full_name $delay]/A]
  } else {
    set delay [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [$tile_root getName]/A] \
      -buffer_name tile_delay -net_name tile_delay]
  }
  lappend delays $delay
  estimate_parasitics -placement
}
# Delay the tiles by one more small buffer where the last step left them early
# The steps above move the trees about 24 ps apart at a time, and a tile
# clocked 10 ps before the top's registers left the scan inputs of the far
# tiles short. Tiles clocked a little late cost the paths out of them less.
set lag [tile_lag $tiles $tile_latency]
if {$lag < $tile_lead - 11} {
  set delay [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list [$tile_root getName]/A] \
    -buffer_name tile_trim -net_name tile_trim]
  lappend delays $delay
  estimate_parasitics -placement
  puts [format "flow: tile registers %.1f ps after the top's at the slow corner, trimmed" [tile_lag $tiles $tile_latency]]
}

# Clock the selector's row-best registers one buffer later than their gate's branch
# The compare tree from the tiles' finished bests into them takes most of the
# period, while the best of the block, which they feed, has over 90 ps to
# spare (run 17).
lappend delays [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins u_select.u_half_gate.u_icg/CLK] \
  -buffer_name half_skew -net_name half_skew]
foreach delay $delays {
  set_dont_touch $delay
}
detailed_placement
estimate_parasitics -placement
report_clock_tree 4_cts core_clk

# Repair setup at the slow corner and hold at the fast one
repair_design
repair_timing -setup -setup_margin 10

# Clock each gate that comes late up to three buffers later
# A gate's clock pin is reached about 160 ps before its registers. Placement
# fixes each gate at the centre of its registers before it places the enable
# logic, so the JND builder's line gates, whose enables start at the source
# ports, keep about 75 ps (run 31) and none is moved. Routing moves long
# enable paths by up to 45 ps either way from what this stage reads, so a
# gate with under 60 ps left after the first setup repair is moved by a
# buffer at a time, up to three, while every path out of its registers keeps
# 70 ps after the step. So is a gate whose registers take a path with under
# 15 ps, such as the selector's compare chains into its done registers. The
# hold repair that follows pays for the later capture. A moved gate clocks
# its registers later by the same amount, which those at ports can afford
# only within the port skew limit.

estimate_parasitics -placement
delay_late_gates 60 15 70 3

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
improve_placement

# Check that every spare flop hangs on an ungated tree
check_spares mde_top 4_cts 1

check_placed 4_cts {VDD VSS}
puts [format "flow: tile registers %.1f ps after the top's at the slow corner, after repair" [tile_lag $tiles $tile_latency]]
report_stage_timing 4_cts
report_clock_tree 4_cts_ahb ahb_clk
save_stage 4_cts
