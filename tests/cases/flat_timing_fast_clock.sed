# Deliberate test bug: the core clock runs at 600 ps instead of 800 ps
s/^create_clock -name core_clk -period 800 /create_clock -name core_clk -period 600 /
