# Fault: both cells of revision bit 3 are moved together, still abutted, to about 10 um east of their load
/^    - u_cfg_ahb\.g_revision\\\[3\\\]\.u_revision\.u_high /s/\(PLACED\|FIXED\) ( -*[0-9]* -*[0-9]* )/\1 ( 314344 127980 )/
/^    - u_cfg_ahb\.g_revision\\\[3\\\]\.u_revision\.u_low /s/\(PLACED\|FIXED\) ( -*[0-9]* -*[0-9]* )/\1 ( 314506 127980 )/
