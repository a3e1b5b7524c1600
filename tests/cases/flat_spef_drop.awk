# Drop the parasitics of the nets named in "nets" from a SPEF
BEGIN { count = split(nets, names, " "); for (n = 1; n <= count; n++) wanted[names[n]] = 1 }
/^\*NAME_MAP/ { in_map = 1 }
in_map && $1 ~ /^\*[0-9]+$/ && ($2 in wanted) { dropped_index[$1] = $2 }
$1 == "*D_NET" && ($2 in dropped_index) { skipping = 1; found++ }
!skipping { print }
skipping && $1 == "*END" { skipping = 0 }
END { if (found != count) { print "flat_spef_drop: found " found " of " count " nets" > "/dev/stderr"; exit 1 } }
