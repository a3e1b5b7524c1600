# Deliberate test bug: the above-row readies clear with the buffer's own reset, one cycle into it
s/^    if (!rst_n || !rst_early_n) begin$/    if (!rst_n) begin/
