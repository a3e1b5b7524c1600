# Fault: the cells of control_1 are moved from the south-east quarter into the south-west, beside control_0
/^    - spare_control_1_/s/\(PLACED\|FIXED\) ( -*[0-9]* -*[0-9]* )/\1 ( 36720 14310 )/
