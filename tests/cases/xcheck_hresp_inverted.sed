# Fault: ahb_hresp reads the inverted state flop's QN as the state bit
s/^  assign ahb_hresp = ahb_rst_n & error_state\[1\];$/  assign ahb_hresp = ahb_rst_n \& ~error_state[1];/
