Release 1.2: spare cells and a revision register
================================================

Reason for the RTL change
-------------------------

The RTL of release 1.1 was frozen at commit ``76dff5a`` and signed off at
commit ``471bc1d`` (run 19). A review of that release found two gaps that a
block handed to chip integration must not have:

- The layout holds no spare cell, so any later change of function needs a new
  layout of every layer.
- Software cannot tell one release of the engine from another.

The freeze is lifted for the ``ID`` register alone (interface document,
section "Registers"), whose release fields come from revision tie pairs that
a later release can change with metal. Nothing else in the RTL changes. The
RTL is frozen again from run 28, release 1.2's first full sign-off run, at
the RTL of commit ``9c08398``.

Release 1.1 rebuilt
-------------------

Run 20 was ``make signoff`` from a clean checkout of release 1.1's commit
``471bc1d``, beside the same limits, with an empty build folder and the
sign-off command's version 1.6d. Every figure that run 19 recorded in
``runs/signoff.csv`` came out the same to the digits recorded (15 of the
tile, 17 of the top), and the project's own checks passed:

.. code-block:: none

   SIGNOFF FAIL mde_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mde_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
   own-checks PASS: 10 targets

``record`` fails because the ``runs/signoff.csv`` of commit ``471bc1d`` still
holds release 1.0's figures: run 19 wrote release 1.1's with ``--record``,
and they were committed after it. ``levels`` of the top follows from the
tile's failed run. Release 1.1 therefore rebuilds to its signed-off figures
from its own commit, and a sign-off of that commit passes only with
``--record``, as run 19 did.

RTL and testbench
-----------------

``cfg_ahb`` reads ``ID`` through the same registered read path as every
other register. ``DESIGN_CODE`` is a constant, and each bit of ``MAJOR`` and
``MINOR`` comes from a ``revision_bit`` wrapper whose two tie cells synthesis
keeps. In the synthesized top each connected tie output drives an input of
the read multiplexer (an ``AO32``, ``AO332`` or ``AND3`` gate) whose logic
reaches the ``ahb_hrdata`` register of its bit, so the constant is not folded
into the logic. The top grew by 102 cells, 32 of them the pairs' ties; the
tile's netlist is the same as release 1.1's, byte for byte.

The testbench checks ``ID`` against the model, a write to it, a read in the
first cycle after an AHB reset (two wait states in every run) and a read
during a core reset (no wait state). The unmapped address list has ``0x14C``
in place of ``0x148``. ``make revision-fault`` flips the revision tie pair of
``MINOR`` bit 0 in a copy of the RTL, and the ``regs`` run then fails as it
must: ``MISMATCH: ID: register 148 reads 4d440103, expected 4d440102``.

.. list-table:: Testbench figures, sign-off's bench, coverage and mutants checks
   :header-rows: 1

   * - Level
     - Runs
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``mde_tile``
     - 13 of 13
     - 139 of 139
     - 56 of 56
     - 30 of 30
     - 19 of 20
   * - ``mde_top``
     - 14 of 14
     - 693 of 693
     - 289 of 289
     - 30 of 30
     - 20 of 20

The tile's survivor is release 1.1's, the rate term's lambda register loading
in every cycle, which the mutant 103 proof shows changes no output. One of
the top's mutants falls on the new read of ``ID`` and is caught by ``regs``.

Spare cells and revision pairs
------------------------------

``flow/lib/spares.tcl`` adds the clusters right after global placement at
both levels, and the revision pairs at the top, as the specification gives.
Run 21 built both levels with them from the first spares commit and the ID
register. The tile met every check that was run on it (``equiv``, ``rtl``,
``structure``, ``crossings``, ``placement``, ``routing``, ``slack``,
``clocks``, ``electrical``), at +32.4 ps setup and +7.5 ps hold. Equivalence
takes the spare flops as they are: their D is tied and their outputs reach
only the scan path, which it holds still. The top failed ``slack`` alone:

.. code-block:: none

   func SS setup -109.4 ps on 36 of 29,242 endpoints
   src_first -> u_jnd_build.g_line[1].g_group[1].u_gate.u_icg/ENA (clock gating check)

The same top without spares or pairs, built in a scratch folder, missed by
92.4 ps, and the spares alone, before the ID register's RTL, met at
+18.6 ps. The small change of netlist had moved global placement: the
enable decode of the JND builder's 48 line gates sat about 150 um east of the
gates, whose enables come from the source ports on the west edge, and each
enable crossed the spine and came back (about 480 um of wire). Placement
saw +18.5 ps, because it clocks every pin ideally, while the clock tree
reaches a gate's clock pin about 160 ps before the registers behind it.

Four changes closed it, each judged on the routed top:

.. list-table:: Top setup at SS in function mode, flow's timing
   :header-rows: 1

   * - Run
     - Change
     - After clock tree (ps)
     - Routed, last ECO round (ps)
   * - 21
     - spares and pairs, release 1.1's flow
     - -115.8
     - -112.1
   * - 22
     - placement clocks every gate's pin 150 ps early
     - -30.9
     - -24.9
   * - 23
     - the clock tree stage moves every gate under 10 ps one or two buffers
       later, before its first setup repair
     - +5.9
     - -5.1
   * - 24
     - the same after the first setup repair
     - 0.0
     - -18.1
   * - 25
     - a buffer at a time, up to three, to 25 ps
     - +2.0
     - -21.1
   * - 26
     - the same to 60 ps
     - +1.4
     - -3.1
   * - 27
     - the same, and each ECO round moves a gate still late on the routed
       wires, or one whose registers' incoming paths fail, by one more
       buffer
     - +1.4
     - +3.5

Run 28, the release run below, built the same top from a clean checkout and
read the same figures at every stage (+1.4 ps after the clock tree, +3.5 ps
after the last ECO round, +8.0 ps in sign-off).

Run 23 moved 51 gates by two buffers each on timing read before any repair,
which moved the selector's gates needlessly and left its compare chains
5 ps short. Runs 24 and 25 judged the gates after the first repair, but
routing moved the long enables by up to 45 ps from that estimate, and two
gates that had read over 25 ps ended 21 ps short. A placement model of
200 ps instead of 150 ps was tried once and left the clock tree at -80 ps,
so it was dropped. In run 27 the clock tree stage moved the 48 line gates
(three buffers for most), and the first ECO round moved one more line gate
and the selector's done gate of tile 7, whose compare chain came in 7 ps
late while the paths out of its registers kept 42 ps. The registers behind
the line gates launched with over 150 ps to spare, so the moves leave them
over 75 ps, and the hold repairs pay for the later capture.

First sign-off of release 1.2
-----------------------------

Run 28 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit ``9c08398``, beside the locked limits, with an empty build folder and
sign-off 1.6d. The tile passed. The top failed ``clocks`` alone:

.. code-block:: none

   SIGNOFF PASS mde_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL mde_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
   mde_top clocks port_skew/func/SS/core_clk: 0.096408 ns (at most 0.0444), u_jnd_build.line_q[4]$_DFF_P_/CLK at 0.5164, mean 0.42; 1835 of 2337 port registers over
   mde_top clocks port_skew/func/TT/core_clk: 0.070437 ns (at most 0.0444), 111 of 2337 port registers over
   mde_top clocks port_skew/func/FF/core_clk: 0.054838 ns (at most 0.0444), 40 of 2337 port registers over
   mde_top slack 0.007974 ns (at least 0), scan_in[41] to u_tile2/scan_in[9]
   mde_tile slack 0.032363 ns (at least 0), g_lane[10].u_lane.excess_q[1]$_DFF_P_/QN to g_lane[10].u_lane.square[19]$_DFF_P_/D

Every register of the JND builder's line buffers takes a source port as its
input, so sign-off holds its clock within 5% of the period of the mean
arrival. The clock tree stage had moved their 48 gates up to three buffers
later to close the gates' enables, which put the registers up to 96 ps after
the mean at SS. The gates' enables and the port skew cannot both be met with
the enable decode where the placer leaves it. Two more attempts were made on
the routed top after run 28, and neither was carried into a sign-off run:

- Run 29 took each late gate whose registers sit at ports over its subtree,
  driving its 40 registers from one buffer and putting the subtree's delay
  ahead of the gate, so that the registers keep their arrival. The subtree
  was only one level deep beside one buffer, so the gate gained about 25 ps,
  several enables stayed 29 to 34 ps short, and the registers, already about
  40 ps after the mean as release 1.1 built them, came out 47 to 58 ps after
  it. The gate with 22 registers and a deeper tree came out 260 ps late.
- Run 30 moved the cells of every enable cone that starts at a port, 98
  cells for 50 gates, to the centre of the gates that they feed right after
  global placement. The decode cells also feed the builder's other logic,
  and setup after the clock tree fell to -85 ps (-73 ps after routing).

Both were returned to run 28's scripts, and the port skew of the line
registers was listed in ``signoff/pending`` with run 28's 96 ps at SS as its
best figure. Run 22, which leaves the registers where the tree puts them,
misses setup by 25 ps instead. Sign-off's mean (0.42 ns at SS) lies below
the mean over the top's own 8,696 core registers that a session of the flow
reads on the same layout (0.45 ns): it is the mean of the clock pins' early
and late arrivals, where the flow's figure was the late one.

The tile's utilization at sign-off was 56.9%, under the 57% to 58% band that
its outline was derived for: its routed cells came to 3,222 um2 with the
spares where the derivation expected 3,258 um2, because repair grew the tile
by 15.0% in run 28 where run 19's grew it by 15.9%.

Gates placed with their registers, and a tile of 255 rows
---------------------------------------------------------

All three attempts above kept the placement of the gates as the placer left
it. A probe of run 28's layout showed where the enables lost their time: at
the end of placement the 48 line gates stood at x = 200 to 206 um beside
their decode logic and the write counters (``in_group_q``, ``in_slot_q``),
and the routed top had them at x = 88 to 93 um, the centre of their
registers. Global placement holds the registers off their gated clocks, so
it placed each gate by its enable alone, and the clock tree moved it. The
write strobe then ran from the source ports at x = 0 to the decode at
x = 162 um and back to the gates, 338 ps from the port to a gate's enable
pin at SS, where the gates' library setup time at the slow enable slew took
another 53 to 71 ps.

The placement stage now places twice. After the first pass it fixes each
gate at the centre of the registers held off its clock, the second pass
places every other cell again, and the gates are released for legalization
and the clock tree (``fix_gates_at_registers`` in ``flow/lib/stage.tcl``).

- Run 31 built the top so on run 28's tile. The decode and the write
  counters came to x = 88 um beside the gates, the clock tree stage moved no
  gate, every line gate's enable kept 76 to 111 ps after routing, and each
  line gate's registers were clocked on average between 9 ps before and
  19 ps after the mean of the top's registers (late arrivals at SS), the
  latest register 22 ps after it. Setup was +21.6 ps at SS after routing.
- Run 32 added a tile of 254 rows. Its repair grew the cells to 3,274 um2,
  about 58.3% at sign-off, over the band.
- Run 33 took 255 rows (83.70 x 69.93 um): 3,238 um2 of cells, which
  sign-off of that tile alone read as 57.4% (PASS, 28 checks). The top came
  out at +12.1 ps setup and +7.3 ps hold in the flow's timing, with no gate
  moved by the clock tree or the ECO rounds.

``scripts/bumps.py`` rewrote the bump feed points from run 33's routed top,
whose die is 0.54 um shorter; the bumps keep their pitch and count (18 for
VDD, 17 for VSS).

Second sign-off of release 1.2
------------------------------

Run 34 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit ``5ff1cc1``. The tile passed, and the top failed ``clocks`` on one
item alone: the port skew row that ``signoff/pending`` still held found
nothing failing under it, and sign-off asks that such a row be removed. Every
other item of the top passed, the port skew of ``core_clk`` at 31.5 ps at SS
against the 44.4 ps limit. The run was stopped during the project's own
checks, the row was removed (commit ``57978fa``), and run 35 repeated it.

Run 35 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit ``57978fa``, beside the locked limits, with an empty build folder and
sign-off 1.6d:

.. code-block:: none

   SIGNOFF PASS mde_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mde_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   mde_top clocks port_skew/func/SS/core_clk: 0.031542 ns (at most 0.0444), u_select.half_q[1][23]$_DFF_P_/CLK at 0.4425, mean 0.4109; 0 of 2339 port registers over
   mde_top slack setup/func/SS 0.013251 ns (at least 0), scan_in[51] to u_tile3/scan_in[3]
   mde_tile slack setup/func/SS 0.029288 ns (at least 0), u_rate_term.rate_q[1]$_DFFE_PP_/QN to u_rate_term.low_q[22]$_DFF_P_/D
   mde_top ir drop/VDD 0.746 % (at most 1.5), 5.22 mV at hold50252 (167.697, 146.61)
   flat_timing PASS: SS func setup WNS 9.4 TNS 0.0, hold WNS 21.8 TNS 0.0, skew 48.4 ps
   own-checks PASS: 12 targets

Both levels are signed off in one clean run. Run 35 built the same layouts
as run 34 (the routed DEFs of both levels have the same MD5 sums). Hold is
+7.7 ps in the tile and +7.2 ps in the top at FF, power 7.47 mW a tile and
139.71 mW for the engine, static drop 0.249% in the tile and 0.746% in the
top. The flat timing of both levels, which run 28 had failed on its 100 ps
skew bound (132.2 ps at SS), reads 48.4 ps. ``runs/signoff.csv`` holds run
35's figures. Release 1.2 is commit ``57978fa``; the RTL is that of
``9c08398``, frozen from run 28.

``make own-faults`` on run 35's build showed every fault target failing on
its bad input (``own-faults PASS: 33 targets``).

Before and after
----------------

``make targets-compare BEFORE=8b2f294`` set the README's targets of release
1.1 (run 19) beside those of release 1.2 (run 35):

.. list-table:: Targets of run 19 (release 1.1) and run 35 (release 1.2)
   :header-rows: 1

   * - Target
     - Limit
     - Tile before
     - Tile after
     - Top before
     - Top after
   * - core clock, function mode
     - 0.888 ns, uncertainty 27 ps setup, 10 ps hold
     - setup +23.5 ps (SS), hold +7.9 ps (FF)
     - setup +29.3 ps (SS), hold +7.7 ps (FF)
     - setup +22.5 ps (SS), hold +7.8 ps (FF)
     - setup +13.3 ps (SS), hold +7.2 ps (FF)
   * - AHB clock, function mode, asynchronous to core
     - 2.0 ns, uncertainty 60 ps setup, 10 ps hold
     - -
     - -
     - setup +376.8 ps (SS), hold +12.1 ps (FF)
     - setup +381.5 ps (SS), hold +11.9 ps (FF)
   * - core reset and configuration crossings, bounded
     - 0.888 ns max delay
     - -
     - -
     - worst +67.4 ps (SS), both modes
     - worst +47.4 ps (SS), both modes
   * - shift mode, both clocks
     - 10.0 ns, uncertainty as in function
     - setup +5253.5 ps (SS), hold +7.9 ps (FF)
     - setup +5282.0 ps (SS), hold +7.7 ps (FF)
     - setup +4364.1 ps (SS), hold +7.8 ps (FF)
     - setup +4337.6 ps (SS), hold +7.2 ps (FF)
   * - flat timing of both levels
     - >= 0
     - -
     - -
     - func setup +10.3 ps (SS), hold +4.8 ps (FF); shift setup +581.7 ps (SS), hold +4.8 ps (FF)
     - func setup +9.4 ps (SS), hold +7.3 ps (FF); shift setup +667.1 ps (SS), hold +7.3 ps (FF)
   * - core clock skew across the hierarchy
     - 100 ps
     - -
     - -
     - 67.4 ps (SS), 36.5 ps (FF)
     - 48.4 ps (SS), 35.2 ps (FF)
   * - port budget, candidate links
     - top 400 ps, tile 440 ps
     - 186 port bits, setup +100.4 ps (SS), hold +44.4 ps (FF)
     - 186 port bits, setup +123.2 ps (SS), hold +43.6 ps (FF)
     - 1,488 port bits, setup +47.2 ps (SS), hold +27.3 ps (FF)
     - 1,488 port bits, setup +64.1 ps (SS), hold +25.1 ps (FF)
   * - port budget, source link
     - top 355 ps
     - -
     - -
     - 65 port bits, setup +54.9 ps (SS), hold +32.0 ps (FF)
     - 65 port bits, setup +57.5 ps (SS), hold +22.6 ps (FF)
   * - port budget, decision output
     - top out 445 ps
     - -
     - -
     - 65 port bits, setup +164.1 ps (SS), hold +50.5 ps (FF)
     - 65 port bits, setup +181.2 ps (SS), hold +52.2 ps (FF)
   * - port budget, above row
     - top 480 ps
     - -
     - -
     - 281 port bits, setup +48.7 ps (SS), hold +28.3 ps (FF)
     - 281 port bits, setup +18.4 ps (SS), hold +18.5 ps (FF)
   * - port budget, AHB, ahb_rst_n included
     - top 800 ps
     - -
     - -
     - 94 port bits, setup +376.8 ps (SS), hold +18.4 ps (FF)
     - 94 port bits, setup +381.5 ps (SS), hold +14.3 ps (FF)
   * - port budget, tile's broadcast, rst_n, credit, cost
     - tile 600 ps
     - 356 port bits, setup +58.5 ps (SS), hold +12.9 ps (FF)
     - 356 port bits, setup +51.8 ps (SS), hold +7.7 ps (FF)
     - -
     - -
   * - port budget, core_rst_n, scan
     - top 355 ps, tile 620 ps
     - 33 port bits, setup +44.2 ps (SS), hold +13.5 ps (FF)
     - 33 port bits, setup +48.7 ps (SS), hold +11.5 ps (FF)
     - 323 port bits, setup +22.5 ps (SS), hold +29.6 ps (FF)
     - 323 port bits, setup +13.3 ps (SS), hold +22.8 ps (FF)
   * - port budget, every port in shift mode
     - 40% of the shift period, 4000 ps
     - 575 port bits, setup +5253.5 ps (SS), hold +12.9 ps (FF)
     - 575 port bits, setup +5282.0 ps (SS), hold +7.7 ps (FF)
     - 2,316 port bits, setup +4364.1 ps (SS), hold +18.4 ps (FF)
     - 2,316 port bits, setup +4337.6 ps (SS), hold +14.3 ps (FF)
   * - scan chains
     - tile 16, top ports 160, at most 400 flops each
     - 16 chains of 5,003 flops, longest 313
     - 16 chains of 5,019 flops, longest 314
     - 160 chains of 51,939 flops, longest 377
     - 160 chains of 52,115 flops, longest 379
   * - control outputs known after reset
     - every one
     - -
     - -
     - 16 control outputs known in 1591 core and 709 AHB cycles after reset, 1 decisions
     - 16 control outputs known in 1591 core and 709 AHB cycles after reset, 1 decisions
   * - tile aspect ratio
     - 1.3
     - 1.21 (83.70 x 69.39 um)
     - 1.20 (83.70 x 69.93 um)
     - -
     - -
   * - tile utilization
     - 58%
     - 57.8%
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
     - 603 of 1084 tracks free (55.6%)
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
     - 4.2%
     - 3.7%
     - 7.5% (engine 5.5%)
     - 7.3% (engine 5.1%)
   * - clock gating checks, every gate's enable
     - >= 0
     - 13 gates; func setup +217.6 ps (SS), hold +99.7 ps (FF); shift setup +9329.6 ps (SS), hold +99.7 ps (FF)
     - 13 gates; func setup +179.3 ps (SS), hold +96.8 ps (FF); shift setup +9291.3 ps (SS), hold +96.8 ps (FF)
     - 154 gates; func setup +54.9 ps (SS), hold +93.6 ps (FF); shift setup +5521.9 ps (SS), hold +93.6 ps (FF)
     - 154 gates; func setup +57.5 ps (SS), hold +82.2 ps (FF); shift setup +5524.5 ps (SS), hold +82.2 ps (FF)
   * - clock slew at TT, every clock pin, gates and buffers included
     - 60 ps
     - 47.8 ps at ``clkbuf_leaf_1__05013_/A``, 5,197 pins
     - 54.5 ps at ``clkbuf_leaf_0__05016_/A``, 5,209 pins
     - 55.9 ps at ``clkbuf_leaf_2__13235_/A``, 0 of 12,927 pins over
     - 56.5 ps at ``u_bcast.pair_samples[0]$_DFFE_PP_/CLK``, 0 of 12,999 pins over
   * - power at the virus load, routed netlist, TT
     - tile 10.7 mW, engine 178 mW
     - 7.49 mW
     - 7.47 mW
     - 140.24 mW
     - 139.71 mW
   * - static drop at the virus load, each level's share of all instances
     - tile 0.9%, top 1.5%
     - VDD 0.26%, VSS 0.24%
     - VDD 0.25%, VSS 0.23%
     - VDD 0.76%, VSS 0.67%
     - VDD 0.75%, VSS 0.61%
   * - static drop, each level's share at clock cells, and at the tile pins
     - tile 0.6%, top 1.0%, tile pins 1.0%
     - VDD 0.26%, VSS 0.24%
     - VDD 0.25%, VSS 0.23%
     - VDD 0.76%, VSS 0.67%; tile pins VDD 0.42%, VSS 0.45%
     - VDD 0.75%, VSS 0.58%; tile pins VDD 0.43%, VSS 0.45%
   * - static drop summed on every tile copy, all cells
     - 2.4%
     - -
     - -
     - worst copy VDD 0.69%, VSS 0.70%
     - worst copy VDD 0.68%, VSS 0.68%
   * - static drop summed on every tile copy, clock cells
     - 1.6%
     - -
     - -
     - worst copy VDD 0.69%, VSS 0.70%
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
     - 35,405 own, 142,861 in all
     - 35,475 own, 142,931 in all
   * - die area
     - tile 6,500 um2, top 96,700 um2
     - 5,807.9 um2
     - 5,853.1 um2
     - 89,520.6 um2
     - 89,900.7 um2
   * - router rule violations, DRC
     - 0
     - router 0 violations, DRC 0
     - router 0 violations, DRC 0
     - router 0 violations, DRC 0
     - router 0 violations, DRC 0

.. list-table:: Power at the virus load (TT, routed netlist) and drop, sign-off runs 19 and 35
   :header-rows: 1

   * - Figure
     - Tile, run 19
     - Tile, run 35
     - Top, run 19
     - Top, run 35
   * - power (mW), target 10.7 a tile and 178 for the engine
     - 7.49
     - 7.47
     - 140.24
     - 139.71
   * - clock network (mW)
     - 1.06
     - 1.03
     - 3.51
     - 3.64
   * - leakage (mW)
     - 0.013
     - 0.012
     - 2.048
     - 2.049
   * - static drop (% of 0.7 V), limit 0.9 and 1.5
     - 0.262
     - 0.249
     - 0.755
     - 0.746
   * - clock skew (ps)
     - 16.1
     - 17.1
     - 66.4
     - 51.2

The top's clock network draws 0.13 mW more than in release 1.1, about the
leaves of the 48 spare flops, which the specification put at about 37 uW
before their leaf buffers; run 28's 142 buffers that moved the JND builder's
gates (0.73 mW over release 1.1 in all) are gone. The tile's figures moved
within the noise of a new layout, and the 16 spare flops' 13 uW do not show
against it. ``scripts/power_compare.py`` gave the first four rows from both
runs' sign-off power reports.

Spare cells
~~~~~~~~~~~

``make own-checks`` in run 35 ran ``spare-cells-tile`` and
``spare-cells-top`` on the release's final layouts:

.. code-block:: none

   spares: PASS quarters: clusters about the centre lines at (41.850, 34.965) um: north-west lanes_0 adder_tree_0, north-east lanes_1 adder_tree_1, south-west fifo_0 control_0, south-east fifo_1 control_1
   spares: PASS distance: 8 clusters measured, farthest 1.53 um from its unit (limit 5 um), the 16 spare flops in no unit
   spares: mde_tile PASS: 8 rules
   spares: PASS clusters: 24 of 24 clusters with their 23 cells of the right masters, 1 of the flops sized up
   spares: PASS distance: 24 clusters measured, farthest 1.42 um from its unit (limit 10 um), the 48 spare flops in no unit
   spares: PASS pair_obstructions: M1 and M2 obstructions over 16 pairs, open on M1 at the H and L pins and on M2 along one track joining them (openings 0.162 to 0.180 um long)
   spares: PASS pair_loads: 16 of 16 pairs drive read logic into their ahb_hrdata bit from a pin at most 0.73 um from the load's pin (limit 5 um)
   spares: PASS ties: 85 tie cells: 32 of the revision pairs, 24 of the spare clusters, 29 synthesis constants
   spares: mde_top PASS: 12 rules

Repair sized one spare flop up in run 35 (``spare_select_2_dff0`` to x2).
The check that ``make signoff`` ran in run 28 was the one at ``9c08398``. It
failed the top twice on rules that the specification's review had changed:
it took the spare flops that repair sized up for wrong masters, and it
expected a window on M2 over each pin where the pairs now leave one joining
track. The check was brought to the specification after that run, and every
one of its rules fails on its own fault case in ``make own-faults``.

ECO rehearsal
~~~~~~~~~~~~~

``make eco-rehearsal`` on run 34's routed top, whose DEF is the same as run
35's (same MD5 sum), moved the net of ``MINOR`` bit 0 from the pair's TIELO
output to its TIEHI output, routed that net alone again, and judged the copy
with ``signoff run signoff/mde_top.rehearsal.toml --only frozen,drc,lvs``
against that routed top (45 minutes):

.. code-block:: none

   rehearsal: _35715_ moved to u_cfg_ahb.g_revision\[0\].u_revision.u_high/H, its wires removed
   rehearsal: 0 router violations, 0 of them on _35715_
   rehearsal: bit 0 reads 1, _35715_ routed on 0.29 um of wire
   eco: 0 cells added, removed, moved or resized
   eco: 2 nets rewired: _35715_ _37452_
   eco: 1 nets rerouted, 2 wire and via segments removed and 2 added: _35715_
   eco: PASS frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 1
   eco:   pass base_layers: 0 changes
   eco: PASS drc: drc_violations 0, drc_stock_markers 519966
   eco: PASS lvs: no figures
   eco:   pass shorts: 0 shorts
   eco:   pass opens: 0 of 67142 nets open

The second rewired net is the one that synthesis left on the unused TIEHI
output, which moves to the TIELO output. Two segments of one net changed,
inside the pair's M2 opening, so ``MINOR`` would read 3 with every base
layer and every other wire as they are. This is a rehearsal of the method
on a copy, not a release. The function of the flipped layout rests on the
pair's connection to its read logic, which the spare-cell check traces, and
on ``make revision-fault``, which shows the testbench reading the flipped
value on the RTL; the flipped layout itself was not simulated.
