Release 1.3: AHB ERROR response by metal
========================================

Reason for the change
---------------------

Release 1.2 answers every transfer OKAY, so software that writes or reads
an unmapped address never learns of its fault. Release 1.3 answers such a
transfer with the two-cycle ERROR response of AHB-Lite and reads ``ID`` as
``0x4D44_0103``, as a change of metal and vias on the routed top of release
1.2 (commit ``57978fa``, run 35). The tile does not change.

The frozen design keeps its content: ``rtl/``, ``tb/``, ``model/``, the
flow and ``signoff/mde_top.toml`` build release 1.2, and ``signoff lock``
holds the RTL, testbench and model at release 1.2's files. The RTL, model,
testbench and design description of release 1.3 are the patches in
``eco/``, which ``make eco-src`` applies to a copy under
``build/eco/src``. Synthesis of that copy is the reference for equivalence.
``make eco`` checks both routed DEFs against run 35's checksums
(``eco/base.sha256``) and runs ``flow/mde_top/error_response.tcl`` on the
routed top. The changed top has its own configuration,
``signoff/mde_top.eco.toml``.

Testbench
---------

The patched testbench compares ``ahb_hreadyout``, ``ahb_hresp`` and the
read data with the model at every ``ahb_clk`` edge, and checks that
``ahb_hresp`` is low within 10 ps of ``ahb_rst_n`` falling and at every
falling edge while the pin is low. Two runs are added to the design
description:

- ``+test=errors +seed=11``: the edges of both unmapped ranges at every
  size, read and written, every one of the 1,024 words read back to back,
  every unmapped word written and all registers read back unchanged,
  ERROR behind ERROR and behind OKAY, 32 follow-on transfers cancelled or
  kept, 12 bursts across the range edges, 400 random transfers, traffic
  during core resets and during a commit.
- ``+test=error_resets +seed=12``: 48 unmapped transfers in the first or
  second cycle after the AHB reset's release (every size, read and write,
  four follow-ups), an AHB reset in each cycle of a response held for 1, 2
  or 4 edges, and 24 starts from each of the four response states with the
  pin asserted.

The patched bench stops on release 1.2's RTL at the first unmapped read
(``make eco-bench-fault``): ``MISMATCH: AHB response to the read of 120:
hreadyout 1 hresp 0, expected the first ERROR cycle (hreadyout 0, hresp
1)``. CI runs both new tests and ``regs`` on the patched copy, and the
fault case.

The bench cannot force the response registers from outside the design
(sign-off's design check bars it), so the random start is made by stimulus
that leaves the registers and the synchronizer in each of their states
before the reset. A reset pulse that covers exactly one edge, followed by a
transfer in the first cycle after its release, is not tested.

First timing of the change
--------------------------

Run 36 applied the change to run 35's routed top and ran sign-off's
``equiv``, ``rtl``, ``frozen`` and ``timing`` groups on it, each with an
``--out`` of its own. Equivalence with the synthesized patched RTL, the RTL
comparison and the frozen check passed (0 cells added, removed, resized or
moved, 43 nets rerouted). Timing passed, but the new path from
``ahb_rst_n`` to ``ahb_hresp`` kept only 18.9 ps of the AHB budgets at SS:

.. code-block:: none

   SS, function mode, ps                  delay   time
   ahb_rst_n (in), 800 ps after the clock           1012.6
   input192/Y (BUFx3_ASAP7_75t_R)          39.7  1082.5
   rebuffer31352/Y (BUFx4_ASAP7_75t_R)     71.9  1154.4
   spare_east_0_inv1/Y (INVx1_ASAP7_75t_R) 48.7  1203.1
   spare_east_0_nor2/Y (NOR2x1_ASAP7_75t_R) 71.7 1274.7
   _60871_/Y (BUFx2_ASAP7_75t_L)           57.2  1332.0
   slack (MET)                                      18.9

The script had taken the reset pin after a repair buffer that drives 11
loads, and the NOR2's series pull-up drove the 36 um wire back to the port
buffer. The script now takes the pin ahead of its repair buffers and forms
``ahb_hresp`` with a NAND2 and an inverter, which drives that wire. Run 37
(the same groups on the new layout) gave the path 159.4 ps at SS, and the
port registers of ``ahb_clk`` stayed within 10.5 ps of their mean.

Run 38 was a whole sign-off of the changed top on the same development
build. It passed 29 checks and failed two: ``levels``, because that build's
tile run was a copy of run 35's and the tile's GDS had been streamed again
with another date in its header, and ``record``, because
``runs/signoff.csv`` had no row of the changed top yet.

Release run
-----------

Run 39 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit ``444f63e`` with an empty build folder and sign-off 1.6d. It built
release 1.2 from the tree's own sources, whose routed DEFs came out equal to
run 35's (``eco/base.sha256``: ``mde_top/6_final.def: OK``,
``mde_tile/6_final.def: OK``), applied the change, and signed off the three
configurations:

.. code-block:: none

   SIGNOFF PASS mde_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mde_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mde_top.eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The checkout stood in a folder without the locked limits beside it, so
sign-off's ``lock`` check had nothing to compare in run 39 and reads not
applicable. ``signoff lock`` and ``signoff run --only lock`` of the
three configurations on a checkout of the same commit beside the locked
limits passed (``0 of 29 locked files are missing or changed``), and the
RTL, testbench and model of that commit are release 1.2's. ``record``
wrote the figures of all three runs to ``runs/signoff.csv``: those of the
tile and the release 1.2 top equal run 35's, and the 17 of the changed top
are new.

The frozen check of the changed top against the rebuilt release 1.2 top:

.. code-block:: none

   PASS  frozen       6 of 6 items passed
         base_layers 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes,
         outline 0 changes, clock_tree 0 changes
         cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 44
   PASS  equiv        11958 of 11958 registers' next states proved equal to the synthesised netlist
   PASS  coverage     lines 700 of 700, branches 298 of 298
   PASS  mutants      30 of 30 caught (all), 20 of 20 caught (control)
   port_skew/func/SS/ahb_clk | 0.010486 ns (at most 0.1), 0 of 1662 port registers over

New paths
~~~~~~~~~

``make eco-paths`` on run 39's parasitics gives the worst paths that the
change adds, one corner and mode a session. Sign-off's own report of the
path from ``ahb_rst_n`` to ``ahb_hresp`` reads +159.4 ps at SS and
+251.5 ps at FF for setup, and +141.7 ps and +60.4 ps for hold. The script
takes its reference pin for the port budgets from its own session, which
reads that path about 30 ps worse than sign-off does. No hold repair was
needed, so no spare buffer is used. In shift mode the constraints hold
``ahb_rst_n`` inactive, so that path is not timed there.

.. list-table:: Worst new paths of run 39, function mode (ps)
   :header-rows: 1

   * - Path
     - Setup SS
     - Hold FF
   * - into the state flops and ``ahb_hreadyout``
     - +703.6 (``ahb_hready``)
     - +19.9 (``ahb_rst_n``)
   * - from the state flops
     - +852.5 (to ``ahb_hresp``)
     - +28.8 (scan input of ``data_phase``)
   * - ``ahb_rst_n`` to ``ahb_hresp``
     - +127.1
     - +43.9

The two state flops (``spare_east_0_dff0`` and ``spare_east_0_dff1``) are
clocked at 181.8 to 212.4 ps at SS, about the mean of 195.9 ps of the
1,662 port registers of ``ahb_clk``, whose worst stands 10.5 ps from it
(limit 100 ps).

Change report
~~~~~~~~~~~~~

``make eco-report`` on run 39's layouts:

.. code-block:: none

   Spares used, by cluster (24): east_0 15, cfg_ahb_2 8, cfg_ahb_1 1
   Spares left: 504 of the top's 528 (east_0 7, cfg_ahb_2 14, cfg_ahb_1 21, cfg_ahb_0 22)
   Cells added, removed, moved or resized: 0. Nets rewired: 44.
   Nets rerouted (44): 225.9 um of wire before, 490.0 um after, +264.1 um
   Drawing layers to make again: M2 to M7 (20/0, 30/0, 40/0, 50/0, 60/0, 70/0),
   V1 to V6 (21/0, 25/0, 35/0, 45/0, 55/0, 65/0). Every other layer is equal.

The longest new wires are ``error_hresp`` (36.4 um, from the ``cfg_ahb_2``
cluster back to the port buffer), the reset pin's net (39.0 um added) and
the synchronized reset (30.6 um added), which the change takes where the
nearest driver stands.


Own checks
~~~~~~~~~~

The same run's own checks passed on release 1.2 (``own-checks PASS: 12
targets``, flat timing skew 48.4 ps at SS as in run 35) and on the changed
top:

.. code-block:: none

   flat_timing PASS: SS func setup WNS 11.7 TNS 0.0, hold WNS 21.8 TNS 0.0, skew 51.2 ps
   flat_timing PASS: FF func setup WNS 180.7 TNS 0.0, hold WNS 7.2 TNS 0.0, skew 37.1 ps
   ir_sum PASS: 10 of 10 limits met, worst sum 0.68% of 0.7 V
   scan_shift PASS: mde_top, 160 chains, 52115 flops, longest 379
   xcheck: 6 ERROR cycles in the unmapped transfers, 0 other AHB cycles after reset with ahb_hresp not low
   xcheck PASS: 16 control outputs known in 1674 core and 746 AHB cycles after reset, 1 decisions
   formal-gating-eco PASS
   spares: mde_top PASS: 13 rules
   own-checks-eco PASS: 11 targets

The changed top's flat timing reads the top from its own sign-off run and
the tile from the tile's, where release 1.2's reads the flow's parasitics,
so its skew is 51.2 ps where release 1.2's own check reads 48.4 ps. The same
method on release 1.2's top gave 51.2 ps too, so the change moves no clock.

Before and after
~~~~~~~~~~~~~~~~

``make targets-compare BEFORE=c30d5a7`` sets the README's targets table of
release 1.2 (run 35) beside release 1.3's (run 39). The tile does not
change. In the top:

- The worst setup slack of ``ahb_clk`` is now the new path from
  ``ahb_rst_n`` to ``ahb_hresp``, +159.4 ps at SS, where it was +381.5 ps.
- The core clock's slack figures and port budgets move by 0.6 ps or less,
  because budgets count from the mean clock arrival of the registers at
  ports, which sign-off takes again with the two new port registers.
- Flat timing and its skew read sign-off's parasitics for the changed top
  (above).
- The four-state reset simulation adds three unmapped transfers, so it
  runs longer.
- The cell count is that of the synthesized netlist, which for release 1.3
  is the patched RTL's, the reference for equivalence, with 62 more logic
  cells for the decode and the response. The layout itself adds none.

.. list-table:: Targets before (Sign-off run 35 at commit 57978fa (tile DEF c1a18e2b, top DEF 3d41bf4e), tile PASS, top PASS) and after (Sign-off run 39 at commit 444f63e, top from signoff/mde_top.eco (tile DEF c1a18e2b, top DEF 40b48d19), tile PASS, top PASS. The top's clock slew comes from the ECO rounds of the base layout, whose cells the change keeps)
   :header-rows: 1

   * - Target
     - Limit
     - Tile before
     - Tile after
     - Top before
     - Top after
   * - core clock, function mode
     - 0.888 ns, uncertainty 27 ps setup, 10 ps hold
     - setup +29.3 ps (SS), hold +7.7 ps (FF)
     - setup +29.3 ps (SS), hold +7.7 ps (FF)
     - setup +13.3 ps (SS), hold +7.2 ps (FF)
     - setup +13.9 ps (SS), hold +7.2 ps (FF)
   * - AHB clock, function mode, asynchronous to core
     - 2.0 ns, uncertainty 60 ps setup, 10 ps hold
     - -
     - -
     - setup +381.5 ps (SS), hold +11.9 ps (FF)
     - setup +159.4 ps (SS), hold +11.9 ps (FF)
   * - core reset and configuration crossings, bounded
     - 0.888 ns max delay
     - -
     - -
     - worst +47.4 ps (SS), both modes
     - worst +48.0 ps (SS), both modes
   * - shift mode, both clocks
     - 10.0 ns, uncertainty as in function
     - setup +5282.0 ps (SS), hold +7.7 ps (FF)
     - setup +5282.0 ps (SS), hold +7.7 ps (FF)
     - setup +4337.6 ps (SS), hold +7.2 ps (FF)
     - setup +4338.2 ps (SS), hold +7.2 ps (FF)
   * - flat timing of both levels
     - >= 0
     - -
     - -
     - func setup +9.4 ps (SS), hold +7.3 ps (FF); shift setup +667.1 ps (SS), hold +7.3 ps (FF)
     - func setup +11.7 ps (SS), hold +7.2 ps (FF); shift setup +670.4 ps (SS), hold +7.2 ps (FF)
   * - core clock skew across the hierarchy
     - 100 ps
     - -
     - -
     - 48.4 ps (SS), 35.2 ps (FF)
     - 51.2 ps (SS), 37.1 ps (FF)
   * - port budget, candidate links
     - top 400 ps, tile 440 ps
     - 186 port bits, setup +123.2 ps (SS), hold +43.6 ps (FF)
     - 186 port bits, setup +123.2 ps (SS), hold +43.6 ps (FF)
     - 1,488 port bits, setup +64.1 ps (SS), hold +25.1 ps (FF)
     - 1,488 port bits, setup +64.7 ps (SS), hold +25.1 ps (FF)
   * - port budget, source link
     - top 355 ps
     - -
     - -
     - 65 port bits, setup +57.5 ps (SS), hold +22.6 ps (FF)
     - 65 port bits, setup +58.1 ps (SS), hold +22.6 ps (FF)
   * - port budget, decision output
     - top out 445 ps
     - -
     - -
     - 65 port bits, setup +181.2 ps (SS), hold +52.2 ps (FF)
     - 65 port bits, setup +180.6 ps (SS), hold +52.2 ps (FF)
   * - port budget, above row
     - top 480 ps
     - -
     - -
     - 281 port bits, setup +18.4 ps (SS), hold +18.5 ps (FF)
     - 281 port bits, setup +19.0 ps (SS), hold +18.5 ps (FF)
   * - port budget, AHB, ahb_rst_n included
     - top 800 ps
     - -
     - -
     - 94 port bits, setup +381.5 ps (SS), hold +14.3 ps (FF)
     - 94 port bits, setup +159.4 ps (SS), hold +14.3 ps (FF)
   * - port budget, tile's broadcast, rst_n, credit, cost
     - tile 600 ps
     - 356 port bits, setup +51.8 ps (SS), hold +7.7 ps (FF)
     - 356 port bits, setup +51.8 ps (SS), hold +7.7 ps (FF)
     - -
     - -
   * - port budget, core_rst_n, scan
     - top 355 ps, tile 620 ps
     - 33 port bits, setup +48.7 ps (SS), hold +11.5 ps (FF)
     - 33 port bits, setup +48.7 ps (SS), hold +11.5 ps (FF)
     - 323 port bits, setup +13.3 ps (SS), hold +22.8 ps (FF)
     - 323 port bits, setup +13.9 ps (SS), hold +22.8 ps (FF)
   * - port budget, every port in shift mode
     - 40% of the shift period, 4000 ps
     - 575 port bits, setup +5282.0 ps (SS), hold +7.7 ps (FF)
     - 575 port bits, setup +5282.0 ps (SS), hold +7.7 ps (FF)
     - 2,316 port bits, setup +4337.6 ps (SS), hold +14.3 ps (FF)
     - 2,316 port bits, setup +4338.2 ps (SS), hold +14.3 ps (FF)
   * - scan chains
     - tile 16, top ports 160, at most 400 flops each
     - 16 chains of 5,019 flops, longest 314
     - 16 chains of 5,019 flops, longest 314
     - 160 chains of 52,115 flops, longest 379
     - 160 chains of 52,115 flops, longest 379
   * - control outputs known after reset
     - every one
     - -
     - -
     - 16 control outputs known in 1591 core and 709 AHB cycles after reset, 1 decisions
     - 16 control outputs known in 1674 core and 746 AHB cycles after reset, 1 decisions
   * - tile aspect ratio
     - 1.3
     - 1.20 (83.70 x 69.93 um)
     - 1.20 (83.70 x 69.93 um)
     - -
     - -
   * - tile utilization
     - 58%
     - 57.4%
     - 57.4%
     - -
     - -
   * - routing layers
     - tile M1 to M6, top M1 to M7
     - wire on M2 to M6, 0 nets above M6 (pass)
     - wire on M2 to M6, 0 nets above M6 (pass)
     - wire on M2 to M7, 0 nets above M7 (pass)
     - wire on M2 to M7, 0 nets above M7 (pass)
   * - M6 tracks over the tile left to the top
     - 1/3
     - 591 of 1093 tracks free (54.1%)
     - 591 of 1093 tracks free (54.1%)
     - -
     - -
   * - channels between tiles
     - 10 um
     - -
     - -
     - widest channel 5.72 um
     - widest channel 5.72 um
   * - SLVT share of cells
     - 35%
     - 3.7%
     - 3.7%
     - 7.3% (engine 5.1%)
     - 7.3% (engine 5.1%)
   * - clock gating checks, every gate's enable
     - >= 0
     - 13 gates; func setup +179.3 ps (SS), hold +96.8 ps (FF); shift setup +9291.3 ps (SS), hold +96.8 ps (FF)
     - 13 gates; func setup +179.3 ps (SS), hold +96.8 ps (FF); shift setup +9291.3 ps (SS), hold +96.8 ps (FF)
     - 154 gates; func setup +57.5 ps (SS), hold +82.2 ps (FF); shift setup +5524.5 ps (SS), hold +82.2 ps (FF)
     - 154 gates; func setup +58.1 ps (SS), hold +82.2 ps (FF); shift setup +5525.1 ps (SS), hold +82.2 ps (FF)
   * - clock slew at TT, every clock pin, gates and buffers included
     - 60 ps
     - 54.5 ps at ``clkbuf_leaf_0__05016_/A``, 5,209 pins
     - 54.5 ps at ``clkbuf_leaf_0__05016_/A``, 5,209 pins
     - 56.5 ps at ``u_bcast.pair_samples[0]$_DFFE_PP_/CLK``, 0 of 12,999 pins over
     - 56.5 ps at ``u_bcast.pair_samples[0]$_DFFE_PP_/CLK``, 0 of 12,999 pins over
   * - power at the virus load, routed netlist, TT
     - tile 10.7 mW, engine 178 mW
     - 7.47 mW
     - 7.47 mW
     - 139.71 mW
     - 139.71 mW
   * - static drop at the virus load, each level's share of all instances
     - tile 0.9%, top 1.5%
     - VDD 0.25%, VSS 0.23%
     - VDD 0.25%, VSS 0.23%
     - VDD 0.75%, VSS 0.61%
     - VDD 0.75%, VSS 0.61%
   * - static drop, each level's share at clock cells, and at the tile pins
     - tile 0.6%, top 1.0%, tile pins 1.0%
     - VDD 0.25%, VSS 0.23%
     - VDD 0.25%, VSS 0.23%
     - VDD 0.75%, VSS 0.58%; tile pins VDD 0.43%, VSS 0.45%
     - VDD 0.75%, VSS 0.58%; tile pins VDD 0.43%, VSS 0.45%
   * - static drop summed on every tile copy, all cells
     - 2.4%
     - -
     - -
     - worst copy VDD 0.68%, VSS 0.68%
     - worst copy VDD 0.68%, VSS 0.68%
   * - static drop summed on every tile copy, clock cells
     - 1.6%
     - -
     - -
     - worst copy VDD 0.68%, VSS 0.68%
     - worst copy VDD 0.68%, VSS 0.68%
   * - block cycles times lanes, sources never stalling
     - 1,024
     - 64 x 16 = 1,024
     - 64 x 16 = 1,024
     - 64 x 16 = 1,024
     - 64 x 16 = 1,024
   * - decision latency, worst of all runs
     - 14 cycles
     - 12
     - 12
     - 12
     - 12
   * - cells
     - engine about 217,000; tile 50,000, top 34,000 planned
     - 13,432 each
     - 13,432 each
     - 35,475 own, 142,931 in all
     - 35,537 own, 142,993 in all
   * - die area
     - tile 6,500 um2, top 96,700 um2
     - 5,853.1 um2
     - 5,853.1 um2
     - 89,900.7 um2
     - 89,900.7 um2
   * - router rule violations, DRC
     - 0
     - router 0 violations, DRC 0
     - router 0 violations, DRC 0
     - router 0 violations, DRC 0
     - router 0 violations, DRC 0

Power at the virus load, from the power figures of run 39's reports of
release 1.2's top and the changed top (TT, ``+test=workload``, which makes
no unmapped transfer, so the response registers only clock):

.. list-table:: Power of the engine, run 39 (mW)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - total
     - 139.7110
     - 139.7112
   * - switching
     - 10.3335
     - 10.3337
   * - clock
     - 3.6360
     - 3.6361
   * - combinational
     - 10.9485
     - 10.9486
   * - internal, leakage, sequential, macros
     - 57.5445, 2.0487, 7.2713, 117.8553
     - unchanged to four decimals

``make power-compare`` compares two runs of one configuration, and refused
the changed top's run by its name, so the table above was read from the
reports.

Hand-off
~~~~~~~~

``make handoff-eco`` wrote the changed top's views to ``build/eco/handoff``
and ``make handoff-eco-readback`` read them back: ``read_views PASS: 2
abstracts and 6 Liberty views``, and ``ahb_hresp`` is timed from
``ahb_clk`` at SS, TT and FF. The abstract equals release 1.2's.

Rehearsal
~~~~~~~~~

The flip of the rehearsal now uses the proc of the change
(``flow/common/revision.tcl``), and its summary the shared DEF reader.
``make eco-rehearsal`` on run 39's routed top gave the same result as on
run 34's: ``eco: 1 nets rerouted, 2 wire and via segments removed and 2
added: _35715_``, frozen, DRC (0 violations) and LVS (0 shorts, 0 of 67,142
nets open) passing, ``eco: PASS``.

Not checked
~~~~~~~~~~~

- ``lock`` in run 39 itself, for the reason above.
- The one-edge reset pulse and ``ahb_hsize`` 3 cases of the testbench.
