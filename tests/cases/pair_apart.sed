# Fault: the TIEHI of revision bit 3 is moved away from its TIELO
/^    - u_cfg_ahb\.g_revision\\\[3\\\]\.u_revision\.u_high /s/\(PLACED\|FIXED\) ( -*[0-9]* -*[0-9]* )/\1 ( 300024 130680 )/
