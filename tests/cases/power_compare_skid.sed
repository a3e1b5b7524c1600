# Deliberate test bug: the candidate skid register's flops are missing from the tile's power table
/^u_cand_skid\.skid_beat\[[0-9]*\]\$/d
