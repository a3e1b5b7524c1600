# Deliberate test bug: the core clock runs at 600 ps instead of 888 ps
s/^create_clock -name core_clk -period 888 /create_clock -name core_clk -period 600 /
