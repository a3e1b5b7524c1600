# Fault: the M1 obstructions along the bottom edge of revision bit 6's pair, at the joint of its two cells, are removed
# The TIELO's origin, where the two cells meet, is held from its component line.
/^    - u_cfg_ahb\.g_revision\\\[6\\\]\.u_revision\.u_low /{
  p
  s/.*( \(-*[0-9]*\) \(-*[0-9]*\) ).*/\1 \2/
  h
  d
}
/^    - LAYER M1 RECT ( /{
  G
  /RECT ( \([0-9-]*\) \([0-9-]*\) ) .*\n\1 \2$/d
  /RECT ( [0-9-]* \([0-9-]*\) ) ( \([0-9-]*\) [0-9-]* ) .*\n\2 \1$/d
  s/\n.*//
}
