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
has run: that was run 18, and the RTL has stayed at commit ``76dff5a`` since.

Release 1.0 rebuilt
-------------------

Run 11 was ``make signoff`` from a clean checkout of release 1.0's commit
``a41b6c0`` beside the locked limits and the locked testbench, with the
sign-off command's version 1.6d. Both levels gave SIGNOFF PASS with the
figures of run 10, and every own check passed, so release 1.0 stays buildable
from its own commit:

.. code-block:: none

   SIGNOFF PASS mde_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mde_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... power_mw=197.66 period_ns=0.888 setup_slack_ns=0.012793 hold_slack_ns=0.007013 ...
   own-checks PASS: 9 targets

Its sign-off folders gave the power by instance that the tables below take
as the state before the change.

RTL and tests
-------------

The RTL change adds ``clock_gate`` and a gate for each group of the
specification's table, 13 in each tile and 154 in the top. The locked
testbench passed all ten runs at both levels on the gated RTL at once, with
a decision latency of 12 cycles. On the gated RTL the tile's mutation run
caught 30 of 30 mutants and 19 of 20 in control logic, as release 1.0 did,
and its one survivor is the same mutation (the rate term's lambda register
loading in every cycle), now drawn as number 102.

Three of the project's checks had to follow the gates. The scan stitching and
the floorplan check trace a register's clock through its gate to the port,
the crossing check's fault case delays the crossing gate's enable, and the
tile's equivalence reference reads the gate cell's Liberty. The floorplan
check now also holds every gate to its wrapper and to ``scan_en`` as its test
enable (``make gate-enable-fault`` shows it failing).

Layout runs
-----------

The tile was sized again from its first synthesis (2,426 um2 of cells) and
the top floorplanned again around it. These runs of both levels led to the
released layouts. Setup is the flow's worst at SS after its last stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 12
     - tile 78.84 x 72.36 um in 16 columns of 4.86 um
     - tile routed clean, +24.3 ps, but 58.1% at sign-off, and one lane's
       store 1.42 columns from its own
   * - 13
     - tile of 267 rows, top around it
     - the tile's tree 203 to 215 ps deep against 162 to 165 in release 1.0,
       because every gate adds a stage. The top delayed its own registers to
       match, and the core reset's one-period bound missed by 33 ps
   * - 14
     - tile tree of BUFx16f and BUFx12, the core reset's first stage fixed
       beside its pin
     - tile tree 173 to 186 ps, top +16.7 ps, but one leaf at 65.2 ps of
       clock slew with its largest driver
   * - 15
     - gated clocks off the registers in global placement, a middle column
       for the tile's control logic, channels of 5.724 um
     - lanes within a column, top +34.0 ps before its ECO, whose
       repair_design on every net over the tiles then lost the tiles' scan
       outputs by up to 22.6 ps
   * - 16
     - tile chains in strips with both ends at the scan pins, the ECO's
       design repair cut down to the nets that break a limit, the tile lag
       trimmed
     - tile scan outputs 292 to 318 ps after its clock, against 314 to
       367 ps, and the top +19.6 ps
   * - 17
     - sign-off of run 16's build
     - tile PASS, 7.49 mW. Top 139.95 mW and every check but three passed:
       ``rtl`` read the arrays written on several gated clocks as memories,
       ``electrical`` found two pins of one 343 um net at 460 ps against
       320, and ``levels`` saw RTL edited during the run
   * - 18
     - the arrays packed, design repair on nets over 250 ps, flat-timing
       budgets in the last ECO round, the row-best gate skewed, four ECO
       rounds; ``make signoff`` from a clean checkout of ``e3348f5``
     - tile PASS; top FAIL in ``electrical`` alone (below)
   * - 19
     - design repair in the ECO also on every signal net routed over
       150 um; ``make signoff`` from a clean checkout of ``471bc1d``
     - see below

Run 18
------

Run 18 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit ``e3348f5`` beside the locked limits and testbench, with an empty
build folder. The tile passed; the top failed one check:

.. code-block:: none

   SIGNOFF PASS mde_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL mde_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   electrical slew/func/SS: 3 pins over; worst _39478_/A 0.8196 ns (at most 0.32), _60551_/A 0.7895 ns (at most 0.32)
   own-checks PASS: 10 targets

The worst net runs 306 um across the die from an INVx1. The ECO's session
read 186 ps of slew on it where sign-off read 820 ps, so the ECO's 250 ps
threshold for design repair never picked it. Commit ``471bc1d`` has the ECO
also repair every signal net routed over 150 um, five nets on this layout.
On a build whose layouts matched run 18's up to the top's ECO, the changed
ECO gave a top on which ``signoff run --only electrical,slack`` passed, with
+22.5 ps of setup at SS and +7.8 ps of hold at FF. Run 18's own checks
all passed; their figures are those of run 19 below except where named.

Run 19: release 1.1
-------------------

Run 19 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit ``471bc1d`` beside the locked limits and testbench, with an empty
build folder and sign-off 1.6d. ``signoff lock`` passed. Both levels gave
SIGNOFF PASS and every own check passed:

.. code-block:: none

   SIGNOFF PASS mde_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=5807.9 cell_area_um2=3233.8 power_mw=7.4907 setup_slack_ns=0.023494 hold_slack_ns=0.007894 ...
   SIGNOFF PASS mde_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... die_area_um2=89521 cell_area_um2=9491.8 power_mw=140.24 setup_slack_ns=0.022529 hold_slack_ns=0.007841 ...
   mutants (tile): 100 % (at least 85), 30 of 30 caught; control 95 % (at least 70), 19 of 20 caught
   mutants (top): 100 % (at least 85), 30 of 30 caught; control 100 % (at least 70), 20 of 20 caught
   clocks (top, TT): 54.441 ps (at most 60), u_select.queue_read_q[1]$_DFFE_PP_/CLK; 0 of 11915 pins over
   scan_shift PASS: mde_tile, 16 chains, 5003 flops, longest 313
   scan_shift PASS: mde_top, 160 chains, 51939 flops, longest 377
   flat_timing PASS: SS func setup WNS 10.3 TNS 0.0, hold WNS 20.7 TNS 0.0, skew 67.4 ps
   flat_timing PASS: FF func setup WNS 193.4 TNS 0.0, hold WNS 4.8 TNS 0.0, skew 36.5 ps
   flat_timing PASS: SS shift setup WNS 581.7 TNS 0.0, hold WNS 20.7 TNS 0.0, skew 67.4 ps
   flat_timing PASS: FF shift setup WNS 744.1 TNS 0.0, hold WNS 4.8 TNS 0.0, skew 36.5 ps
   formal-gating PASS
   own-checks PASS: 10 targets

Sign-off's line for each check, the tile first and then the top, in the order
in which they finished:

.. code-block:: none

   mde_tile N/A   frozen       the configuration freezes nothing
   mde_tile N/A   rebuilt      no [[rebuilt]] view is listed
   mde_tile PASS  lock         3 of 3 items passed, 0 s
   mde_tile N/A   antenna      the kit has no antenna rules
   mde_tile N/A   macros       the layout holds no macro
   mde_tile PASS  placement    4 of 4 items passed, 11 s
   mde_tile PASS  size         2 of 2 items passed, 20 s
   mde_tile PASS  structure    6 of 6 items passed, 20 s
   mde_tile PASS  grid         7 of 7 items passed, 23 s
   mde_tile PASS  crossings    4 of 4 items passed, 42 s
   mde_tile PASS  design       14 of 14 items passed, 43 s
   mde_tile PASS  equiv        5 of 5 items passed, 47 s
   mde_tile PASS  parasitics   3 of 3 items passed, 54 s
   mde_tile PASS  electrical   13 of 13 items passed, 54 s
   mde_tile PASS  corners      11 of 11 items passed, 55 s
   mde_tile PASS  slack        30 of 30 items passed, 56 s
   mde_tile PASS  routing      6 of 6 items passed, 71 s
   mde_tile PASS  lvs          7 of 7 items passed, 73 s
   mde_tile PASS  rtl          6 of 6 items passed, 169 s
   mde_tile PASS  bench        13 of 13 items passed, 197 s
   mde_tile PASS  exceptions   3 of 3 items passed, 224 s
   mde_tile PASS  clocks       10 of 10 items passed, 224 s
   mde_tile PASS  constrained  19 of 19 items passed, 224 s
   mde_tile PASS  sdc          20 of 20 items passed, 225 s
   mde_tile PASS  coverage     3 of 3 items passed, 225 s
   mde_tile PASS  drc          3 of 3 items passed, 277 s
   mde_tile PASS  gatesim      20 of 20 items passed, 286 s
   mde_tile PASS  mutants      2 of 2 items passed, 322 s
   mde_tile PASS  power        3 of 3 items passed, 356 s
   mde_tile PASS  ir           2 of 2 items passed, 380 s
   mde_tile N/A   levels       no macro is a hardened block with a gds and no netlist
   mde_tile PASS  goals        2 of 2 items passed, 0 s
   mde_tile N/A   faults       no [[fault]] is listed for this run
   mde_tile N/A   record       15 figures were written to runs/signoff.csv, not compared
   mde_top  N/A   frozen       the configuration freezes nothing
   mde_top  N/A   rebuilt      no [[rebuilt]] view is listed
   mde_top  PASS  lock         3 of 3 items passed, 0 s
   mde_top  PASS  size         2 of 2 items passed, 26 s
   mde_top  PASS  structure    7 of 7 items passed, 28 s
   mde_top  N/A   antenna      the kit has no antenna rules
   mde_top  PASS  design       14 of 14 items passed, 94 s
   mde_top  PASS  equiv        6 of 6 items passed, 103 s
   mde_top  PASS  bench        14 of 14 items passed, 114 s
   mde_top  PASS  coverage     3 of 3 items passed, 122 s
   mde_top  PASS  rtl          6 of 6 items passed, 153 s
   mde_top  PASS  crossings    7 of 7 items passed, 162 s
   mde_top  PASS  placement    4 of 4 items passed, 181 s
   mde_top  PASS  parasitics   3 of 3 items passed, 184 s
   mde_top  PASS  electrical   13 of 13 items passed, 185 s
   mde_top  PASS  slack        36 of 36 items passed, 188 s
   mde_top  PASS  corners      11 of 11 items passed, 189 s
   mde_top  PASS  grid         7 of 7 items passed, 231 s
   mde_top  PASS  lvs          7 of 7 items passed, 437 s
   mde_top  PASS  macros       15 of 15 items passed, 477 s
   mde_top  PASS  power        4 of 4 items passed, 533 s
   mde_top  PASS  gatesim      20 of 20 items passed, 576 s
   mde_top  PASS  routing      6 of 6 items passed, 718 s
   mde_top  PASS  ir           2 of 2 items passed, 765 s
   mde_top  PASS  mutants      2 of 2 items passed, 817 s
   mde_top  PASS  drc          3 of 3 items passed, 958 s
   mde_top  PASS  clocks       16 of 16 items passed, 1502 s
   mde_top  PASS  exceptions   3 of 3 items passed, 1502 s
   mde_top  PASS  constrained  19 of 19 items passed, 1503 s
   mde_top  PASS  sdc          23 of 23 items passed, 1504 s
   mde_top  PASS  levels       1 of 1 items passed, 0 s
   mde_top  PASS  goals        4 of 4 items passed, 0 s
   mde_top  N/A   faults       no [[fault]] is listed for this run
   mde_top  N/A   record       17 figures were written to runs/signoff.csv, not compared

The run used ``--record``, because release 1.1's layouts move release 1.0's
recorded figures by more than sign-off's 2%, so ``record`` wrote run 19's
figures to ``runs/signoff.csv`` and compared none. The mutation scores equal release 1.0's at
both levels (run 10 gave the same counts), and the tile's one survivor is
mutant 102, the same mutation as release 1.0's mutant 103, which
``make formal-m103`` proves changes no output of the tile.

After the whole run, these targets ran on its build: ``make handoff`` and
``make handoff-readback`` (``read_views PASS: 2 abstracts and 6 Liberty views``;
the top's abstract is 474,329 bytes), ``make timing-tables``,
``make pin-table``, ``make power-report``, ``make ir-maps``,
``make power-compare`` with run 10's folders as the runs before,
``make power-light``, ``make clock-buffer-slew`` and ``make doc-pictures``.
Their results are in the physical and integration guides. The timing tables,
the README's targets table and the power comparison first stopped on this
build, because their scripts looked for the gates and the packed arrays under
release 1.0's names; they were mended and run again. ``make own-faults`` first
failed ``targets-fault``, whose case widened release 1.0's outline by its
literal die line and so planted nothing on release 1.1's tile. With the case
mended it gave ``own-faults PASS: 13 targets``, each check failing on its bad
input.

Clock slew at TT (``make clock-buffer-slew``, the flow's extraction). Release
1.0's net into ``clkbuf_4_10__f_core_clk`` reached 62.5 ps. Release 1.1 has
no such buffer; its core clock tree has five level-4 buffers, and the worst
input among all 19 level-4 buffers of the three trees is 44.6 ps:

.. code-block:: none

   level 4: 19 buffers, input slew worst 44.6 ps at clkbuf_4_4__f_core_clk/A
   level leaf: 575 buffers, input slew worst 55.9 ps at clkbuf_leaf_2__13235_/A
   gates: 154, clock input slew worst 46.8 ps at u_select.g_tile_best[2].u_done_gate.u_icg/CLK
   level 4 buffer clkbuf_4_4__f_core_clk (BUFx8_ASAP7_75t_L), input net clknet_leaf_1_core_clk, 44.6 ps
   tile tt clock slew worst 47.8 ps at clkbuf_leaf_1__05013_/A over 5197 clock pins

Every clock pin of both levels, gates and buffers included, is within 60 ps
at TT.

Power, run 10 against run 19, at the virus load (``test=workload,seed=1``,
function mode, TT, routed netlist), from ``make power-compare``; the table by
register group is in the physical guide, section "Clock gating":

.. list-table:: Power in mW
   :header-rows: 1

   * - Group
     - Tile, 1.0
     - Tile, 1.1
     - Top, 1.0
     - Top, 1.1
   * - clock network
     - 2.70
     - 1.06
     - 6.46
     - 3.51
   * - sequential
     - 7.80
     - 3.65
     - 15.19
     - 7.21
   * - combinational
     - 2.93
     - 2.78
     - 10.53
     - 11.47
   * - macros (tiles and SRAMs)
     - 0.00
     - 0.00
     - 165.48
     - 118.05
   * - total
     - 13.42
     - 7.49
     - 197.66
     - 140.24
   * - target of release 1.1
     - 
     - at most 10.7
     - 
     - at most 178
   * - specification's estimate
     - 
     - about 9.1
     - 
     - about 155
   * - light load, ``test=stalls,seed=2`` (``make power-light``)
     - 11.13
     - 5.35
     - 173.20
     - 116.49

Both power targets are met. The gated groups save 5.78 mW a tile and
10.91 mW in the top's own logic, against estimates of 4.3 and 8.0 mW.

Every target, release 1.0 (run 10, from the README as of commit ``2c4287f``)
against release 1.1 (run 19), as ``make targets-compare BEFORE=2c4287f``
printed it:

.. list-table:: Targets before (Sign-off run 10 at commit a41b6c0 (tile DEF 033f1dfc, top DEF 67fd8fa5), tile PASS, top PASS) and after (Sign-off run 19 at commit 471bc1d (tile DEF ca55c23c, top DEF 1527ccb3), tile PASS, top PASS)
   :header-rows: 1

   * - Target
     - Limit
     - Tile before
     - Tile after
     - Top before
     - Top after
   * - core clock, function mode
     - 0.888 ns, uncertainty 27 ps setup, 10 ps hold
     - setup +30.6 ps (SS), hold +10.5 ps (FF)
     - setup +23.5 ps (SS), hold +7.9 ps (FF)
     - setup +12.8 ps (SS), hold +7.0 ps (FF)
     - setup +22.5 ps (SS), hold +7.8 ps (FF)
   * - AHB clock, function mode, asynchronous to core
     - 2.0 ns, uncertainty 60 ps setup, 10 ps hold
     - -
     - -
     - setup +428.2 ps (SS), hold +11.8 ps (FF)
     - setup +376.8 ps (SS), hold +12.1 ps (FF)
   * - core reset and configuration crossings, bounded
     - 0.888 ns max delay
     - -
     - -
     - worst +27.6 ps (SS), both modes
     - worst +67.4 ps (SS), both modes
   * - shift mode, both clocks
     - 10.0 ns, uncertainty as in function
     - setup +5058.0 ps (SS), hold +10.5 ps (FF)
     - setup +5253.5 ps (SS), hold +7.9 ps (FF)
     - setup +4315.5 ps (SS), hold +7.0 ps (FF)
     - setup +4364.1 ps (SS), hold +7.8 ps (FF)
   * - flat timing of both levels
     - >= 0
     - -
     - -
     - func setup +4.2 ps (SS), hold +7.2 ps (FF); shift setup +643.0 ps (SS), hold +7.2 ps (FF)
     - func setup +10.3 ps (SS), hold +4.8 ps (FF); shift setup +581.7 ps (SS), hold +4.8 ps (FF)
   * - core clock skew across the hierarchy
     - 100 ps
     - -
     - -
     - 35.5 ps (SS), 28.7 ps (FF)
     - 67.4 ps (SS), 36.5 ps (FF)
   * - port budget, candidate links
     - top 400 ps, tile 440 ps
     - 186 port bits, setup +162.0 ps (SS), hold +42.9 ps (FF)
     - 186 port bits, setup +100.4 ps (SS), hold +44.4 ps (FF)
     - 1,488 port bits, setup +118.0 ps (SS), hold +28.2 ps (FF)
     - 1,488 port bits, setup +47.2 ps (SS), hold +27.3 ps (FF)
   * - port budget, source link
     - top 355 ps
     - -
     - -
     - 65 port bits, setup +32.8 ps (SS), hold +25.7 ps (FF)
     - 65 port bits, setup +54.9 ps (SS), hold +32.0 ps (FF)
   * - port budget, decision output
     - top out 445 ps
     - -
     - -
     - 65 port bits, setup +137.0 ps (SS), hold +58.8 ps (FF)
     - 65 port bits, setup +164.1 ps (SS), hold +50.5 ps (FF)
   * - port budget, above row
     - top 480 ps
     - -
     - -
     - 281 port bits, setup +25.0 ps (SS), hold +25.3 ps (FF)
     - 281 port bits, setup +48.7 ps (SS), hold +28.3 ps (FF)
   * - port budget, AHB, ahb_rst_n included
     - top 800 ps
     - -
     - -
     - 94 port bits, setup +428.2 ps (SS), hold +17.9 ps (FF)
     - 94 port bits, setup +376.8 ps (SS), hold +18.4 ps (FF)
   * - port budget, tile's broadcast, rst_n, credit, cost
     - tile 600 ps
     - 356 port bits, setup +74.2 ps (SS), hold +13.0 ps (FF)
     - 356 port bits, setup +58.5 ps (SS), hold +12.9 ps (FF)
     - -
     - -
   * - port budget, core_rst_n, scan
     - top 355 ps, tile 620 ps
     - 33 port bits, setup +56.5 ps (SS), hold +16.4 ps (FF)
     - 33 port bits, setup +44.2 ps (SS), hold +13.5 ps (FF)
     - 323 port bits, setup +12.8 ps (SS), hold +24.9 ps (FF)
     - 323 port bits, setup +22.5 ps (SS), hold +29.6 ps (FF)
   * - port budget, every port in shift mode
     - 40% of the shift period, 4000 ps
     - 575 port bits, setup +5058.0 ps (SS), hold +13.0 ps (FF)
     - 575 port bits, setup +5253.5 ps (SS), hold +12.9 ps (FF)
     - 2,316 port bits, setup +4315.5 ps (SS), hold +17.9 ps (FF)
     - 2,316 port bits, setup +4364.1 ps (SS), hold +18.4 ps (FF)
   * - scan chains
     - tile 16, top ports 160, at most 400 flops each
     - 16 chains of 5,003 flops, longest 313
     - 16 chains of 5,003 flops, longest 313
     - 160 chains of 51,939 flops, longest 377
     - 160 chains of 51,939 flops, longest 377
   * - control outputs known after reset
     - every one
     - -
     - -
     - 16 control outputs known in 1591 core and 709 AHB cycles after reset, 1 decisions
     - 16 control outputs known in 1591 core and 709 AHB cycles after reset, 1 decisions
   * - tile aspect ratio
     - 1.3
     - 1.18 (87.48 x 74.25 um)
     - 1.21 (83.70 x 69.39 um)
     - -
     - -
   * - tile utilization
     - 58%
     - 57.2%
     - 57.8%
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
     - 693 of 1160 tracks free (59.7%)
     - 603 of 1084 tracks free (55.6%)
     - -
     - -
   * - channels between tiles
     - 10 um
     - -
     - -
     - widest channel 5.40 um
     - widest channel 5.72 um
   * - SLVT share of cells
     - 35%
     - 3.4%
     - 4.2%
     - 7.5% (engine 4.9%)
     - 7.5% (engine 5.5%)
   * - clock gating checks, every gate's enable
     - >= 0
     - not a target
     - 13 gates; func setup +217.6 ps (SS), hold +99.7 ps (FF); shift setup +9329.6 ps (SS), hold +99.7 ps (FF)
     - not a target
     - 154 gates; func setup +54.9 ps (SS), hold +93.6 ps (FF); shift setup +5521.9 ps (SS), hold +93.6 ps (FF)
   * - clock slew at TT, every clock pin, gates and buffers included
     - 60 ps
     - not a target
     - 47.8 ps at ``clkbuf_leaf_1__05013_/A``, 5,197 pins
     - not a target
     - 55.9 ps at ``clkbuf_leaf_2__13235_/A``, 0 of 12,927 pins over
   * - power at the virus load, routed netlist, TT
     - tile 10.7 mW, engine 178 mW
     - not a target
     - 7.49 mW
     - not a target
     - 140.24 mW
   * - static drop at the virus load, each level's share of all instances
     - tile 0.9%, top 1.5%
     - VDD 0.30%, VSS 0.35%
     - VDD 0.26%, VSS 0.24%
     - VDD 0.88%, VSS 0.85%
     - VDD 0.76%, VSS 0.67%
   * - static drop, each level's share at clock cells, and at the tile pins
     - tile 0.6%, top 1.0%, tile pins 1.0%
     - VDD 0.29%, VSS 0.33%
     - VDD 0.26%, VSS 0.24%
     - VDD 0.88%, VSS 0.74%; tile pins VDD 0.46%, VSS 0.85%
     - VDD 0.76%, VSS 0.67%; tile pins VDD 0.42%, VSS 0.45%
   * - static drop summed on every tile copy, all cells
     - 2.4%
     - -
     - -
     - worst copy VDD 0.76%, VSS 1.20%
     - worst copy VDD 0.69%, VSS 0.70%
   * - static drop summed on every tile copy, clock cells
     - 1.6%
     - -
     - -
     - worst copy VDD 0.75%, VSS 1.18%
     - worst copy VDD 0.69%, VSS 0.70%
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
     - 16,393 each
     - 13,432 each
     - 45,621 own, 176,765 in all
     - 35,405 own, 142,861 in all
   * - die area
     - tile 6,500 um2, top 96,700 um2
     - 6,495.4 um2
     - 5,807.9 um2
     - 96,677.6 um2
     - 89,520.6 um2
   * - router rule violations, DRC
     - 0
     - router 0 violations, DRC 0
     - router 0 violations, DRC 0
     - router 0 violations, DRC 0
     - router 0 violations, DRC 0

What stays open:

- The SRAMs' models are typical-only and their layouts empty, so the top's
  SRAM power (58.12 mW as analysed) and drop are estimates, as in release 1.0.
- The tiles' timing views are written for function mode only; flat timing in
  shift mode stands in for the shift paths inside the tiles.
- The tiles' views put the mean clock arrival about 20 ps earlier at SS than
  flat timing does. The last ECO round compensates for it, and flat timing
  checks every port path.
- The selector's row-best gate carries one buffer of deliberate skew.
- The proof that gating changes no register's loads models the kit's clock
  gate from its stated function, and the joining step of the three tasks of
  the mutant-103 proof is argued, not checked by the tool.
- The shift-mode reset case rests on the tester holding both resets.
- The floorplan check finds each lane's FIFO registers within 0.94 columns
  of their own in run 19, close to its bound of one column.

Continuous integration (``.ci/run``) passed 11 of 11 steps in 478 s from a
fresh clone of commit ``7b6ac5d``, which holds release 1.1's design and the
records above, with an empty ``HOME``.
