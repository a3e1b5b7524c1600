First full sign-off of the top
==============================

The routed top was signed off whole (``signoff run signoff/mde_top.toml``)
with the tile's passing run beside it. Timing, the testbench, coverage,
mutants, equivalence, gate simulation, DRC and LVS passed. These failed:

.. code-block:: none

   FAIL  structure    fail constant_output: ahb_hresp
                      fail unread_input: 18 unread inputs ... ahb_haddr[0], ahb_haddr[1], ahb_hburst[0]
   FAIL  crossings    fail other/core_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  parasitics   fail SS: 1488 of 66194 loaded nets have no or partial parasitics: cand0_empty ...
   FAIL  electrical   fail port_buffers: 1488 ports meet logic with no buffer or pad between: cand0_empty ...
   FAIL  ir           fail drop/VDD: 2.5026 % (at most 1.5), 17.5 mV at hold23392 (174.879, 130.14)
                      fail drop/VSS: 4.1926 % (at most 1.5), 29.3 mV at u_tile6 (229.5, 35.097)
   ERROR routing      error rules: openroad had not finished after 30 minutes
   SIGNOFF FAIL mde_top (not signed off): 23 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - setup slack, SS
     - +5.6 ps
     - 0
   * - hold slack, FF
     - +7.1 ps
     - 0
   * - clock skew, top registers
     - 29.2 ps
     - 100 ps flat
   * - static IR drop, VDD / VSS
     - 2.50% / 4.19%
     - 1.5%
   * - power, workload run (macros 165.5 mW of it)
     - 198.0 mW
     -
   * - block cycles times lanes, worst latency
     - 1,024, 12
     - 1,024, 14
   * - mutants caught, lines and branches covered
     - 100%, 100%, 100%
     -

Cause and fix of each:

- ``structure`` and ``crossings`` were configuration faults. The slave ties
  ``ahb_hresp`` low and ignores burst type, protection, the byte address bits
  and data bits above 23, so these are now listed with their reasons. The
  shift-mode entry for ``core_rst_n`` matched nothing, because shift mode
  holds the reset by case analysis, and was dropped. A rerun of these two
  checks alone (``--only structure,crossings``) passed.
- ``parasitics`` and ``port_buffers``: the tiles sit against the die edge,
  so each candidate pin lies on its tile pin and the router draws no wire.
  The fix is to set the tile rows back from the die edge by a routing margin
  with an edge row for the port buffers. It is not done, and both items are
  pending.
- ``ir``: each net's M9 straps repeat every 10 um, so a 16 um bump landing
  covers one or two straps of its net, and the VSS bumps fell on one strap
  each (51 feed points against 108 for VDD). The worst drop is at the pins of
  the south-west tiles. The pictures ``doc/images/ir_before_top_VDD.png`` and
  ``ir_before_top_VSS.png`` (from ``scripts/ir_map.py``, full red at 5%) are
  the maps before any fix. The next grid puts same-net straps at a seventh of
  the bump pitch, so every landing covers at least two straps of its net, with
  wider M8 and M9 and denser M7 over the tiles. It has not been tried.
- ``routing``: the router's rule check ran past its time-out on the whole top.
  ``patience`` is now 3; it has not been rerun.

The power run listed every SRAM instance. Each 256x32 drew 3.17 to 3.19 mW
(its figure is 2 mW), and each 256x128 3.19 to 3.33 mW, to which the
analysis adds 2.0 mW for its 5 mW figure. The 165.5 mW of macro power holds
these 15 SRAMs (about 58 mW with the additions) and the eight tiles at their
own run's 13.4 mW each. Because the 256x32 models cannot be brought down to
2 mW, the drop in the source block is about 12 mW pessimistic.
