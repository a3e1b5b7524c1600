# Deliberate test bug: the tile is widened to 120 um at its own height, an
# aspect ratio of 1.73 for release 1.1's 69.39 um (1.62 for release 1.0's 74.25 um)
s/^DIEAREA ( 0 0 ) ( [0-9]* \([0-9]*\) ) ;$/DIEAREA ( 0 0 ) ( 120000 \1 ) ;/
