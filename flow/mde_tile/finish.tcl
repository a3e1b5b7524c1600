# Evaluator tile finish

source flow/mde_tile/setup.tcl
load_stage 5_3_eco

# Fill the rows
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Take the M6 reservations off, so that the abstract shows those tracks open
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "flow: removed $removed M6 reservations"

# Check the wiring and the routing rules
check_wiring
detailed_route -check_only -output_drc $build/reports/6_final_drc.rpt
puts "flow: 6_final [count_markers $build/reports/6_final_drc.rpt] router violations"

# Check the spare clusters once more and write the netlist
check_spares mde_tile 6_final 1
write_verilog $build/6_final.v
save_stage 6_final

# Time the final layout, after saving because extraction drops the router's patches
# The shift scenes are made first, so that the SPEF reaches them too.
source $platform/setRC.tcl
read_modes_behind_tree mde_tile
extract_for_timing 6_final
read_modes_behind_tree mde_tile
report_stage_timing 6_final
report_clock_tree 6_final core_clk
