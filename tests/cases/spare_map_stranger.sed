# Fault: the spare map names the hreadyout register, which is no spare
$a\
error_response	dff	u_cfg_ahb.ahb_hreadyout$_SDFF_PP1_
