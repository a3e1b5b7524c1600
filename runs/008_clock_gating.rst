Release 1.1: clock gating
=========================

Reason for the RTL change
-------------------------

The RTL of release 1.0 was frozen at commit ``c67644d``. The freeze is lifted
for the clock gating of release 1.1 alone, because of the power report of
run 10, the sign-off of release 1.0 at commit ``a41b6c0``. At the virus load
(``test=workload,seed=1``, function mode, TT, routed netlist) it gave:

.. code-block:: none

   mde_tile  power_mw 13.42  (clock network 2.70)
   mde_top   power_mw 197.66 (eight tiles 107.38, SRAMs as analysed 58.10)

Release 1.0 has no clock gate. Every enable is a multiplexer in front of a scan
flop, so all 51,939 flops are clocked in every cycle, although 3,168 of the
tile's 5,003 flops sit in the broadcast FIFO store and 4,803 of the top's sit
in configuration registers that load only on an AHB write or a commit. The
gated groups and their load rates are in the specification, section "Clock
gating". The RTL is frozen again once release 1.1's first full sign-off run
has run.
