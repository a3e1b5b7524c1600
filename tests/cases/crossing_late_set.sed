# Deliberate test bug: the crossing set loads one AHB cycle after the request rises
/^  \/\/ Leave the crossing set without reset/i\
  logic copy_late;\
\
  always_ff @(posedge ahb_clk) copy_late <= copy_now;\

s/^    .enable      (copy_now),$/    .enable      (copy_late),/
