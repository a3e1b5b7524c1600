# Fault: the chain of spare_cfg_ahb_0_dff0, an AHB chain, lists a register of the core clock after it
/^  spare_cfg_ahb_0_dff0$/a\
  u_select.dec_valid_q$_DFF_P_
