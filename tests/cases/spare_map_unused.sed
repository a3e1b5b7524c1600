# Fault: the spare map names a free NAND of east_0 as well
$a\
error_spare	nand	spare_east_0_nand0
