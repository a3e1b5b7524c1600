# Fault: the cells of control_0 are moved to the tile's north-west corner, where only their own flops would be near
/^    - spare_control_0_/s/\(PLACED\|FIXED\) ( -*[0-9]* -*[0-9]* )/\1 ( 1080 67500 )/
