# Fault: the M2 obstruction above revision bit 6's opening is raised by one track pitch, which opens a second track

# Hold the TIELO's origin, where the two cells meet
$2 ~ /^u_cfg_ahb\.g_revision\\\[6\\\]\.u_revision\.u_low$/ {
  for (field = 1; field < NF; field++) {
    if ($field == "FIXED" || $field == "PLACED") {
      joint_x = $(field + 2)
      bottom = $(field + 3)
    }
  }
}

# Raise the obstruction that spans the joint from above the opening to the pair's top
$2 == "LAYER" && $3 == "M2" && $4 == "RECT" && joint_x != "" && \
    $6 < joint_x && $10 > joint_x && $7 > bottom && $11 == bottom + 270 {
  $7 = $7 + 36
  $0 = "    " $0
}

{ print }
