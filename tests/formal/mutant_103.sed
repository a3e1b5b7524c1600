# Deliberate mutation: the rate term's lambda register loads in every cycle
s/^module mde_tile$/module mde_tile_m103/
s/^  tile_rate_term u_rate_term ($/  tile_rate_term_m103 u_rate_term (/
s/^module tile_rate_term ($/module tile_rate_term_m103 (/
/^    if (load) begin$/i\    lambda_q <= lambda;
/^      lambda_q <= lambda;$/d
