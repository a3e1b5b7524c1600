# Deliberate test bug: the tile is widened to 120 um, an aspect ratio of 1.62
s/^DIEAREA ( 0 0 ) ( 87480 74250 ) ;$/DIEAREA ( 0 0 ) ( 120000 74250 ) ;/
