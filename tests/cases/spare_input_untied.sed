# Fault: the third NAND of control_0 loses its tie on input B
s/ ( spare_control_0_nand2 B )//
