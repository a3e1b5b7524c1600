# Tile ports timed by the tile's view and flat

set corner $::env(COMPARE_CORNER)
set kind $::env(COMPARE_KIND)
set copy [expr {[info exists ::env(COMPARE_TILE)] ? $::env(COMPARE_TILE) : "u_tile3"}]
set out [expr {[info exists ::env(COMPARE_OUT)] ? $::env(COMPARE_OUT) : "build/own/view_compare"}]
set platform $::env(PLATFORM_DIR)
file mkdir $out
if {$corner ni {SS FF} || $kind ni {flat view}} {
  puts "view_compare FAIL: corner $corner or kind $kind unknown"
  exit 1
}
puts "compare: $copy at $corner, timed $kind"

# Read one corner of every Vt and the SRAMs
foreach vt {RVT LVT SLVT} {
  foreach group {AO_@_#_nldm_211120.lib.gz INVBUF_@_#_nldm_220122.lib.gz OA_@_#_nldm_211120.lib.gz
                 SIMPLE_@_#_nldm_211120.lib.gz SEQ_@_#_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list @ $vt # $corner] $group]
  }
}
foreach sram {fakeram7_256x32 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

# Link the tile as its netlist or as its view
if {$kind eq "flat"} {
  read_verilog build/mde_tile/6_final.v
} else {
  read_liberty build/mde_tile/mde_tile_$corner.lib
}
read_verilog build/mde_top/6_final.v
link_design mde_top

# Annotate, time behind the tree, and annotate again after the loads
proc read_parasitics {} {
  global kind corner
  if {$kind eq "flat"} {
    foreach tile [get_cells -filter "ref_name == mde_tile" *] {
      read_spef -path [get_full_name $tile] build/mde_tile/mde_tile_$corner.spef
    }
  }
  read_spef build/mde_top/6_final.spef
}
read_parasitics
set clock_tree_built 1
read_sdc constraints/mde_top.func.sdc
set_propagated_clock [all_clocks]
read_parasitics

# Record the mean register clock arrival, which the port budgets count from
puts [format "compare: mean clock arrival %.2f ps" [mean_clock_arrival core_clk]]

# Take the worst path through each tile port, with its start, end and slack
set file [open $out/${corner}_$kind.tsv w]
set count 0
foreach pin [get_pins $copy/*] {
  set name [get_property $pin lib_pin_name]
  if {$name in {core_clk VDD VSS}} continue
  set fields {}
  foreach side {max min} {
    with_output_to_variable text [list report_checks -through $pin -path_delay $side -format summary -digits 2]
    set line [lindex [lsearch -all -inline -regexp [split $text \n] {\S+\s+\S+\s+-?[0-9]+\.[0-9]+\s*$}] end]
    if {$line eq ""} {
      lappend fields "" "" ""
    } else {
      set words [lsearch -all -inline -not -regexp $line {^\(}]
      lappend fields [lindex $words 0] [lindex $words end-1] [lindex $words end]
    }
  }
  puts $file [join [list $name [get_property $pin direction] {*}$fields] \t]
  incr count
}
close $file
puts "compare: $count ports of $copy written to $out/${corner}_$kind.tsv"
