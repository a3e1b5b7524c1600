# Deliberate test bug: an exception on a port that the tile lacks
$a set_false_path -from [get_ports cand_parity]
