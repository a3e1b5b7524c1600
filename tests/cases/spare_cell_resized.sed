# Fault: the first NAND of adder_tree_1 is resized to NAND2x2
s/^\(    - spare_adder_tree_1_nand0 \)NAND2x1_ASAP7_75t_R /\1NAND2x2_ASAP7_75t_R /
