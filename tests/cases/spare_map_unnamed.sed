# Fault: the spare map loses the row of the ahb_hresp gate
/^error_hresp\t/d
