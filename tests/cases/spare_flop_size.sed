# Fault: the first flop of lanes_0 is sized to SDFHx4, beyond the sizes that repair may give a spare flop
s/^\(    - spare_lanes_0_dff0 \)SDFHx1_ASAP7_75t_R /\1SDFHx4_ASAP7_75t_R /
