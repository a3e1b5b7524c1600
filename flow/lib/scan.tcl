# Scan flop swap

# Replace every DFFHQN by the SDFH of the same size and Vt. The new flop keeps
# its name, loops SI back to its own QN and takes SE from the enable port, so
# that it holds its value in shift until the chains are stitched.
proc swap_scan_flops {enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} continue
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block ${name}_loop]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {term net} $nets {
      [$flop findITerm $term] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
  puts "scan: $swapped flops swapped, $left left without a scan twin"
  if {$left} {
    error "flops without a scan twin remain"
  }
}
