# Fault: the first flop of fifo_0 is clocked by the gated clock of FIFO entry 0
s/ ( spare_fifo_0_dff0 CLK )//
s/( u_bcast_fifo\.g_store\\\[0\\\]\.u_gate\.u_icg GCLK )/& ( spare_fifo_0_dff0 CLK )/
