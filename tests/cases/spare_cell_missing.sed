# Fault: the second XOR of fifo_1 is missing
/^    - spare_fifo_1_xor1 /d
s/ ( spare_fifo_1_xor1 [A-Z0-9]* )//g
