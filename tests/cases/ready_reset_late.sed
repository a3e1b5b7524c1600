# Clear the above-row readies with the buffer's own reset alone, one cycle into that reset
s/^    if (!rst_n || !rst_early_n) begin$/    if (!rst_n) begin/
