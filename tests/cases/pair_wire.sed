# Fault: the tie net of cluster cfg_ahb_0 gets an M2 patch over the pair of revision bit 5
# The TIELO's origin is held from its component line and written as the patch's anchor.
/^    - u_cfg_ahb\.g_revision\\\[5\\\]\.u_revision\.u_low /{
  p
  s/.*( \(-*[0-9]*\) \(-*[0-9]*\) ).*/\1 \2/
  h
  d
}
/^    - spare_cfg_ahb_0_low /,/;$/{
  /+ ROUTED /{
    G
    s/\n\(.*\)/\n      NEW M2 ( \1 ) RECT ( 0 0 324 270 )/
  }
}
