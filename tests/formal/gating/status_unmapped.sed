# Fault for the gating proof: STATUS drops out of the mapped words and is answered with ERROR
s/ & (ahb_haddr\[11:2\] != STATUS_ADDR)//
