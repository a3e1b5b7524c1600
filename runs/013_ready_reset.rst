Release 2.0.1: readies at a core reset's entry, sign-off run 51
===============================================================

Release 2.0 accepted a transfer in the first cycle of its unit's reset. Each
ready register was cleared by the same synchronous reset as the logic behind
it, so it fell one cycle after that logic's reset was asserted. An above-row
write accepted at the sixth ``core_clk`` edge after ``core_rst_n`` fell never
reached its SRAM, because the buffer's reset cleared the request first. The
candidate and source links accepted a beat in the same cycle and discarded
it with the blocks in flight. Release 2.0.1 clears each ready with the reset
stage one cycle ahead of its unit's (``rst_spine_q`` for the above-row buffer
and the JND builder, the tile's ``rst_n`` pin for the candidate skid), and
keeps the unit's own reset on it, so the readies still rise when the units
leave reset. Every ready is still a register.

The same release holds flat timing to nine loaded drivers without
parasitics, none of them on a clock net, and finds a driver's loads through
the hierarchy. Both levels were laid out anew.

Run 51 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit ``22dc50d``, placed beside the locked limits, with an empty build
folder (sign-off 1.6d), from 17:34 to 19:44. The top's sign-off took 61
minutes, most of it in the audits of its SS sessions. The lines that
decided the release::

    SIGNOFF PASS mde_tile: 27 passed; not applicable: frozen, macros,
      antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mde_top: 29 passed; not applicable: frozen, antenna,
      rebuilt, faults, record
    PASS  lock         3 of 3 items passed, 0 s
    own-checks FAIL: spare-cells-top
    spares: FAIL pair_loads: 15 of 16 pairs drive read logic into their ahb_hrdata bit
      from a pin at most 5.70 um from the load's pin (limit 5 um)

Both routed DEFs equal those of development run 50 byte for byte (tile
``dd97db99``, top ``56422fb8``). ``runs/signoff.csv`` holds the figures that
``--record`` wrote. ``make handoff`` ran in the release run, and ``make
handoff-readback`` on its build afterwards::

    read_views PASS: 2 abstracts and 6 Liberty views in build/handoff
    handoff-readback PASS: ahb_hresp timed from ahb_clk and from ahb_rst_n at SS TT FF

Runs before the release
-----------------------

Run 48 rebuilt release 2.0 (commit ``2bd4634``, whose RTL, constraints and
flow are those of ``1930924``) on a replaced machine. Its routed DEFs equal
run 47's byte for byte (``2b7fe7cc``, ``c2824a02``). Flat timing with the
new annotation rule, on that layout::

    flat: 1887 drivers without parasitics drive no load
    flat: 0 loaded drivers without parasitics or partly without (1887 and 0 reported in all), 0 on clock nets, limit 9
    flat_timing PASS: SS func setup WNS 11.5 TNS 0.0, hold WNS 21.9 TNS 0.0, skew 50.7 ps
    flat_timing PASS: FF func setup WNS 129.3 TNS 0.0, hold WNS 4.1 TNS 0.0, skew 42.6 ps

So run 47's skew of 50.7 ps and flat setup of +11.5 ps rest on every loaded
wire. The 1,887 drivers without parasitics drive nothing: 1,760 spare-cell
outputs with no net, unused full-adder carries, the revision bits' tie
cells, 32 inverters in the tiles and 14 repair buffers in the top, each
without a load. The old rule had also judged a
tile output by its own net segment, where its loads do not show, so a tile
output without parasitics would have passed as unloaded.

Run 49 built the repaired RTL. The placed tile failed the floorplan check
``lane_columns``: lane 6's broadcast FIFO registers stood 1.02 columns from
their own, against a limit of 1.00. The figure is a draw of the placer:

.. list-table:: Worst lane's FIFO registers from their column, placed tile
   :header-rows: 1

   * - Placer seed
     - Release 2.0's netlist
     - Repaired netlist
   * - 1
     - 0.90
     - 1.02
   * - 2
     - 0.82
     - 1.12
   * - 3
     - 1.12
     - 1.09
   * - 4
     - 1.30
     - 1.32

Turning off the placer's register spreading gave the same placement, since
it was not acting. The place stage now moves each lane's store registers as
a group after global placement, so that their median stands at the centre of
the column, and legalization and repair follow. The tile then read 0.13
columns, with placed setup +16.1 ps against +20.1 ps without the move.

Run 49's top passed the flow, but flat timing missed hold at FF::

    flat_timing FAIL: FF func setup WNS 131.6 TNS 0.0, hold WNS -2.5 TNS -16.0, skew 50.3 ps

The worst paths were top outputs (``dec_tag``, then ``above_rd_data``),
timed against a reference register in a tile. That register is clocked
20 ps later than the top's own reference and shares less of the launching
register's tree, so flat timing reads the outputs' hold 31 ps shorter than
the top's session, which read +28.5 ps on ``dec_tag[10]``. The last repair
round had meant to ask 20 ps more hold of these outputs, but
``set_output_delay -min 20`` is a longer external minimum delay, which is
20 ps less hold: the round eased the outputs' hold instead. Run 50 set
``-min -35``. The round inserted 484 hold buffers on the outputs, the flow's
top read +19.1 ps setup and +7.2 ps hold as before, and all four flat
sessions passed.

Test of the repair
------------------

The ``resets`` test of the testbench gained six core resets under above-row
writes, one offered in every cycle from a few words before the fall of
``core_rst_n`` to its tenth edge, with the fall at six phases of the period.
Every accepted write is read back after the reset. On release 2.0's RTL it
fails in every reset::

    MISMATCH: above row into reset 1: write lost: word 639 accepted at edge 6 after the fall still holds its old value ...
    BENCH FAIL

On the repaired RTL the last accepted write comes at edge 5 and every
accepted word reads back as written. The own check ``ready-reset`` binds an
assertion into the above-row buffer, the JND builder and the candidate skid,
which fails when a ready is high in a cycle in which its unit's reset is
asserted; ``ready-reset-fault`` plants the old clear in the above-row buffer
and sees it fail. In run 51::

    ready-reset PASS: 11 readies low in all 13596 cycles of their units' resets
    ready-reset PASS: 11 readies low in all 12507 cycles of their units' resets
    ready-reset: 0 of 2 runs failed

The function bench gave coverage of 146 of 146 lines and 58 of 58 branches
(tile) and 831 of 831 and 320 of 320 (top), and mutants 30 of 30 at both
levels, control mutants 20 of 20 (top) and 19 of 20 (tile, one more proved
equivalent by the run).

Flat timing
-----------

Every session of run 51 read every loaded driver with parasitics::

    flat: 1892 drivers without parasitics drive no load
    flat: 0 loaded drivers without parasitics or partly without (1892 and 0 reported in all), 0 on clock nets, limit 9
    flat_timing PASS: SS func setup WNS 4.1 TNS 0.0, hold WNS 19.7 TNS 0.0, skew 55.1 ps
    flat_timing PASS: SS shift setup WNS 598.8 TNS 0.0, hold WNS 19.7 TNS 0.0, skew 55.1 ps
    flat_timing PASS: FF func setup WNS 131.6 TNS 0.0, hold WNS 7.2 TNS 0.0, skew 50.3 ps
    flat_timing PASS: FF shift setup WNS 708.8 TNS 0.0, hold WNS 7.2 TNS 0.0, skew 50.3 ps

The two annotation lines stand the same in all four sessions. The SS setup
of +4.1 ps is at the ``above_rd_data`` outputs, now behind up to three hold
buffers from the last repair round.

Release 2.0 against release 2.0.1
---------------------------------

``make targets-compare BEFORE=2bd4634``, whose README holds run 47's
table, beside the README of run 51:

.. list-table:: Targets before (Sign-off run 47 at commit 1930924 (tile DEF 2b7fe7cc, top DEF c2824a02), tile PASS, top PASS) and after (Sign-off run 51 at commit 22dc50d (tile DEF dd97db99, top DEF 56422fb8), tile PASS, top PASS)
   :header-rows: 1

   * - Target
     - Limit
     - Tile before
     - Tile after
     - Top before
     - Top after
   * - core clock, function mode
     - 0.8 ns, uncertainty 27 ps setup, 10 ps hold
     - setup +16.1 ps (SS), hold +7.9 ps (FF)
     - setup +24.8 ps (SS), hold +7.5 ps (FF)
     - setup +25.8 ps (SS), hold +7.4 ps (FF)
     - setup +16.3 ps (SS), hold +8.1 ps (FF)
   * - AHB clock, function mode, asynchronous to core
     - 2.0 ns, uncertainty 60 ps setup, 10 ps hold
     - -
     - -
     - setup +266.8 ps (SS), hold +11.0 ps (FF)
     - setup +218.5 ps (SS), hold +11.8 ps (FF)
   * - core reset and configuration crossings, bounded
     - 0.8 ns max delay
     - -
     - -
     - worst +49.5 ps (SS), both modes
     - worst +41.6 ps (SS), both modes
   * - shift mode, both clocks
     - 10.0 ns, uncertainty as in function
     - setup +5159.4 ps (SS), hold +7.9 ps (FF)
     - setup +5211.3 ps (SS), hold +7.5 ps (FF)
     - setup +4177.5 ps (SS), hold +7.4 ps (FF)
     - setup +4530.5 ps (SS), hold +8.1 ps (FF)
   * - flat timing of both levels
     - >= 0
     - -
     - -
     - func setup +11.5 ps (SS), hold +4.1 ps (FF); shift setup +595.6 ps (SS), hold +4.1 ps (FF)
     - func setup +4.1 ps (SS), hold +7.2 ps (FF); shift setup +598.8 ps (SS), hold +7.2 ps (FF)
   * - core clock skew across the hierarchy
     - 100 ps
     - -
     - -
     - 50.7 ps (SS), 42.6 ps (FF)
     - 55.1 ps (SS), 50.3 ps (FF)
   * - port budget, candidate links
     - top 400 ps, tile 440 ps
     - 186 port bits, setup +72.8 ps (SS), hold +40.6 ps (FF)
     - 186 port bits, setup +47.6 ps (SS), hold +43.3 ps (FF)
     - 1,488 port bits, setup +32.7 ps (SS), hold +18.0 ps (FF)
     - 1,488 port bits, setup +16.3 ps (SS), hold +26.5 ps (FF)
   * - port budget, source link
     - top 355 ps
     - -
     - -
     - 65 port bits, setup +61.9 ps (SS), hold +24.4 ps (FF)
     - 65 port bits, setup +20.3 ps (SS), hold +21.3 ps (FF)
   * - port budget, decision output
     - top out 445 ps
     - -
     - -
     - 65 port bits, setup +112.3 ps (SS), hold +50.4 ps (FF)
     - 65 port bits, setup +82.6 ps (SS), hold +74.7 ps (FF)
   * - port budget, above row
     - top 480 ps
     - -
     - -
     - 281 port bits, setup +25.8 ps (SS), hold +24.6 ps (FF)
     - 281 port bits, setup +31.4 ps (SS), hold +20.2 ps (FF)
   * - port budget, AHB, ahb_rst_n included
     - top 800 ps
     - -
     - -
     - 94 port bits, setup +266.8 ps (SS), hold +16.9 ps (FF)
     - 94 port bits, setup +218.5 ps (SS), hold +17.8 ps (FF)
   * - port budget, tile's broadcast, rst_n, credit, cost
     - tile in 540 ps, out 600 ps
     - 356 port bits, setup +45.9 ps (SS), hold +8.8 ps (FF)
     - 356 port bits, setup +37.9 ps (SS), hold +12.3 ps (FF)
     - -
     - -
   * - port budget, core_rst_n, scan
     - top 355 ps, tile 620 ps
     - 33 port bits, setup: no path, hold +11.3 ps (FF)
     - 33 port bits, setup: no path, hold +10.9 ps (FF)
     - 323 port bits, setup +49.5 ps (SS), hold +21.0 ps (FF)
     - 323 port bits, setup +41.6 ps (SS), hold +19.2 ps (FF)
   * - port budget, every port in shift mode
     - 40% of the shift period, 4000 ps
     - 575 port bits, setup +5159.4 ps (SS), hold +8.8 ps (FF)
     - 575 port bits, setup +5211.3 ps (SS), hold +10.9 ps (FF)
     - 2,316 port bits, setup +4177.5 ps (SS), hold +16.9 ps (FF)
     - 2,316 port bits, setup +4530.5 ps (SS), hold +17.8 ps (FF)
   * - scan chains
     - tile 16, top ports 160, at most 400 flops each
     - 16 chains of 5,090 flops, longest 319
     - 16 chains of 5,090 flops, longest 319
     - 160 chains of 52,899 flops, longest 388
     - 160 chains of 52,899 flops, longest 388
   * - control outputs known after reset
     - every one
     - -
     - -
     - 16 control outputs known in 1591 core and 709 AHB cycles after reset, 1 decisions
     - 16 control outputs known in 1591 core and 709 AHB cycles after reset, 1 decisions
   * - tile aspect ratio
     - 1.3
     - 1.20 (83.70 x 69.93 um)
     - 1.20 (83.70 x 69.93 um)
     - -
     - -
   * - tile utilization
     - 58%
     - 57.7%
     - 58.0%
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
     - 560 of 1093 tracks free (51.2%)
     - 592 of 1093 tracks free (54.2%)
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
     - 7.3%
     - 7.1%
     - 5.0% (engine 7.0%)
     - 4.9% (engine 6.8%)
   * - clock gating checks, every gate's enable
     - >= 0
     - 13 gates; func setup +220.0 ps (SS), hold +93.4 ps (FF); shift setup +9420.0 ps (SS), hold +93.4 ps (FF)
     - 13 gates; func setup +213.0 ps (SS), hold +93.1 ps (FF); shift setup +9413.0 ps (SS), hold +93.1 ps (FF)
     - 154 gates; func setup +76.5 ps (SS), hold +66.2 ps (FF); shift setup +5631.5 ps (SS), hold +66.2 ps (FF)
     - 154 gates; func setup +71.1 ps (SS), hold +60.3 ps (FF); shift setup +5626.1 ps (SS), hold +60.3 ps (FF)
   * - clock slew at TT, every clock pin, gates and buffers included
     - 60 ps
     - 50.4 ps at ``clkbuf_leaf_1__05084_/A``, 5,255 pins
     - 44.6 ps at ``clkbuf_leaf_1__05084_/A``, 5,267 pins
     - 99.7 ps at ``clkbuf_leaf_4__13540_/A``, 6 of 13,209 pins over
     - 80.2 ps at ``clkbuf_leaf_1_tile_clock/A``, 5 of 13,279 pins over
   * - power at the virus load, routed netlist, TT
     - tile 11.8 mW, engine 197 mW
     - 8.47 mW
     - 8.64 mW
     - 156.97 mW
     - 159.22 mW
   * - static drop at the virus load, each level's share of all instances
     - tile 0.9%, top 1.5%
     - VDD 0.28%, VSS 0.33%
     - VDD 0.32%, VSS 0.32%
     - VDD 0.97%, VSS 0.70%
     - VDD 0.85%, VSS 0.71%
   * - static drop, each level's share at clock cells, and at the tile pins
     - tile 0.6%, top 1.0%, tile pins 1.0%
     - VDD 0.28%, VSS 0.33%
     - VDD 0.32%, VSS 0.32%
     - VDD 0.97%, VSS 0.68%; tile pins VDD 0.48%, VSS 0.51%
     - VDD 0.85%, VSS 0.71%; tile pins VDD 0.49%, VSS 0.52%
   * - static drop summed on every tile copy, all cells
     - 2.4%
     - -
     - -
     - worst copy VDD 0.76%, VSS 0.84%
     - worst copy VDD 0.81%, VSS 0.84%
   * - static drop summed on every tile copy, clock cells
     - 1.6%
     - -
     - -
     - worst copy VDD 0.76%, VSS 0.84%
     - worst copy VDD 0.81%, VSS 0.84%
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
     - 13,803 each
     - 13,844 each
     - 39,389 own, 149,813 in all
     - 39,350 own, 150,102 in all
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

Own faults
----------

``make own-faults`` was not part of run 51. Run on its build afterwards::

    own-faults PASS: 36 targets

Among them are ``ready-reset-fault``, ``flat-clock-wire-fault`` (one leaf
clock net of the tile left out of its parasitics: 8 clock drivers, fails)
and ``flat-wire-count-fault`` (the nets of ``cand_ready`` and
``bcast_credit`` left out: 16 loaded drivers partly without parasitics,
fails at the limit of 9). On this build the spare-cell check of the top
already fails its ``pair_loads`` rule unplanted, so ``pair-load-fault``,
which plants a far load, shows nothing here. The other pair cases match
their own rules' messages.

What was not checked
--------------------

Tile mutant 97 of the mutation run survives: it drops the skid's own reset
from the candidate ready's clear, so the ready rises one cycle earlier as
the tile leaves reset, in the first cycle in which the skid is out of reset.
The interface lets a ready rise in any cycle after reset, and the port tests
wait for it, so no test tells the two apart. The same term in the above-row
buffer and the JND builder was not drawn. The tile's control mutants score
19 of 20 against a bar of 14.

The fault case of ``ready-reset`` plants the old clear in the above-row
buffer only. The test of the repair covers the above-row write port; the
read port and the source and candidate links are covered by the bound
assertion alone, since beats and reads in flight are discarded at a core
reset by design. ``ID`` still reads ``0x4D44_0200``, so software cannot tell
release 2.0.1 from release 2.0.

The own check ``spare-cells-top`` failed in run 51: revision tie pair 5,
fixed beside its load (``_66518_``, an input of the ``ahb_hrdata[5]`` read
logic) at placement, stands 5.70 um from the load's pin against a reach of
5 um, because the load moved 2.95 um in the placement's repair and 5.61 um
by the end of the flow. Holding the pairs' loads in place after placement
would keep them within reach. Run 53 made that repair in a new layout of
the top and signed off both levels again (:doc:`014_revision_loads`).
