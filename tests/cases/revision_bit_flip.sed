# Deliberate test bug: the tie pair of MINOR bit 0 gives the other value
s/^      \.VALUE (REVISION\[index\])$/      .VALUE (REVISION[index] ^ (index == 0))/
