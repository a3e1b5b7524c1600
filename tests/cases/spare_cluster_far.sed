# Fault: the cells of lanes_0 are moved to the tile's south-west corner, far from every lane register
/^    - spare_lanes_0_/s/\(PLACED\|FIXED\) ( -*[0-9]* -*[0-9]* )/\1 ( 1080 1080 )/
