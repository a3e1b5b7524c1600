# Fault: the second flop of lanes_1 leaves its chain and loops SI to its own QN
s/ ( spare_lanes_1_dff1 SI )//
s/( spare_lanes_1_dff1 QN )/& ( spare_lanes_1_dff1 SI )/
