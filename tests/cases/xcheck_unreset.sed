# Deliberate test bug: the source lead counter loses its reset
/^      lead_q <= 6'd0;$/d
