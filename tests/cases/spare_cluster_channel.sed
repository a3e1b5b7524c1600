# Fault: the cells of select_0 are moved into the channel between the two western tiles of the south row
/^    - spare_select_0_/s/\(PLACED\|FIXED\) ( -*[0-9]* -*[0-9]* )/\1 ( 85536 40500 )/
