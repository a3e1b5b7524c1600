# Rename the release 1.0 modules so that both releases can be read together
s/^module \([a-z_]*\)/module \1_1v0/
s/^  \(tile_cand_skid\|tile_bcast_fifo\) \(u_[a-z_]*\) (/  \1_1v0 \2 (/
