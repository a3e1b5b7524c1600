# Engine top finish

source flow/mde_top/setup.tcl
load_stage 5_3_eco

# Fill the spine rows
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Check the wiring and the routing rules
check_wiring
detailed_route -check_only -output_drc $build/reports/6_final_drc.rpt
puts "flow: 6_final [count_markers $build/reports/6_final_drc.rpt] router violations"

# Check the spare clusters and the routed revision tie pairs, and write the netlist
check_spares mde_top 6_final 1
check_revision_pairs u_cfg_ahb.g_revision*.u_revision 6_final 1
write_verilog $build/6_final.v
save_stage 6_final

# Time the final layout, after saving because extraction drops the router's patches
# The shift scenes are made first, so that the SPEF reaches them too.
source $platform/setRC.tcl
read_modes_behind_tree mde_top
extract_for_timing 6_final
read_modes_behind_tree mde_top
report_stage_timing 6_final
report_clock_tree 6_final core_clk
report_clock_tree 6_final_ahb ahb_clk
