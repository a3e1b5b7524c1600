# Engine top ERROR response by metal

source flow/mde_top/setup.tcl
source flow/common/revision.tcl
set base $build
set build build/eco/mde_top
file mkdir $build/reports
read_db $base/6_final.odb
set block [ord::get_db_block]

# Spare clusters that the change may use, nearest the response registers first
set clusters {east_0 cfg_ahb_2 cfg_ahb_1 cfg_ahb_0}
set spare_cells {dff SDFHx1 inv INVx1 buf BUFx2 nand NAND2x1 nor NOR2x1 aoi AOI22x1 oai OAI22x1 xor XOR2x1}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Follow an input port through its buffers to the net that reaches logic
proc port_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![is_buffer $inst]} break
    set net [[output_of $inst] getNet]
  }
  return $net
}

# Find the one cell that a pattern names
proc eco_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] cells match $pattern"
  }
  lindex $found 0
}

# Find a net and its buffered copies, and pick the copy driven nearest a point
proc nearest_copy {net x y} {
  set best $net
  set distance inf
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [driver_of $current]
    if {$driver ne "NULL"} {
      lassign [inst_centre $driver] dx dy
      set length [expr {hypot($dx - $x, $dy - $y)}]
      if {$length < $distance} {
        set best $current
        set distance $length
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend queue [[output_of [$iterm getInst]] getNet]
      }
    }
  }
  return $best
}

# Connect a pin to a net, lifting dont_touch for the move
proc rewire {iterm net} {
  global touched
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set objects [list $inst $net]
  if {$old ne "NULL"} {
    lappend objects $old
    dict set touched [$old getName] $old
  }
  dict set touched [$net getName] $net
  set kept [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $objects flag $kept {
    $object setDoNotTouch $flag
  }
}

# Take the free spare of a kind nearest a point, from the allowed clusters
# A spare is free while every input still sits on its cluster's tie net.
proc take_spare {kind x y} {
  global clusters used
  set best NULL
  set distance inf
  foreach cluster $clusters {
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![regexp "^spare_${cluster}_${kind}\[0-9\]+\$" $name] || [dict exists $used $name]} continue
      set free 1
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || ($kind eq "dff" && $pin ne "D")} continue
        if {[[$iterm getNet] getName] ne "spare_${cluster}_low"} {
          set free 0
        }
      }
      if {!$free} continue
      lassign [inst_centre $inst] sx sy
      set length [expr {hypot($sx - $x, $sy - $y)}]
      if {$length < $distance} {
        set best $inst
        set distance $length
      }
    }
  }
  if {$best eq "NULL"} {
    error "eco: no free $kind spare left in [join $clusters {, }]"
  }
  dict set used [$best getName] $kind
  return $best
}

# Find the existing nets of the change
set hreadyout [eco_inst {u_cfg_ahb.ahb_hreadyout$*}]
lassign [inst_centre $hreadyout] home_x home_y
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set nets(addr$bit) [port_net "ahb_haddr\[$bit\]"]
}

# Take the reset pin ahead of its repair buffers, because it reaches ahb_hresp
# through two gates within the AHB budgets
set nets(pin) [port_net ahb_rst_n]

# Find the transfer-taken term, the AND of select, ready and NONSEQ or SEQ, and its inverse
set taken_inputs [lsort [lmap port {ahb_hsel ahb_hready ahb_htrans[1]} {[port_net $port] getName}]]
set taken {}
foreach inst [$block getInsts] {
  if {![string match AND3* [[$inst getMaster] getName]]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  if {[lsort $inputs] eq $taken_inputs} {
    lappend taken $inst
  }
}
if {[llength $taken] != 1} {
  error "eco: [llength $taken] cells form the transfer-taken term"
}
set taken_net [[output_of [lindex $taken 0]] getNet]
set inverse {}
foreach iterm [$taken_net getITerms] {
  if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
    lappend inverse [[output_of [$iterm getInst]] getNet]
  }
}
if {[llength $inverse] != 1} {
  error "eco: the transfer-taken term has [llength $inverse] inverters"
}
set nets(not_taken) [nearest_copy [lindex $inverse 0] $home_x $home_y]

# Find the synchronized reset
# The second stage's QN and the inverted scan mode give the reset as asserted,
# and inverters after that give it as released.
set stage2 [eco_inst {u_cfg_ahb.u_rst_sync.stage2$*}]
set asserted {}
foreach iterm [[[$stage2 findITerm QN] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match AND2* [[[$iterm getInst] getMaster] getName]]} {
    lappend asserted [[output_of [$iterm getInst]] getNet]
  }
}
if {[llength $asserted] != 1} {
  error "eco: the AHB reset synchronizer drives [llength $asserted] AND gates"
}
set released {}
foreach iterm [[lindex $asserted 0] getITerms] {
  if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
    lassign [inst_centre [$iterm getInst]] x y
    lappend released [list [expr {hypot($x - $home_x, $y - $home_y)}] [[output_of [$iterm getInst]] getNet]]
  }
}
if {![llength $released]} {
  error "eco: the synchronized reset has no inverter"
}
set nets(released) [lindex [lsort -real -index 0 $released] 0 1]

# Find the response registers' old inputs
set nets(ready_old) [[$hreadyout findITerm D] getNet]
set response [[[$block findBTerm ahb_hresp] getNet] getITerms]
if {[llength $response] != 1 || ![is_buffer [[lindex $response 0] getInst]]} {
  error "eco: ahb_hresp is not driven by one buffer"
}
set response_buffer [[lindex $response 0] getInst]
set response_tie [driver_of [[$response_buffer findITerm A] getNet]]
if {$response_tie eq "NULL" || ![string match TIELO* [[$response_tie getMaster] getName]]} {
  error "eco: the ahb_hresp buffer is not driven by a low tie"
}
foreach name [lsort [array names nets]] {
  puts "eco: $name is [$nets($name) getName]"
}

# Take the two state flops
# The flops have only QN, so each state bit is read inverted.
set touched {}
set used {}
foreach bit {0 1} {
  set flop [take_spare dff $home_x $home_y]
  set nets(state${bit}_n) [[$flop findITerm QN] getNet]
  set state_flop($bit) $flop
  puts "eco: state bit $bit on [$flop getName], read inverted on [$nets(state${bit}_n) getName]"
}

# Map the logic onto spares, one gate a line: output net, kind, inputs by pin
# The address is the word address, ahb_haddr[11:2]. A word is unmapped above
# 0x07F, or at 0x048 to 0x04F and 0x053 to 0x07F.
set gates {
  error_low_n        aoi {A1 addr3 A2 addr2 B1 addr4 B2 addr4}
  error_page_n       nand {A addr8 B addr6}
  error_page_high    nor {A error_page_n B error_low_n}
  error_jnd_n        aoi {A1 addr8 A2 addr7 B1 addr8 B2 addr5}
  error_top_n        nor {A addr11 B addr10}
  error_outer        nand {A error_top_n B error_jnd_n}
  error_inner_n      nor {A addr9 B error_page_high}
  error_outer_n      inv {A error_outer}
  error_taken        aoi {A1 not_taken A2 not_taken B1 error_outer_n B2 error_inner_n}
  error_state0       inv {A state0_n}
  error_state1       inv {A state1_n}
  error_go_n         aoi {A1 error_taken A2 state0_n B1 state1_n B2 error_state0}
  error_go           inv {A error_go_n}
  error_pin_n        inv {A pin}
  error_next0        nor {A error_go_n B error_pin_n}
  error_release_n    nand {A pin B released}
  error_hold_n       aoi {A1 released A2 error_go B1 error_state1 B2 error_state0}
  error_next1        nor {A error_pin_n B error_hold_n}
  error_hresp_n      nand {A pin B error_state1}
  error_hresp        inv {A error_hresp_n}
  error_ready_n      oai {A1 error_go_n A2 error_release_n B1 ready_old B2 ready_old}
  error_ready        inv {A error_ready_n}
}

# Wire each gate to the spare nearest its drivers
foreach {output kind pins} $gates {
  set drivers {}
  foreach {pin signal} $pins {
    set driver [driver_of $nets($signal)]
    if {$driver ne "NULL"} {
      lappend drivers $driver
    }
  }
  if {![llength $drivers]} {
    error "eco: no input of $output has a driver"
  }
  lassign [centre_of $drivers] x y
  set spare [take_spare $kind $x $y]
  set nets($output) [odb::dbNet_create $block $output]
  rewire [output_of $spare] $nets($output)
  foreach {pin signal} $pins {
    rewire [$spare findITerm $pin] $nets($signal)
  }
  dict set mapping $output [list $kind [$spare getName]]
  lassign [inst_centre $spare] x y
  puts [format "eco: %-16s %-4s %-22s at %7.2f %7.2f um" $output $kind [$spare getName] [microns $x] [microns $y]]
}

# Load the state flops and the response registers
rewire [$state_flop(0) findITerm D] $nets(error_next0)
rewire [$state_flop(1) findITerm D] $nets(error_next1)
rewire [$hreadyout findITerm D] $nets(error_ready)
rewire [$response_buffer findITerm A] $nets(error_hresp)
dict set mapping error_state0_n [list dff [$state_flop(0) getName]]
dict set mapping error_state1_n [list dff [$state_flop(1) getName]]
puts "eco: [$response_tie getName] is left without a load"

# Read MINOR as 3
lassign [flip_revision_bit 0] revision_net idle_net value
if {$value != 0} {
  error "eco: revision bit 0 read 1 before the change"
}
dict set touched [$revision_net getName] $revision_net
if {$idle_net ne "NULL"} {
  dict set touched [$idle_net getName] $idle_net
}

# Write the spare map for the spare-cell check and the change report
set file [open $build/spare_map.tsv w]
puts $file "signal\tkind\tinstance"
dict for {output entry} $mapping {
  puts $file "$output\t[join $entry \t]"
}
close $file
puts "eco: [dict size $used] spares used, [dict size $touched] nets touched"

# Route the touched nets again, holding every other wire
# Only the touched nets lose their wires, so the router rebuilds those alone.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1

# Count the router's markers on the touched nets
set own 0
set file [open $build/reports/eco_drc.rpt]
foreach line [split [read $file] \n] {
  if {![string match "*srcs:*" $line]} continue
  dict for {name net} $touched {
    if {[string first "net:$name " "$line "] >= 0} {
      incr own
      break
    }
  }
}
close $file
puts "eco: [count_markers $build/reports/eco_drc.rpt] router violations, $own on the touched nets"
if {$own} {
  error "eco: the router left $own violations on the touched nets, see $build/reports/eco_drc.rpt"
}

# Check that every touched net with a load is routed
set open {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open $name
  }
}
if {[llength $open]} {
  error "eco: [llength $open] touched nets are not routed, such as [lindex $open 0]"
}
write_verilog $build/6_final.v
save_stage 6_final
