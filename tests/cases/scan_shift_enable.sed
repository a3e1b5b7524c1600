# Deliberate test bug: the first scan flop takes its enable from a constant low,
# so it loads D and breaks its chain during shift
0,/\.SE(net[0-9]*)/s//.SE(1'b0)/
