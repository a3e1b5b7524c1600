# Fault: the M1 and M2 obstructions at the lower-left corner of revision bit 6's pair are removed
# The TIEHI's origin, which is the pair's corner, is held from its component line.
/^    - u_cfg_ahb\.g_revision\\\[6\\\]\.u_revision\.u_high /{
  p
  s/.*( \(-*[0-9]*\) \(-*[0-9]*\) ).*/\1 \2/
  h
  d
}
/^    - LAYER M[12] RECT ( /{
  G
  /RECT ( \([0-9-]*\) \([0-9-]*\) ) .*\n\1 \2$/d
  s/\n.*//
}
