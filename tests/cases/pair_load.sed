# Fault: the connected TIELO of revision bit 2 loses its load
s/^\(    - [^ ]*\)\( ( [^)]* )\)*\( ( u_cfg_ahb\.g_revision\\\[2\\\]\.u_revision\.u_low L )\)\( ( [^)]* )\)*/\1\3/
