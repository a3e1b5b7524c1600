Release 2.0: sign-off run 47
============================

Run 47 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit ``1930924``, placed beside the locked limits, with an empty build
folder (sign-off 1.6d). It built both levels and the hand-off views, signed
off the tile and the top, and ran the project's own checks. It took an hour,
from 06:33 to 07:33, most of it in the top's sign-off.

The lines that decided the release::

    SIGNOFF PASS mde_tile: 27 passed; not applicable: frozen, macros,
      antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mde_top: 29 passed; not applicable: frozen, antenna,
      rebuilt, faults, record
    own-checks PASS: 12 targets
    PASS  lock         3 of 3 items passed, 0 s

Both routed DEFs equal those of development run 46 byte for byte (tile
``2b7fe7cc``, top ``c2824a02``), so the flow repeats at its fixed thread
count. ``runs/signoff.csv`` holds the figures that ``--record`` wrote.

Figures that decided something
------------------------------

- Setup and hold, core clock: tile +16.1 ps and +7.9 ps, top +25.8 ps and
  +7.4 ps. The core reset's bound keeps +49.5 ps.
- Clocks of the top: port skew 33.6 ps at SS (``u_jnd_build.line_q[807]``)
  against 40 ps; clock slew at the registers 55.3 ps against 60 ps; mean
  arrival 327 ps at SS. Flat across the hierarchy the core clock's skew is
  50.7 ps at SS and 42.6 ps at FF against 100 ps (own ``flat-timing``,
  setup +11.5 ps and hold +4.1 ps).
- Power at the virus load (workload run at 0.800 ns, TT): tile 8.47 mW
  against 11.8 mW, engine 156.97 mW against 197 mW. Leakage is 0.030 mW in
  the tile and 2.02 mW in the top's own cells.
- Static drop: tile 0.33% against 0.9%, top 0.97% against 1.5%, at
  ``clkbuf_0_tile_clock``. The summed drop on the worst tile copy is 0.76%
  (VDD) and 0.84% (VSS) against 2.4%, and at clock cells the same against
  1.6%. The top's clock cells reach 0.97% of their 1.0% share at that
  buffer, the first branch of the tiles' tree in the gap between the source
  SRAM columns.
- Bench: decision latency 12 in every run, 64 block cycles of 16 lanes;
  coverage 143 of 143 lines and 56 of 56 branches (tile), 825 of 825 and 316
  of 316 (top); mutants 30 of 30 and 20 of 20 at both levels, one control
  mutant of the tile proved equivalent by the run itself.
- Die areas 5,853.1 um2 (tile) and 89,900.7 um2 (top); tile utilization
  57.7%, aspect 1.20.

The grid needed no change for release 2.0, so the drop maps of run 47
(``make ir-maps``, in ``doc/images/ir_final_*``) are both the maps before
and after it. The worst spot of the top is the tiles' clock root in the
source SRAMs' block.

Hand-off
--------

``make handoff`` ran in the release run, and ``make handoff-readback`` on
its build afterwards::

    read_views PASS: 2 abstracts and 6 Liberty views in build/handoff
    handoff-readback PASS: ahb_hresp timed from ahb_clk and from ahb_rst_n at SS TT FF

Release 1.3 against release 2.0
-------------------------------

``make targets-compare BEFORE=470f808``, whose README holds run 39's
table, beside the README of run 47:

.. list-table:: Targets before (Sign-off run 39 at commit 444f63e, top from signoff/mde_top.eco (tile DEF c1a18e2b, top DEF 40b48d19), tile PASS, top PASS. The top's clock slew comes from the ECO rounds of the base layout, whose cells the change keeps) and after (Sign-off run 47 at commit 1930924 (tile DEF 2b7fe7cc, top DEF c2824a02), tile PASS, top PASS)
   :header-rows: 1

   * - Target
     - Limit
     - Tile before
     - Tile after
     - Top before
     - Top after
   * - core clock, function mode
     - 0.8 ns, uncertainty 27 ps setup, 10 ps hold (before: 0.888 ns, uncertainty 27 ps setup, 10 ps hold)
     - setup +29.3 ps (SS), hold +7.7 ps (FF)
     - setup +16.1 ps (SS), hold +7.9 ps (FF)
     - setup +13.9 ps (SS), hold +7.2 ps (FF)
     - setup +25.8 ps (SS), hold +7.4 ps (FF)
   * - AHB clock, function mode, asynchronous to core
     - 2.0 ns, uncertainty 60 ps setup, 10 ps hold
     - -
     - -
     - setup +159.4 ps (SS), hold +11.9 ps (FF)
     - setup +266.8 ps (SS), hold +11.0 ps (FF)
   * - core reset and configuration crossings, bounded
     - 0.8 ns max delay (before: 0.888 ns max delay)
     - -
     - -
     - worst +48.0 ps (SS), both modes
     - worst +49.5 ps (SS), both modes
   * - shift mode, both clocks
     - 10.0 ns, uncertainty as in function
     - setup +5282.0 ps (SS), hold +7.7 ps (FF)
     - setup +5159.4 ps (SS), hold +7.9 ps (FF)
     - setup +4338.2 ps (SS), hold +7.2 ps (FF)
     - setup +4177.5 ps (SS), hold +7.4 ps (FF)
   * - flat timing of both levels
     - >= 0
     - -
     - -
     - func setup +11.7 ps (SS), hold +7.2 ps (FF); shift setup +670.4 ps (SS), hold +7.2 ps (FF)
     - func setup +11.5 ps (SS), hold +4.1 ps (FF); shift setup +595.6 ps (SS), hold +4.1 ps (FF)
   * - core clock skew across the hierarchy
     - 100 ps
     - -
     - -
     - 51.2 ps (SS), 37.1 ps (FF)
     - 50.7 ps (SS), 42.6 ps (FF)
   * - port budget, candidate links
     - top 400 ps, tile 440 ps
     - 186 port bits, setup +123.2 ps (SS), hold +43.6 ps (FF)
     - 186 port bits, setup +72.8 ps (SS), hold +40.6 ps (FF)
     - 1,488 port bits, setup +64.7 ps (SS), hold +25.1 ps (FF)
     - 1,488 port bits, setup +32.7 ps (SS), hold +18.0 ps (FF)
   * - port budget, source link
     - top 355 ps
     - -
     - -
     - 65 port bits, setup +58.1 ps (SS), hold +22.6 ps (FF)
     - 65 port bits, setup +61.9 ps (SS), hold +24.4 ps (FF)
   * - port budget, decision output
     - top out 445 ps
     - -
     - -
     - 65 port bits, setup +180.6 ps (SS), hold +52.2 ps (FF)
     - 65 port bits, setup +112.3 ps (SS), hold +50.4 ps (FF)
   * - port budget, above row
     - top 480 ps
     - -
     - -
     - 281 port bits, setup +19.0 ps (SS), hold +18.5 ps (FF)
     - 281 port bits, setup +25.8 ps (SS), hold +24.6 ps (FF)
   * - port budget, AHB, ahb_rst_n included
     - top 800 ps
     - -
     - -
     - 94 port bits, setup +159.4 ps (SS), hold +14.3 ps (FF)
     - 94 port bits, setup +266.8 ps (SS), hold +16.9 ps (FF)
   * - port budget, tile's broadcast, rst_n, credit, cost
     - tile in 540 ps, out 600 ps (before: tile 600 ps)
     - 356 port bits, setup +51.8 ps (SS), hold +7.7 ps (FF)
     - 356 port bits, setup +45.9 ps (SS), hold +8.8 ps (FF)
     - -
     - -
   * - port budget, core_rst_n, scan
     - top 355 ps, tile 620 ps
     - 33 port bits, setup +48.7 ps (SS), hold +11.5 ps (FF)
     - 33 port bits, setup: no path, hold +11.3 ps (FF)
     - 323 port bits, setup +13.9 ps (SS), hold +22.8 ps (FF)
     - 323 port bits, setup +49.5 ps (SS), hold +21.0 ps (FF)
   * - port budget, every port in shift mode
     - 40% of the shift period, 4000 ps
     - 575 port bits, setup +5282.0 ps (SS), hold +7.7 ps (FF)
     - 575 port bits, setup +5159.4 ps (SS), hold +8.8 ps (FF)
     - 2,316 port bits, setup +4338.2 ps (SS), hold +14.3 ps (FF)
     - 2,316 port bits, setup +4177.5 ps (SS), hold +16.9 ps (FF)
   * - scan chains
     - tile 16, top ports 160, at most 400 flops each
     - 16 chains of 5,019 flops, longest 314
     - 16 chains of 5,090 flops, longest 319
     - 160 chains of 52,115 flops, longest 379
     - 160 chains of 52,899 flops, longest 388
   * - control outputs known after reset
     - every one
     - -
     - -
     - 16 control outputs known in 1674 core and 746 AHB cycles after reset, 1 decisions
     - 16 control outputs known in 1591 core and 709 AHB cycles after reset, 1 decisions
   * - tile aspect ratio
     - 1.3
     - 1.20 (83.70 x 69.93 um)
     - 1.20 (83.70 x 69.93 um)
     - -
     - -
   * - tile utilization
     - 58%
     - 57.4%
     - 57.7%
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
     - 560 of 1093 tracks free (51.2%)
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
     - 7.3%
     - 7.3% (engine 5.1%)
     - 5.0% (engine 7.0%)
   * - clock gating checks, every gate's enable
     - >= 0
     - 13 gates; func setup +179.3 ps (SS), hold +96.8 ps (FF); shift setup +9291.3 ps (SS), hold +96.8 ps (FF)
     - 13 gates; func setup +220.0 ps (SS), hold +93.4 ps (FF); shift setup +9420.0 ps (SS), hold +93.4 ps (FF)
     - 154 gates; func setup +58.1 ps (SS), hold +82.2 ps (FF); shift setup +5525.1 ps (SS), hold +82.2 ps (FF)
     - 154 gates; func setup +76.5 ps (SS), hold +66.2 ps (FF); shift setup +5631.5 ps (SS), hold +66.2 ps (FF)
   * - clock slew at TT, every clock pin, gates and buffers included
     - 60 ps
     - 54.5 ps at ``clkbuf_leaf_0__05016_/A``, 5,209 pins
     - 50.4 ps at ``clkbuf_leaf_1__05084_/A``, 5,255 pins
     - 56.5 ps at ``u_bcast.pair_samples[0]$_DFFE_PP_/CLK``, 0 of 12,999 pins over
     - 99.7 ps at ``clkbuf_leaf_4__13540_/A``, 6 of 13,209 pins over
   * - power at the virus load, routed netlist, TT
     - tile 11.8 mW, engine 197 mW (before: tile 10.7 mW, engine 178 mW)
     - 7.47 mW
     - 8.47 mW
     - 139.71 mW
     - 156.97 mW
   * - static drop at the virus load, each level's share of all instances
     - tile 0.9%, top 1.5%
     - VDD 0.25%, VSS 0.23%
     - VDD 0.28%, VSS 0.33%
     - VDD 0.75%, VSS 0.61%
     - VDD 0.97%, VSS 0.70%
   * - static drop, each level's share at clock cells, and at the tile pins
     - tile 0.6%, top 1.0%, tile pins 1.0%
     - VDD 0.25%, VSS 0.23%
     - VDD 0.28%, VSS 0.33%
     - VDD 0.75%, VSS 0.58%; tile pins VDD 0.43%, VSS 0.45%
     - VDD 0.97%, VSS 0.68%; tile pins VDD 0.48%, VSS 0.51%
   * - static drop summed on every tile copy, all cells
     - 2.4%
     - -
     - -
     - worst copy VDD 0.68%, VSS 0.68%
     - worst copy VDD 0.76%, VSS 0.84%
   * - static drop summed on every tile copy, clock cells
     - 1.6%
     - -
     - -
     - worst copy VDD 0.68%, VSS 0.68%
     - worst copy VDD 0.76%, VSS 0.84%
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
     - 13,803 each
     - 35,537 own, 142,993 in all
     - 39,389 own, 149,813 in all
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

Power at the virus load
-----------------------

``make power-report`` on run 47:

.. list-table:: Power in mW, test=workload,seed=1,period_ns=0.8, mode func, corner TT (build/signoff/mde_tile, DEF 2b7fe7cc; build/signoff/mde_top, DEF c2824a02)
   :header-rows: 1

   * - Group
     - ``mde_tile``
     - ``mde_top``
   * - logic, sequential and combinational
     - 7.31
     - 21.15
   * - clock network
     - 1.16
     - 4.43
   * - SRAMs, as analysed
     -
     - 63.66
   * - tiles, 8 copies
     -
     - 67.72
   * - total
     - 8.47
     - 156.97

.. list-table:: SRAM power in mW (build/signoff/mde_top, DEF c2824a02)
   :header-rows: 1

   * - Macro
     - Count
     - Figure, each
     - Model draws, each
     - Added, each
     - Analysed, each
     - Analysed, all
     - Over the figures
   * - ``fakeram7_256x32``
     - 10
     - 2.22
     - 3.51 to 3.53
     - 0.00
     - 3.51 to 3.53
     - 35.17
     - +12.97
   * - ``fakeram_256x128``
     - 5
     - 5.56
     - 3.53 to 3.68
     - 2.10
     - 5.63 to 5.78
     - 28.49
     - +0.69

Own faults
----------

``make own-faults`` was not part of run 47. Run on its build afterwards, it
first failed three cases that still held release 1.x figures:
``revision-fault`` expected the flipped bit to read ``4d440103``,
``flat-timing-fault`` planted nothing because its clock was still 888 ps,
and ``pair-far-fault`` moved revision bit 3 only 4.6 um from its load in the
new layout. With those three cases carried over to release 2.0, the same
build gave::

    own-faults PASS: 33 targets

What was not checked
--------------------

The flow read six clock buffer inputs over 60 ps at TT (worst 99.7 ps on a
JND line gate's subtree), while sign-off's clock slew at the registers is
55.3 ps. The tiles' clock root stands in the source SRAMs' block at 0.97% of
the clock cells' 1.0% share. Both are listed in the README's "Known
weaknesses".
