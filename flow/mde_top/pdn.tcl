# Engine top power grid

source flow/mde_top/setup.tcl
load_stage 2_floorplan

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Spine rails and straps
define_pdn_grid -name core -pins M9
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7

# Straps from the bumps down to the spine
# M8 and M9 repeat every 10 um, so each 16 um bump landing covers at least
# one strap of its own net wherever the 50 um checkerboard puts it. The
# vertical M7 and M9 run on over the tile rows.
add_pdn_stripe -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.2 -extend_to_boundary
add_pdn_stripe -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 1.0
add_pdn_stripe -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 1.0 -extend_to_boundary

# Space the via cuts above M6 as the rule deck needs
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# Tiles, with M8 straps of their own under the bumps and M7 onto their M6 pins
define_pdn_grid -name tiles -macro -cells {mde_tile} -halo 0
add_pdn_stripe -grid tiles -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 1.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid tiles -layers {M7 M8}
add_pdn_connect -grid tiles -layers {M8 M9} -cut_pitch 0.114

# SRAMs, an M5 grid over their M4 pins joined to the spine's M6
define_pdn_grid -name srams -macro -cells {fakeram.*} -halo 1
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
save_stage 2_pdn
