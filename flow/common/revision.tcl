# Revision bit flip by metal

# Tell whether a tie output drives a load
# Synthesis leaves the unread output of a pair on a net of its own.
proc revision_loaded {iterm} {
  set net [$iterm getNet]
  expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

# Move a revision bit's load to the other tie of its pair
# The pair and its net are dont_touch, under which a pin cannot be moved, so
# the flags are lifted for the move and set again after it. Returns the net of
# the load, whose wires are removed, the unread net, the value read before, and
# the tie outputs that drove the load before and drive it now.
proc flip_revision_bit {bit} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_cfg_ahb\.g_revision\[([0-9]+)\]\.u_revision\.(?:g_high\.|g_low\.)?u_(high|low)$} $name -> index side] && $index == $bit} {
      dict set cells $side $inst
    }
  }
  if {[dict size $cells] != 2} {
    error "revision: bit $bit has [dict size $cells] tie cells, not a pair"
  }
  set high [dict get $cells high]
  set low [dict get $cells low]

  # Tell which tie drives the load now
  set from [$low findITerm L]
  set to [$high findITerm H]
  set value 0
  if {[revision_loaded $to]} {
    lassign [list $to $from] from to
    set value 1
  }
  if {![revision_loaded $from] || [revision_loaded $to]} {
    error "revision: bit $bit drives a load from neither or both of its tie cells"
  }
  set net [$from getNet]
  set idle [$to getNet]
  puts "revision: bit $bit reads $value on [$net getName], from [[$from getInst] getName]/[[$from getMTerm] getName]"

  # Swap the two outputs and take off the load net's wires
  set touched [concat $high $low $net [expr {$idle eq "NULL" ? {} : $idle}]]
  set kept [lmap object $touched {$object isDoNotTouch}]
  foreach object $touched {
    $object setDoNotTouch 0
  }
  $from disconnect
  if {$idle ne "NULL"} {
    $to disconnect
    $from connect $idle
  }
  $to connect $net
  foreach object $touched flag $kept {
    $object setDoNotTouch $flag
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "revision: [$net getName] moved to [[$to getInst] getName]/[[$to getMTerm] getName], its wires removed"
  list $net $idle $value $from $to
}
