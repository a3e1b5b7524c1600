# Fault for the gating proof: the JND gate stays closed in reset
s/^    \.enable      (jnd_write || !rst_sync_n),$/    .enable      (jnd_write),/
