# Netlist of a placed layout

set platform $::env(PLATFORM_DIR)
set def $::env(NETLIST_DEF)
set netlist $::env(NETLIST_OUT)

# Read the views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $def

# Write the logic alone, without taps, fill or supplies
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $netlist
puts "netlist: wrote $netlist from $def"
