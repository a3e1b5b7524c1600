# Fault: a tie cell that belongs to no revision pair and no spare cluster
/^COMPONENTS [0-9]* ;$/a\
    - stray_tie TIEHIx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
