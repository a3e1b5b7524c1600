// Register pair check for gating miters
// The pair is assumed equal in the first cycle and asserted equal in every
// cycle.
`define HOLD(label, gated_register, ungated_register) \
  if (!started) begin \
    assume (gated_register == ungated_register); \
  end \
  label: assert (gated_register == ungated_register);
