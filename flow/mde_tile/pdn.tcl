# Evaluator tile power grid

source flow/mde_tile/setup.tcl
load_stage 2_floorplan

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails, straps and M6 pins
define_pdn_grid -name core -pins M6
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.12 -spacing 0.072 -pitch 4.86 -offset 0.3
add_pdn_stripe -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Double the M6 straps over the squarers and adder tree
# The placement puts them between 38 and 60 um, so four more pairs go half a
# pitch between the regular ones there. That band still leaves over a third
# of its M6 tracks free once signals take their share.
add_pdn_stripe -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 41.013 -number_of_straps 4

add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
pdngen

save_stage 2_pdn
