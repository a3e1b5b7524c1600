Integration guide
=================

The engine is delivered as one hard macro, ``mde_top``, of 351.97 x 255.42 um
with its own power grid up to M9. It holds eight copies of the hardened
evaluator tile ``mde_tile`` and 15 SRAMs. Two copies of the engine serve the
encoder, one for each encode pipe. This guide tells you which views you
receive, how to place, supply and clock a copy, which budgets its ports need,
and what was not checked.

The tree builds release 2.0.1, whose core clock runs at 1.25 GHz. The
timing tables, the pin table and the spare-cell tables are release 2.0.1's,
from its sign-off run 53. Other figures measured in this guide are release
1.2's, from run 35, and section "Release 2.0" gives every figure that
differs in releases 2.0 and 2.0.1, with what run 53 measured.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``, and
``make handoff-readback`` reads every abstract and Liberty back in a fresh
OpenROAD session (``scripts/read_views.tcl``). The read-back holds each
abstract to the die of its level's final layout and each Liberty's pins to its
abstract, and links a netlist with one copy of each level. It also requires
two arcs to ``ahb_hresp`` in the top's Liberty at SS, TT and FF: the clock
arc from ``ahb_clk`` and the combinational arc from ``ahb_rst_n`` (see
"Release 2.0").

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corner
     - Mode
     - Rests on
   * - layout
     - ``mde_top.gds``, ``mde_tile.gds``
     - all
     - all
     - the routed layouts with the cells' GDS merged in. The top's GDS holds
       the tile's full layout. The kit has no layout for the SRAMs
       (``fakeram7_256x32``, ``fakeram_256x128``), so their cells are empty
       and you must merge your own SRAM layouts.
   * - abstract
     - ``mde_top.lef``, ``mde_tile.lef``
     - all
     - all
     - the tile's abstract is drawn from its layout by
       ``flow/mde_tile/abstract.tcl``: its pins as routed with an open M5
       corridor to the edge, one obstruction over the outline on M1 to M4,
       M5 blocked but for the corridors, and M6 blocked only in bands over
       the tracks the tile uses. The top's abstract is drawn from its layout
       in the same way by ``flow/mde_top/abstract.tcl``. It holds the signal
       pins as routed on M4 and M5, each with an open corridor to its edge,
       one obstruction over the outline on M1 to M3 and M6 to M8, M4 and M5
       blocked but for the corridors, and the supply pins ``VDD`` and ``VSS``
       as the M9 straps of the grid, with M9 blocked between them. In run 35
       the top's abstract is 0.47 MB and the tile's 0.12 MB.
   * - timing
     - ``mde_top_SS.lib``, ``_TT.lib``, ``_FF.lib`` and the tile's alike
     - one a file
     - function
     - the function SDC without its driving cell, the wires extracted at that
       corner and the clock propagated through the built tree. The top's view
       times each tile by the tile's Liberty of the same corner.
   * - netlist
     - ``mde_top.v``, ``mde_tile.v``
     - all
     - all
     - the final netlists with scan flops and chains
   * - parasitics
     - ``mde_top_SS.spef``, ``_TT.spef``, ``_FF.spef`` and the tile's alike
     - one a file
     - all
     - ASAP7's single set of RC rules, so the three files hold the same
       extraction. Read the tile's SPEF once for each of its eight instances
       (``-path u_tile0`` to ``u_tile7``).
   * - constraints
     - ``mde_top.func.sdc``, ``mde_top.shift.sdc``, ``mde_tile.func.sdc``,
       ``mde_tile.shift.sdc``
     - all
     - one a file
     - the committed constraints. They source ``/opt/signoff/sdc.tcl`` for
       ``at_mean_arrival``, which sets each port delay against the mean clock
       arrival at the registers. You need that file, or an equivalent
       ``-clock`` with a ``-reference_pin`` or latency, to read them.

Note that every Liberty view is written in function mode only. The sign-off
configuration takes one Liberty per corner for a macro, not one per mode, so
the top's shift-mode sign-off times each tile by its function-mode view. The
shift paths inside the tiles are therefore timed only by the project's flat
timing of both levels in shift mode at SS and FF (``make flat-timing``), which
stands in for them. Time the shift mode of a chip from the netlists, SPEF and
``mde_top.shift.sdc``, not from the Liberty views.

``make handoff-readback`` on the views of run 35 ends with ``read_views PASS:
2 abstracts and 6 Liberty views in build/handoff`` and reads the following.

.. list-table:: Views of run 35 as read back
   :header-rows: 1

   * - View
     - Outline (um)
     - Signal pins
     - Liberty arcs at each corner
   * - ``mde_tile.lef``, ``mde_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 83.700 x 69.930
     - 576
     - 116 clock to output, 516 setup and 516 hold
   * - ``mde_top.lef``, ``mde_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 351.972 x 255.420
     - 2,318
     - 796 clock to output, 1,897 setup and 1,897 hold

The netlist of the read-back links one copy of each level to its view.

Placement
---------

Candidate links leave through the north edge (tiles 0 to 3) and the south
edge (tiles 4 to 7), each pin straight above or below its tile pin. Source,
decision, above-row, ``core_clk``, ``core_rst_n`` and scan ports are on the
west edge, and the AHB ports with ``ahb_clk`` and ``ahb_rst_n`` on the east
edge. Signals route on M1 to M7 and the supply grid takes M7 to M9, which are
near their densest, so the abstract obstructs M1 to M9 over the whole macro.
Route the chip's signals around the macro, not over it.

The outline below is that of run 35's routed layouts and sign-off.

.. list-table:: Outline of run 35
   :header-rows: 1

   * - Figure
     - Value
   * - die of ``mde_top``
     - 351.97 x 255.42 um (89,901 um2)
   * - die of ``mde_tile``
     - 83.70 x 69.93 um
   * - tile pitch across the die
     - 89.424 um
   * - channels between tiles, three across
     - 5.724 um
   * - tiles 0 to 3, R0
     - lower left corners at (89.424 t, 182.79) um
   * - tiles 4 to 7, MX
     - lower left corners at (89.424 (t - 4), 2.70) um
   * - spine between the tile rows
     - 110.16 um

Release 1.1 changed the outline from release 1.0's 366.12 x 264.06 um, and
every pin with it. Release 1.2 makes the die 1.08 um taller than release 1.1's
351.97 x 254.34 um, which moves every west and east pin up by 0.53 um with the
spine, and the candidate pins of the north edge by 1.08 um with the die's
edge. The south edge's pins stay where they were. The table below gives each
port group's edge, layer and span along its edge, measured from the south-west
corner of the die. It is written by ``scripts/pin_table.py`` from the routed
layout of the run named in its title (``make pin-table RUN="run 53"``).

.. pin table begins

.. list-table:: Pin positions of run 53 (die 351.97 x 255.42 um)
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layer
     - From (um)
     - To (um)
   * - ``above_rd_*``
     - 141
     - west
     - M4
     - 91.02
     - 104.46
   * - ``above_wr_*``
     - 140
     - west
     - M4
     - 151.02
     - 164.36
   * - ``ahb_clk``
     - 1
     - east
     - M4
     - 127.69
     - 127.69
   * - ``ahb_h*``
     - 93
     - east
     - M4
     - 123.18
     - 132.20
   * - ``ahb_rst_n``
     - 1
     - east
     - M4
     - 127.79
     - 127.79
   * - ``cand0_*``
     - 186
     - north
     - M5
     - 2.56
     - 81.18
   * - ``cand1_*``
     - 186
     - north
     - M5
     - 91.98
     - 170.60
   * - ``cand2_*``
     - 186
     - north
     - M5
     - 181.40
     - 260.03
   * - ``cand3_*``
     - 186
     - north
     - M5
     - 270.83
     - 349.45
   * - ``cand4_*``
     - 186
     - south
     - M5
     - 2.56
     - 81.18
   * - ``cand5_*``
     - 186
     - south
     - M5
     - 91.98
     - 170.60
   * - ``cand6_*``
     - 186
     - south
     - M5
     - 181.40
     - 260.03
   * - ``cand7_*``
     - 186
     - south
     - M5
     - 270.83
     - 349.45
   * - ``core_clk``
     - 1
     - west
     - M4
     - 127.60
     - 127.60
   * - ``core_rst_n``
     - 1
     - west
     - M4
     - 127.69
     - 127.69
   * - ``dec_*``
     - 65
     - west
     - M4
     - 118.67
     - 124.81
   * - ``scan_en``
     - 1
     - west
     - M4
     - 127.79
     - 127.79
   * - ``scan_in``
     - 160
     - west
     - M4
     - 106.00
     - 127.50
   * - ``scan_mode``
     - 1
     - west
     - M4
     - 127.88
     - 127.88
   * - ``scan_out``
     - 160
     - west
     - M4
     - 127.98
     - 149.48
   * - ``src_*``
     - 65
     - west
     - M4
     - 130.67
     - 136.81

.. pin table ends

Supply
------

Supply comes from flip-chip bumps on a 50 um pitch, VDD and VSS alternating as
a checkerboard. Each bump lands a 16 um square on M9 and must cover at least
two M9 straps of its own net. The supply pins of the abstract are the M9
straps of the grid, which run over the full height of the die. The static drop
analysis feeds each strap under a landing at points 2 um apart
(``scripts/bumps.py`` writes them from the routed layout), so a different bump
pitch or landing needs a new analysis.

The specification allows a static drop of 3% of 0.7 V at 1.25 times the
power-virus load, which is 2.4% at the virus load. The drop is counted from
the bumps inward and the engine uses all of it, as :doc:`physical` derives in
section "Power grid": 1.5% in the top (bumps to its cells and the tiles'
pins) and 0.9% in the tile. No share is left to the chip, so you must hold
the bumps at 0.7 V. Any drop in the package and the chip's bump network comes
on top of the engine's and is not covered by its analysis.

Clocks and resets
-----------------

``core_clk`` runs at 1.25 GHz (0.800 ns) and ``ahb_clk`` at 500 MHz
(2.0 ns), asynchronous to each other. The uncertainties in the SDC are 27 ps
for setup and 10 ps for hold on ``core_clk``, and 60 ps and 10 ps on
``ahb_clk``. In shift mode both clocks run at 10 ns.

Every port budget counts from the mean clock arrival at the registers behind
the clock pin, so balance the chip's clock tree to the macro's insertion delay
in the table "Clock arrival at the registers" below. The Liberty views carry
that delay as their clock tree path. The tiles' registers are clocked later
than the top's own, and the flat rows of that table give the spread over both
levels and the SRAMs.

A register at a port may be clocked at most 5% of the ``core_clk`` period
from the mean arrival, which is 40.0 ps at 0.800 ns and was 44.4 ps in
releases 1.x. In run 35 the worst at SS is
``u_select.half_q[1][23]$_DFF_P_``, clocked 31.5 ps after the mean of
410.9 ps, and none of the 2,339 port registers is over the limit. The first
sign-off run of release 1.2 missed this limit on the JND builder's line
registers, as the run record "Release 1.2: spare cells and a revision
register" describes.

``core_rst_n`` may fall and rise at any time and is synchronized inside. It is
bounded by one core period into its synchronizer. ``ahb_rst_n`` may fall at
any time but must rise synchronously to ``ahb_clk``, as AMBA requires, so it
takes the AHB budget. The minimum reset lengths are 16 ``core_clk`` cycles and
4 ``ahb_clk`` cycles.

Port budgets
------------

The budgets are the delays outside the macro that its SDC assumes, from a
``BUFx4_ASAP7_75t_R`` driver into every input and with a 5 fF load on every
output. The table "Port budgets of mde_top" below gives them for each group
of ports with the slack that the group has left. Every minimum delay is zero,
so the chip must not change an input before the mean clock arrival. Note the
following exceptions to the grouping by name:

* ``ahb_rst_n`` takes the AHB budget on ``ahb_clk``.
* Scan chains 151 to 159 hold the AHB flops, so ``scan_in[151]`` to
  ``scan_in[159]`` and the matching outputs are timed on ``ahb_clk``, and the
  other chains on ``core_clk``.
* In function mode only the hold of the scan data ports (``scan_in`` and
  ``scan_out``) is timed, and shift mode times their setup. ``scan_en`` is
  low in function, so no flop takes its scan input.
* In shift mode every port has 40% of the 10 ns period.

The tile's own budgets, for a top built around the tile, are in the table
"Port budgets of mde_tile" and are derived in :doc:`physical`, section
"Timing budgets".

Timing
------

The tables below are written by ``make timing-tables``
(``scripts/timing_report.py``) from the sign-off runs of both levels under
``build/signoff`` and the flat timing under ``build/own/flat``. Each figure
names the run folder or report it came from, and the table "Runs" gives the
date and verdict of each run. Sign-off reports are in ns and the flat reports
in ps. The tables are replaced as a whole when the runs are repeated. The
tables below are from run 53, ``make signoff`` from a clean checkout of
commit ``ee6b108`` (release 2.0.1). The tile gave SIGNOFF PASS with 27
checks and the top SIGNOFF PASS with 29, meeting setup by 24.4 ps.

The flat rows come from ``make own-checks`` of the same run, which
``make signoff`` runs last (its log is ``build/own/own-checks.log``). The
flat timing meets setup, hold and its own skew limit of 100 ps in all four
sessions. The spread of ``core_clk`` over the registers of both levels and
the SRAMs is 51.8 ps at SS and 40.2 ps at FF.

.. timing tables begin

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Checks not passed
     - Written
     - DEF (sha256)
   * - build/signoff/mde_tile
     - PASS
     - none
     - 2026-12-25 22:40 UTC
     - dd97db993e18
   * - build/signoff/mde_top
     - PASS
     - none
     - 2026-12-25 23:41 UTC
     - e27dadf2ced2
   * - build/own/flat/SS_func.log
     - flat_timing PASS, 0 loaded drivers without parasitics, 0 of them on clock nets
     -  
     - 2026-12-25 23:51 UTC
     -  
   * - build/own/flat/FF_func.log
     - flat_timing PASS, 0 loaded drivers without parasitics, 0 of them on clock nets
     -  
     - 2026-12-25 23:52 UTC
     -  
   * - build/own/flat/SS_shift.log
     - flat_timing PASS, 0 loaded drivers without parasitics, 0 of them on clock nets
     -  
     - 2026-12-25 23:51 UTC
     -  
   * - build/own/flat/FF_shift.log
     - flat_timing PASS, 0 loaded drivers without parasitics, 0 of them on clock nets
     -  
     - 2026-12-25 23:53 UTC
     -  

Worst slack (ps)
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup SS
     - Setup TT
     - Hold FF
     - Hold TT
     - Run
   * - mde_tile
     - func
     - 24.8
     - 88.1
     - 7.5
     - 14.0
     - build/signoff/mde_tile/timing/func
   * - mde_tile
     - shift
     - 5211.3
     - 5444.5
     - 7.5
     - 14.0
     - build/signoff/mde_tile/timing/shift
   * - mde_top
     - func
     - 24.4
     - 107.7
     - 8.6
     - 13.4
     - build/signoff/mde_top/timing/func
   * - mde_top
     - shift
     - 591.5
     - 666.8
     - 8.6
     - 13.4
     - build/signoff/mde_top/timing/shift
   * - flat, both levels
     - func
     - 2.9
     - not run
     - 8.0
     - not run
     - build/own/flat
   * - flat, both levels
     - shift
     - 589.7
     - not run
     - 8.0
     - not run
     - build/own/flat

Worst slack by path group (ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Path group
     - Setup SS
     - Hold FF
     - Report
   * - mde_tile
     - func
     - core_clk
     - 24.8
     - 7.5
     - build/signoff/mde_tile/timing/func/SS/setup.rpt, build/signoff/mde_tile/timing/func/FF/hold.rpt
   * - mde_tile
     - shift
     - core_clk
     - 5211.3
     - 7.5
     - build/signoff/mde_tile/timing/shift/SS/setup.rpt, build/signoff/mde_tile/timing/shift/FF/hold.rpt
   * - mde_top
     - func
     - ahb_clk
     - 231.4
     - 11.6
     - build/signoff/mde_top/timing/func/SS/setup.rpt, build/signoff/mde_top/timing/func/FF/hold.rpt
   * - mde_top
     - func
     - core_clk
     - 24.4
     - 8.6
     - build/signoff/mde_top/timing/func/SS/setup.rpt, build/signoff/mde_top/timing/func/FF/hold.rpt
   * - mde_top
     - func
     - path delay
     - 48.1
     - none reported
     - build/signoff/mde_top/timing/func/SS/setup.rpt, build/signoff/mde_top/timing/func/FF/hold.rpt
   * - mde_top
     - shift
     - ahb_clk
     - 4268.7
     - 11.6
     - build/signoff/mde_top/timing/shift/SS/setup.rpt, build/signoff/mde_top/timing/shift/FF/hold.rpt
   * - mde_top
     - shift
     - core_clk
     - 4297.1
     - 8.6
     - build/signoff/mde_top/timing/shift/SS/setup.rpt, build/signoff/mde_top/timing/shift/FF/hold.rpt
   * - mde_top
     - shift
     - path delay
     - 591.5
     - none reported
     - build/signoff/mde_top/timing/shift/SS/setup.rpt, build/signoff/mde_top/timing/shift/FF/hold.rpt
   * - flat
     - func
     - ahb_clk
     - 205.6
     - 11.7
     - build/own/flat/SS_func_setup.rpt, build/own/flat/FF_func_hold.rpt
   * - flat
     - func
     - core_clk
     - 2.9
     - 8.0
     - build/own/flat/SS_func_setup.rpt, build/own/flat/FF_func_hold.rpt
   * - flat
     - func
     - path delay
     - 40.5
     - none reported
     - build/own/flat/SS_func_setup.rpt, build/own/flat/FF_func_hold.rpt
   * - flat
     - shift
     - ahb_clk
     - 4241.1
     - 11.7
     - build/own/flat/SS_shift_setup.rpt, build/own/flat/FF_shift_hold.rpt
   * - flat
     - shift
     - core_clk
     - 3867.3
     - 8.0
     - build/own/flat/SS_shift_setup.rpt, build/own/flat/FF_shift_hold.rpt
   * - flat
     - shift
     - path delay
     - 589.7
     - none reported
     - build/own/flat/SS_shift_setup.rpt, build/own/flat/FF_shift_hold.rpt

Clock gating checks (ps)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Gates
     - Setup SS
     - At
     - Hold FF
     - At
   * - mde_tile
     - func
     - 13
     - 213.0
     - ``u_bcast_fifo.g_store[0].u_gate.u_icg/ENA``
     - 93.1
     - ``u_cost_gate.u_icg/ENA``
   * - mde_tile
     - shift
     - 13
     - 9413.0
     - ``u_bcast_fifo.g_store[0].u_gate.u_icg/ENA``
     - 93.1
     - ``u_cost_gate.u_icg/ENA``
   * - mde_top
     - func
     - 154
     - 89.0
     - ``u_jnd_build.u_ctu_gate.u_icg/ENA``
     - 64.5
     - ``u_select.g_tile_best[3].u_run_gate.u_icg/ENA``
   * - mde_top
     - shift
     - 154
     - 5654.7
     - ``u_jnd_build.g_line[0].g_group[4].u_gate.u_icg/ENA``
     - 64.5
     - ``u_select.g_tile_best[3].u_run_gate.u_icg/ENA``
   * - flat, both levels
     - func
     - 258
     - 79.8
     - ``u_jnd_build.u_ctu_gate.u_icg/ENA``
     - 66.3
     - ``u_select.g_tile_best[3].u_run_gate.u_icg/ENA``
   * - flat, both levels
     - shift
     - 258
     - 5644.5
     - ``u_jnd_build.g_line[0].g_group[4].u_gate.u_icg/ENA``
     - 66.3
     - ``u_select.g_tile_best[3].u_run_gate.u_icg/ENA``

Each gate's enable is timed against the rising edge at its clock pin, which its subtree reaches
before the registers it serves. A level's own sign-off sees its own gates, so the top counts
only the 154 of the top, and flat timing all 258.

Clock arrival at the registers (ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Corner
     - Pins
     - Earliest
     - Mean
     - Latest
     - Spread
     - Run
   * - mde_tile
     - core_clk
     - SS
     - 5090
     - 138.6
     - 145.6
     - 151.2
     - 12.7
     - build/signoff/mde_tile/timing/func/SS
   * - mde_tile
     - core_clk
     - TT
     - 5090
     - 102.1
     - 109.3
     - 114.1
     - 12.0
     - build/signoff/mde_tile/timing/func/TT
   * - mde_tile
     - core_clk
     - FF
     - 5090
     - 82.8
     - 90.4
     - 96.8
     - 14.0
     - build/signoff/mde_tile/timing/func/FF
   * - mde_top
     - ahb_clk
     - SS
     - 3269
     - 154.3
     - 158.0
     - 162.6
     - 8.3
     - build/signoff/mde_top/timing/func/SS
   * - mde_top
     - core_clk
     - SS
     - 8910
     - 309.1
     - 328.2
     - 359.4
     - 50.4
     - build/signoff/mde_top/timing/func/SS
   * - mde_top
     - ahb_clk
     - TT
     - 3269
     - 115.0
     - 118.3
     - 121.2
     - 6.1
     - build/signoff/mde_top/timing/func/TT
   * - mde_top
     - core_clk
     - TT
     - 8910
     - 237.1
     - 252.4
     - 275.8
     - 38.7
     - build/signoff/mde_top/timing/func/TT
   * - mde_top
     - ahb_clk
     - FF
     - 3269
     - 93.9
     - 97.3
     - 99.6
     - 5.7
     - build/signoff/mde_top/timing/func/FF
   * - mde_top
     - core_clk
     - FF
     - 8910
     - 196.8
     - 210.5
     - 232.9
     - 36.0
     - build/signoff/mde_top/timing/func/FF
   * - flat (top 8910, tiles 40720, SRAMs 15)
     - core_clk
     - SS
     - 49645
     - 310.2
     -  
     - 362.0
     - 51.8
     - build/own/flat/SS_func.log
   * - flat (top 8910, tiles 40720, SRAMs 15)
     - core_clk
     - FF
     - 49645
     - 196.9
     -  
     - 237.1
     - 40.2
     - build/own/flat/FF_func.log

The arrivals are the same in both modes. The spread is the latest arrival less the earliest over
every register, so it bounds the skew between any two of them.

Worst paths
~~~~~~~~~~~

Setup of mde_tile in func at SS: slack 24.8 ps, from ``build/signoff/mde_tile/timing/func/SS/setup.rpt`` (in ns).

.. code-block:: none

   Startpoint: g_lane[11].u_lane.excess_q[1]$_DFF_P_
   Endpoint: g_lane[11].u_lane.square[18]$_DFF_P_
   Path Group: core_clk
   Path Type: max
                                           0.9042   data required time
                                           0.8794   data arrival time
                                           0.0248   slack (MET)

Hold of mde_tile in func at FF: slack 7.5 ps, from ``build/signoff/mde_tile/timing/func/FF/hold.rpt`` (in ns).

.. code-block:: none

   Startpoint: u_bcast_fifo.g_store[9].entry[270]$_DFF_P_
   Endpoint: u_bcast_fifo.g_store[7].entry[270]$_DFF_P_
   Path Group: core_clk
   Path Type: min
                                           0.1119   data required time
                                           0.1194   data arrival time
                                           0.0075   slack (MET)

Setup of mde_tile in shift at SS: slack 5211.3 ps, from ``build/signoff/mde_tile/timing/shift/SS/setup.rpt`` (in ns).

.. code-block:: none

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_bcast_fifo.g_store[3].entry[112]$_DFF_P_
   Path Group: core_clk
   Path Type: max
                                          10.0155   data required time
                                           4.8043   data arrival time
                                           5.2113   slack (MET)

Hold of mde_tile in shift at FF: slack 7.5 ps, from ``build/signoff/mde_tile/timing/shift/FF/hold.rpt`` (in ns).

.. code-block:: none

   Startpoint: u_bcast_fifo.g_store[9].entry[270]$_DFF_P_
   Endpoint: u_bcast_fifo.g_store[7].entry[270]$_DFF_P_
   Path Group: core_clk
   Path Type: min
                                           0.1119   data required time
                                           0.1194   data arrival time
                                           0.0075   slack (MET)

Setup of mde_top in func at SS: slack 24.4 ps, from ``build/signoff/mde_top/timing/func/SS/setup.rpt`` (in ns).

.. code-block:: none

   Startpoint: cand3_rate[2] (input port clocked by core_clk)
   Endpoint: u_tile3 (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
                                           0.8593   data required time
                                           0.8349   data arrival time
                                           0.0244   slack (MET)

Hold of mde_top in func at FF: slack 8.6 ps, from ``build/signoff/mde_top/timing/func/FF/hold.rpt`` (in ns).

.. code-block:: none

   Startpoint: u_select.spine_value_q[35]$_DFF_P_
   Endpoint: u_select.spine_value_q[41]$_DFF_P_
   Path Group: core_clk
   Path Type: min
                                           0.2171   data required time
                                           0.2257   data arrival time
                                           0.0086   slack (MET)

Setup of mde_top in shift at SS: slack 591.5 ps, from ``build/signoff/mde_top/timing/shift/SS/setup.rpt`` (in ns).

.. code-block:: none

   Startpoint: u_cfg_ahb.cross_lambda[309]$_DFF_P_
   Endpoint: u_cfg_core.lambda_copy[309]$_DFF_P_
   Path Group: path delay
   Path Type: max
                                           0.7667   data required time
                                           0.1752   data arrival time
                                           0.5915   slack (MET)

Hold of mde_top in shift at FF: slack 8.6 ps, from ``build/signoff/mde_top/timing/shift/FF/hold.rpt`` (in ns).

.. code-block:: none

   Startpoint: u_select.spine_value_q[35]$_DFF_P_
   Endpoint: u_select.spine_value_q[41]$_DFF_P_
   Path Group: core_clk
   Path Type: min
                                           0.2171   data required time
                                           0.2257   data arrival time
                                           0.0086   slack (MET)

Setup of mde_top on ahb_clk in func at SS: slack 231.4 ps, from ``build/signoff/mde_top/timing/func/SS/setup.rpt`` (in ns).

.. code-block:: none

   Startpoint: ahb_rst_n (input port clocked by ahb_clk)
   Endpoint: ahb_hresp (output port clocked by ahb_clk)
   Path Group: ahb_clk
   Path Type: max
                                           1.3104   data required time
                                           1.0790   data arrival time
                                           0.2314   slack (MET)

Hold of mde_top on ahb_clk in func at FF: slack 11.6 ps, from ``build/signoff/mde_top/timing/func/FF/hold.rpt`` (in ns).

.. code-block:: none

   Startpoint: u_cfg_ahb.lambda_regs[1060]$_DFF_P_
   Endpoint: u_cfg_ahb.lambda_regs[868]$_DFF_P_
   Path Group: ahb_clk
   Path Type: min
                                           0.1136   data required time
                                           0.1251   data arrival time
                                           0.0116   slack (MET)

Flat setup in func at SS: slack 2.9 ps, from ``build/own/flat/SS_func_setup.rpt`` (in ps).

.. code-block:: none

   Startpoint: u_above_buf.above_rd_data[52]$_DFF_P_
   Endpoint: above_rd_data[52] (output port clocked by core_clk)
   Path Group: core_clk
   Path Type: max
           606.1   data required time
           603.2   data arrival time
             2.9   slack (MET)

Flat hold in func at FF: slack 8.0 ps, from ``build/own/flat/FF_func_hold.rpt`` (in ps).

.. code-block:: none

   Startpoint: u_tile4/g_lane[14].u_lane.square[1]$_DFF_P_
   Endpoint: u_tile4/g_lane[11].u_lane.excess_q[5]$_DFF_P_
   Path Group: core_clk
   Path Type: min
           237.6   data required time
           245.6   data arrival time
             8.0   slack (MET)

Flat setup in shift at SS: slack 589.7 ps, from ``build/own/flat/SS_shift_setup.rpt`` (in ps).

.. code-block:: none

   Startpoint: u_cfg_ahb.cross_lambda[309]$_DFF_P_
   Endpoint: u_cfg_core.lambda_copy[309]$_DFF_P_
   Path Group: path delay
   Path Type: max
           766.9   data required time
           177.2   data arrival time
           589.7   slack (MET)

Flat hold in shift at FF: slack 8.0 ps, from ``build/own/flat/FF_shift_hold.rpt`` (in ps).

.. code-block:: none

   Startpoint: u_tile4/g_lane[14].u_lane.square[1]$_DFF_P_
   Endpoint: u_tile4/g_lane[11].u_lane.excess_q[5]$_DFF_P_
   Path Group: core_clk
   Path Type: min
           237.6   data required time
           245.6   data arrival time
             8.0   slack (MET)

Flat setup of a clock gate's enable in func at SS: slack 79.8 ps, from ``build/own/flat/SS_func_gating_setup.rpt`` (in ps).

.. code-block:: none

   Startpoint: u_jnd_build.rd_row_q[2]$_DFFE_PP_
   Endpoint: u_jnd_build.u_ctu_gate.u_icg
   Path Group: core_clk
   Path Type: max
           911.4   data required time
           831.6   data arrival time
            79.8   slack (MET)

Flat hold of a clock gate's enable in func at FF: slack 66.3 ps, from ``build/own/flat/FF_func_gating_hold.rpt`` (in ps).

.. code-block:: none

   Startpoint: u_select.spine_valid_q[3]$_DFF_P_
   Endpoint: u_select.g_tile_best[3].u_run_gate.u_icg
   Path Group: core_clk
   Path Type: min
           182.7   data required time
           249.0   data arrival time
            66.3   slack (MET)

Port budgets of mde_tile (ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Mode
     - Direction
     - Clock
     - Ports
     - Budget (max)
     - Budget (min)
     - Setup slack at SS
     - Hold slack at FF
     - Ports on record
   * - candidate link
     - func
     - input
     - core_clk
     - 185
     - 440.0
     - 0.0
     - 47.6 (cand_samples[17])
     - 43.3 (cand_samples[67])
     - 180, 182
   * - candidate link
     - func
     - output
     - core_clk
     - 1
     - 440.0
     - 0.0
     - 136.5 (cand_ready)
     - 81.0 (cand_ready)
     - 1, 1
   * - broadcast and reset
     - func
     - input
     - core_clk
     - 315
     - 540.0
     - 0.0
     - 37.9 (rst_n)
     - 12.3 (bcast_jnd[24])
     - 315, 315
   * - credit and cost
     - func
     - output
     - core_clk
     - 41
     - 600.0
     - 0.0
     - 50.2 (cost_mode[2])
     - 34.4 (cost_value[19])
     - 41, 41
   * - scan
     - func
     - input
     - core_clk
     - 17
     - 620.0
     - 0.0
     - no path
     - 10.9 (scan_in[5])
     - 0, 16
   * - scan
     - func
     - output
     - core_clk
     - 16
     - 620.0
     - 0.0
     - no path
     - 51.8 (scan_out[7])
     - 0, 16
   * - clock
     - func
     - input
     - none
     - 1
     - none
     - none
     - no path
     - no path
     - 0, 0
   * - candidate link
     - shift
     - input
     - core_clk
     - 185
     - 4000.0
     - 0.0
     - 5687.6 (cand_samples[17])
     - 43.3 (cand_samples[67])
     - 185, 182
   * - candidate link
     - shift
     - output
     - core_clk
     - 1
     - 4000.0
     - 0.0
     - 5776.5 (cand_ready)
     - 81.0 (cand_ready)
     - 1, 1
   * - broadcast and reset
     - shift
     - input
     - core_clk
     - 315
     - 4000.0
     - 0.0
     - 5780.6 (bcast_jnd[70])
     - 12.3 (bcast_jnd[24])
     - 315, 315
   * - credit and cost
     - shift
     - output
     - core_clk
     - 41
     - 4000.0
     - 0.0
     - 5850.2 (cost_mode[2])
     - 34.4 (cost_value[19])
     - 41, 41
   * - scan
     - shift
     - input
     - core_clk
     - 17
     - 4000.0
     - 0.0
     - 5211.3 (scan_en)
     - 10.9 (scan_in[5])
     - 17, 17
   * - scan
     - shift
     - output
     - core_clk
     - 16
     - 4000.0
     - 0.0
     - 5776.1 (scan_out[14])
     - 51.8 (scan_out[7])
     - 16, 16
   * - clock
     - shift
     - input
     - none
     - 1
     - none
     - none
     - no path
     - no path
     - 0, 0

From build/signoff/mde_tile/timing/MODE/SS and FF.

Port budgets of mde_top (ps)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Mode
     - Direction
     - Clock
     - Ports
     - Budget (max)
     - Budget (min)
     - Setup slack at SS
     - Hold slack at FF
     - Ports on record
   * - candidate links
     - func
     - input
     - core_clk
     - 1480
     - 400.0
     - 0.0
     - 24.4 (cand3_rate[2])
     - 16.6 (cand4_samples[74])
     - 1480, 1480
   * - candidate links
     - func
     - output
     - core_clk
     - 8
     - 400.0
     - 0.0
     - 139.9 (cand0_ready)
     - 108.6 (cand2_ready)
     - 8, 8
   * - source
     - func
     - input
     - core_clk
     - 64
     - 355.0
     - 0.0
     - 78.5 (src_samples[21])
     - 20.9 (src_first)
     - 64, 64
   * - source
     - func
     - output
     - core_clk
     - 1
     - 355.0
     - 0.0
     - 149.9 (src_ready)
     - 109.2 (src_ready)
     - 1, 1
   * - decision
     - func
     - output
     - core_clk
     - 65
     - 445.0
     - 0.0
     - 75.0 (dec_cost[22])
     - 80.5 (dec_tag[14])
     - 65, 65
   * - above row
     - func
     - input
     - core_clk
     - 150
     - 480.0
     - 0.0
     - 25.1 (above_wr_data[73])
     - 20.8 (above_rd_addr[0])
     - 150, 150
   * - above row
     - func
     - output
     - core_clk
     - 131
     - 480.0
     - 0.0
     - 45.7 (above_rd_data[41])
     - 79.4 (above_rd_data[40])
     - 131, 131
   * - AHB
     - func
     - input
     - ahb_clk
     - 60
     - 800.0
     - 0.0
     - 322.0 (ahb_hready)
     - 16.2 (ahb_hwdata[4])
     - 27, 35
   * - AHB
     - func
     - output
     - ahb_clk
     - 34
     - 800.0
     - 0.0
     - 231.4 (ahb_hresp)
     - 36.8 (ahb_hresp)
     - 34, 34
   * - core reset, scan enables
     - func
     - input
     - core_clk
     - 3
     - 355.0
     - 0.0
     - 48.1 (core_rst_n)
     - no path
     - 1, 0
   * - scan chains
     - func
     - input
     - ahb_clk
     - 9
     - 355.0
     - 0.0
     - no path
     - 101.3 (scan_in[158])
     - 0, 9
   * - scan chains
     - func
     - input
     - core_clk
     - 151
     - 355.0
     - 0.0
     - no path
     - 19.4 (scan_in[67])
     - 0, 151
   * - scan chains
     - func
     - output
     - ahb_clk
     - 9
     - 355.0
     - 0.0
     - no path
     - 198.0 (scan_out[157])
     - 0, 9
   * - scan chains
     - func
     - output
     - core_clk
     - 151
     - 355.0
     - 0.0
     - no path
     - 86.5 (scan_out[132])
     - 0, 151
   * - clocks
     - func
     - input
     - none
     - 2
     - none
     - none
     - no path
     - no path
     - 0, 0
   * - candidate links
     - shift
     - input
     - core_clk
     - 1480
     - 4000.0
     - 0.0
     - 5624.4 (cand3_rate[2])
     - 16.6 (cand4_samples[74])
     - 1480, 1480
   * - candidate links
     - shift
     - output
     - core_clk
     - 8
     - 4000.0
     - 0.0
     - 5739.9 (cand0_ready)
     - 108.6 (cand2_ready)
     - 8, 8
   * - source
     - shift
     - input
     - core_clk
     - 64
     - 4000.0
     - 0.0
     - 5633.5 (src_samples[21])
     - 20.9 (src_first)
     - 64, 64
   * - source
     - shift
     - output
     - core_clk
     - 1
     - 4000.0
     - 0.0
     - 5704.9 (src_ready)
     - 109.2 (src_ready)
     - 1, 1
   * - decision
     - shift
     - output
     - core_clk
     - 65
     - 4000.0
     - 0.0
     - 5720.0 (dec_cost[22])
     - 80.5 (dec_tag[14])
     - 65, 65
   * - above row
     - shift
     - input
     - core_clk
     - 150
     - 4000.0
     - 0.0
     - 5705.1 (above_wr_data[73])
     - 20.8 (above_rd_addr[0])
     - 150, 150
   * - above row
     - shift
     - output
     - core_clk
     - 131
     - 4000.0
     - 0.0
     - 5725.7 (above_rd_data[41])
     - 79.4 (above_rd_data[40])
     - 131, 131
   * - AHB
     - shift
     - input
     - ahb_clk
     - 60
     - 4000.0
     - 0.0
     - 5122.0 (ahb_hready)
     - 16.2 (ahb_hwdata[4])
     - 26, 36
   * - AHB
     - shift
     - output
     - ahb_clk
     - 34
     - 4000.0
     - 0.0
     - 5692.1 (ahb_hrdata[6])
     - 50.0 (ahb_hrdata[28])
     - 34, 34
   * - core reset, scan enables
     - shift
     - input
     - core_clk
     - 3
     - 4000.0
     - 0.0
     - 4268.7 (scan_en)
     - 26.3 (scan_en)
     - 1, 1
   * - scan chains
     - shift
     - input
     - ahb_clk
     - 9
     - 4000.0
     - 0.0
     - 5442.5 (scan_in[151])
     - 101.3 (scan_in[158])
     - 9, 9
   * - scan chains
     - shift
     - input
     - core_clk
     - 151
     - 4000.0
     - 0.0
     - 5025.1 (scan_in[45])
     - 19.4 (scan_in[67])
     - 151, 151
   * - scan chains
     - shift
     - output
     - ahb_clk
     - 9
     - 4000.0
     - 0.0
     - 5255.4 (scan_out[151])
     - 198.0 (scan_out[157])
     - 9, 9
   * - scan chains
     - shift
     - output
     - core_clk
     - 151
     - 4000.0
     - 0.0
     - 5174.2 (scan_out[127])
     - 86.5 (scan_out[132])
     - 151, 151
   * - clocks
     - shift
     - input
     - none
     - 2
     - none
     - none
     - no path
     - no path
     - 0, 0

From build/signoff/mde_top/timing/MODE/SS and FF.

A budget is the delay outside the block, counted from the mean clock arrival at the registers.
Each slack is the worst among the endpoint paths that sign-off recorded from an input or into an
output of the group. Sign-off records one path for each endpoint, so an input whose endpoints all
have a worse path from elsewhere has no path on record. The last column counts the ports with a
setup and a hold path on record.

Timing exceptions
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 28 8

   * - Where
     - Exception
     - Written reason
     - Proof or testbench check
     - Status
   * - mde_tile.func.sdc:17
     - ``set_case_analysis 0 [get_ports scan_en]``
     - Hold scan_en low in function, where shift mode times the scan paths
     - The function testbench ties scan_en low (mde_tb), and shift mode times the scan paths.
     - mode
   * - mde_tile.func.sdc:58
     - ``set_false_path -setup -from [get_ports scan_in*]``
     - Leave the scan data ports' setup to shift mode. With scan_en held low no flop takes its scan input, and the chains' ends leave the engine only in shift. Sign-off's equivalence check proves the first in every run, against RTL that reads no scan input. Hold stays timed.
     - No proof or testbench assertion found.
     - open
   * - mde_tile.func.sdc:59
     - ``set_false_path -setup -to [get_ports scan_out*]``
     - Leave the scan data ports' setup to shift mode. With scan_en held low no flop takes its scan input, and the chains' ends leave the engine only in shift. Sign-off's equivalence check proves the first in every run, against RTL that reads no scan input. Hold stays timed.
     - No proof or testbench assertion found.
     - open
   * - mde_top.func.sdc:13
     - ``set_case_analysis 0 [get_ports {scan_mode scan_en}]``
     - Hold scan_mode and scan_en low in function. The synchronized resets must act, and the scan paths are timed in shift mode.
     - The function testbench ties scan_mode and scan_en low (mde_tb), and shift mode times the scan paths.
     - mode
   * - mde_top.func.sdc:90
     - ``set_false_path -setup -from [get_ports scan_in*]``
     - Leave the scan data ports' setup to shift mode. With scan_en held low no flop takes its scan input, and no scan output leaves the die in function. Sign-off's equivalence check proves the first in every run: the netlist, chains stitched and scan_en at 0, equals the RTL, which reads no scan input. Hold stays timed.
     - No proof or testbench assertion found.
     - open
   * - mde_top.func.sdc:91
     - ``set_false_path -setup -to [get_ports scan_out*]``
     - Leave the scan data ports' setup to shift mode. With scan_en held low no flop takes its scan input, and no scan output leaves the die in function. Sign-off's equivalence check proves the first in every run: the netlist, chains stitched and scan_en at 0, equals the RTL, which reads no scan input. Hold stays timed.
     - No proof or testbench assertion found.
     - open
   * - mde_top.func.sdc:102
     - ``set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells u_rst_sync.stage1*]``
     - Bound the core reset input by one core period into its synchronizer, because it falls at any time
     - Sign-off's crossing check finds the two-flop synchronizer (synchroniser/core_rst_n). The testbench moves core_rst_n between clock edges (core_reset_assert) and fails when a ready is still high after 16 cycles of reset (check_in_reset).
     - covered
   * - mde_top.func.sdc:103
     - ``set_false_path -hold -from [get_ports core_rst_n] -to [get_cells u_rst_sync.stage1*]``
     - Bound the core reset input by one core period into its synchronizer, because it falls at any time
     - Sign-off's crossing check finds the two-flop synchronizer (synchroniser/core_rst_n). The testbench moves core_rst_n between clock edges (core_reset_assert) and fails when a ready is still high after 16 cycles of reset (check_in_reset).
     - covered
   * - mde_top.func.sdc:108
     - ``set_max_delay 800 -ignore_clock_latency -from [get_cells u_cfg_ahb.cross_req*] -to [get_cells u_cfg_core.u_req_sync.stage1*]``
     - Bound the commit request into its synchronizer by one core period
     - Sign-off's crossing check finds the synchronizer (synchroniser/u_cfg_ahb.cross_req). The testbench polls STATUS until each commit completes and fails when one never does (wait_commit_done).
     - covered
   * - mde_top.func.sdc:109
     - ``set_false_path -hold -from [get_cells u_cfg_ahb.cross_req*] -to [get_cells u_cfg_core.u_req_sync.stage1*]``
     - Bound the commit request into its synchronizer by one core period
     - Sign-off's crossing check finds the synchronizer (synchroniser/u_cfg_ahb.cross_req). The testbench polls STATUS until each commit completes and fails when one never does (wait_commit_done).
     - covered
   * - mde_top.func.sdc:116
     - ``set_max_delay 800 -ignore_clock_latency -from [get_cells {u_cfg_ahb.cross_lambda* u_cfg_ahb.cross_jnd*}] -to [get_cells {u_cfg_core.lambda_copy* u_cfg_core.jnd_cfg*}]``
     - Bound the crossing set into the core's copy by one core period. The copy loads only after the synchronized request, two core cycles after the set last changed, so the set is stable when it is taken.
     - Sign-off checks the structure (qualified/u_cfg_ahb.cross_lambda). A checker bound into the core's copy (tests/crossing_check.sv, make crossing) fails when the set changes within the two core edges before a load or at the edge after it, and make crossing-fault shows it failing on a set that loads one AHB cycle after the request.
     - covered
   * - mde_top.func.sdc:117
     - ``set_false_path -hold -from [get_cells {u_cfg_ahb.cross_lambda* u_cfg_ahb.cross_jnd*}] -to [get_cells {u_cfg_core.lambda_copy* u_cfg_core.jnd_cfg*}]``
     - Bound the crossing set into the core's copy by one core period. The copy loads only after the synchronized request, two core cycles after the set last changed, so the set is stable when it is taken.
     - Sign-off checks the structure (qualified/u_cfg_ahb.cross_lambda). A checker bound into the core's copy (tests/crossing_check.sv, make crossing) fails when the set changes within the two core edges before a load or at the edge after it, and make crossing-fault shows it failing on a set that loads one AHB cycle after the request.
     - covered
   * - mde_top.func.sdc:122
     - ``set_max_delay 800 -ignore_clock_latency -from [get_cells {u_cfg_core.cross_ack* u_cfg_core.cfg_needed* u_cfg_core.in_reset*}] -to [get_cells {u_cfg_ahb.u_ack_sync.stage1* u_cfg_ahb.u_cfg_needed_sync.stage1* u_cfg_ahb.u_in_reset_sync.stage1*}]``
     - Bound the acknowledge and the two status bits into their synchronizers by one core period
     - Sign-off's crossing check finds the three synchronizers (synchroniser/u_cfg_ahb.cross_req, whose entry lists them). The reset test fails unless STATUS shows CORE_IN_RESET and CORE_CFG_NEEDED around a core reset.
     - covered
   * - mde_top.func.sdc:123
     - ``set_false_path -hold -from [get_cells {u_cfg_core.cross_ack* u_cfg_core.cfg_needed* u_cfg_core.in_reset*}] -to [get_cells {u_cfg_ahb.u_ack_sync.stage1* u_cfg_ahb.u_cfg_needed_sync.stage1* u_cfg_ahb.u_in_reset_sync.stage1*}]``
     - Bound the acknowledge and the two status bits into their synchronizers by one core period
     - Sign-off's crossing check finds the three synchronizers (synchroniser/u_cfg_ahb.cross_req, whose entry lists them). The reset test fails unless STATUS shows CORE_IN_RESET and CORE_CFG_NEEDED around a core reset.
     - covered
   * - mde_top.shift.sdc:12
     - ``set_case_analysis 1 [get_ports scan_mode]``
     - Hold scan_mode high in shift, so that the synchronized resets stay inactive
     - make scan-shift-top shifts all 160 chains of the final netlist with scan_mode and scan_en tied high (scripts/scan_shift.py).
     - covered
   * - mde_top.shift.sdc:17
     - ``set_case_analysis 1 [get_ports {core_rst_n ahb_rst_n}]``
     - Hold both reset inputs inactive, as the tester does while shifting. The core reset path is bounded by one period in function, so hold buffers for a shift-mode check on it would break that bound.
     - Rests on the tester. make scan-shift-top leaves both reset inputs unconnected and every chain still shifts, but nothing checks that a tester holds them high.
     - open
   * - mde_top.shift.sdc:67
     - ``set_max_delay 800 -ignore_clock_latency -from [get_cells u_cfg_ahb.cross_req*] -to [get_cells u_cfg_core.u_req_sync.stage1*]``
     - Bound the commit request into its synchronizer by one core period
     - Sign-off's crossing check finds the synchronizer (synchroniser/u_cfg_ahb.cross_req). The testbench polls STATUS until each commit completes and fails when one never does (wait_commit_done).
     - covered
   * - mde_top.shift.sdc:68
     - ``set_false_path -hold -from [get_cells u_cfg_ahb.cross_req*] -to [get_cells u_cfg_core.u_req_sync.stage1*]``
     - Bound the commit request into its synchronizer by one core period
     - Sign-off's crossing check finds the synchronizer (synchroniser/u_cfg_ahb.cross_req). The testbench polls STATUS until each commit completes and fails when one never does (wait_commit_done).
     - covered
   * - mde_top.shift.sdc:75
     - ``set_max_delay 800 -ignore_clock_latency -from [get_cells {u_cfg_ahb.cross_lambda* u_cfg_ahb.cross_jnd*}] -to [get_cells {u_cfg_core.lambda_copy* u_cfg_core.jnd_cfg*}]``
     - Bound the crossing set into the core's copy by one core period. The copy loads only after the synchronized request, two core cycles after the set last changed, so the set is stable when it is taken.
     - Sign-off checks the structure (qualified/u_cfg_ahb.cross_lambda). A checker bound into the core's copy (tests/crossing_check.sv, make crossing) fails when the set changes within the two core edges before a load or at the edge after it, and make crossing-fault shows it failing on a set that loads one AHB cycle after the request.
     - covered
   * - mde_top.shift.sdc:76
     - ``set_false_path -hold -from [get_cells {u_cfg_ahb.cross_lambda* u_cfg_ahb.cross_jnd*}] -to [get_cells {u_cfg_core.lambda_copy* u_cfg_core.jnd_cfg*}]``
     - Bound the crossing set into the core's copy by one core period. The copy loads only after the synchronized request, two core cycles after the set last changed, so the set is stable when it is taken.
     - Sign-off checks the structure (qualified/u_cfg_ahb.cross_lambda). A checker bound into the core's copy (tests/crossing_check.sv, make crossing) fails when the set changes within the two core edges before a load or at the edge after it, and make crossing-fault shows it failing on a set that loads one AHB cycle after the request.
     - covered
   * - mde_top.shift.sdc:81
     - ``set_max_delay 800 -ignore_clock_latency -from [get_cells {u_cfg_core.cross_ack* u_cfg_core.cfg_needed* u_cfg_core.in_reset*}] -to [get_cells {u_cfg_ahb.u_ack_sync.stage1* u_cfg_ahb.u_cfg_needed_sync.stage1* u_cfg_ahb.u_in_reset_sync.stage1*}]``
     - Bound the acknowledge and the two status bits into their synchronizers by one core period
     - Sign-off's crossing check finds the three synchronizers (synchroniser/u_cfg_ahb.cross_req, whose entry lists them). The reset test fails unless STATUS shows CORE_IN_RESET and CORE_CFG_NEEDED around a core reset.
     - covered
   * - mde_top.shift.sdc:82
     - ``set_false_path -hold -from [get_cells {u_cfg_core.cross_ack* u_cfg_core.cfg_needed* u_cfg_core.in_reset*}] -to [get_cells {u_cfg_ahb.u_ack_sync.stage1* u_cfg_ahb.u_cfg_needed_sync.stage1* u_cfg_ahb.u_in_reset_sync.stage1*}]``
     - Bound the acknowledge and the two status bits into their synchronizers by one core period
     - Sign-off's crossing check finds the three synchronizers (synchroniser/u_cfg_ahb.cross_req, whose entry lists them). The reset test fails unless STATUS shows CORE_IN_RESET and CORE_CFG_NEEDED around a core reset.
     - covered

.. timing tables end

What was not checked
--------------------

* Sign-off times the top with each tile as its Liberty view, and does not
  judge that view against the tile's layout or the two levels' budgets
  against each other. The flat timing covers both, at SS and FF only, and for
  ``core_clk`` arrival only. It reports no arrival figures for ``ahb_clk``.
* The shift paths inside the tiles are timed only by the flat timing.
* The SRAM models have a typical view only and are derated by 10%, so every
  figure through an SRAM is an estimate, and the SRAM cells in the GDS are
  empty.
* An input group's slack counts only the endpoints whose worst recorded path
  starts at that group. The column "Ports on record" shows how many ports of
  the group this covers.
* The five exceptions whose status is "open" in the table "Timing
  exceptions" have no proof or testbench check. The setup false paths on
  ``scan_in*`` and ``scan_out*`` in function mode (mde_tile.func.sdc:58 and
  :59, mde_top.func.sdc:90 and :91) rest on ``scan_en`` being held low in
  function. The reset inputs held high in shift (mde_top.shift.sdc:17) rest
  on the tester.
* The read-back reads the abstracts and Liberty views. It does not read the
  GDS, netlists or SPEF.
* ``make eco-rehearsal`` judges a flipped revision bit by the frozen check,
  DRC and LVS alone. The changed layout is neither timed nor simulated, and
  no change that uses the spare cells has been laid out.

Bring-up
--------

After power-up the engine takes no source sample until it has a
configuration:

1. Release both resets.
2. Write ``LAMBDA[0..63]`` and the eight ``JND_*`` registers.
3. Write 1 to ``COMMIT`` and wait until ``STATUS`` reads zero in
   ``COMMIT_PENDING``, ``CORE_CFG_NEEDED`` and ``HANDSHAKE_BUSY``.
4. Start the candidate sources and the source stream.

After a reset of the core alone the AHB side repeats the last commit, so
software need not act. After a reset of the AHB side, write and commit the
configuration again before the next core reset.

Test
----

Scan has 160 chains: chain ``k`` of tile ``t`` on ``scan_in[16t+k]`` and
``scan_out[16t+k]``, and the top's own chains on bits 128 to 159. Each chain
stays inside one partition and one clock domain and holds at most 400 flops.
Hold ``scan_mode`` high for the whole test, which keeps both synchronized
resets inactive, hold ``core_rst_n`` and ``ahb_rst_n`` high while shifting,
and shift at up to 100 MHz with ``scan_en`` high. In function both
``scan_mode`` and ``scan_en`` are low.

Revision and spare cells
------------------------

``ID`` (:doc:`interface`, "Registers") gives the engine's design code and its
major and minor release. Read it at bring-up to check which release the
chip holds. Each bit of ``MAJOR`` and ``MINOR`` comes from a revision tie
pair in ``cfg_ahb``, a ``TIEHIx1_ASAP7_75t_R`` and a ``TIELOx1_ASAP7_75t_R``
abutted and fixed beside the read multiplexer input that the pair drives.
M1 and M2 over each pair are blocked for every other net, with a window over
each of the two output pins.

Both levels hold spare cells for later changes of metal alone, in clusters
of 23 cells: 2 scan flops and 20 gates, with every input tied low by the
cluster's tie cell. :doc:`specification`, section "Revision register and
spare cells", gives the cells and the rules they keep. The clusters serve
these units:

.. list-table::
   :header-rows: 1

   * - Level
     - Unit or region
     - Clusters
     - Clock
   * - ``mde_tile``, each copy
     - lanes
     - ``lanes_0``, ``lanes_1``
     - ``core_clk``
   * - ``mde_tile``, each copy
     - adder tree
     - ``adder_tree_0``, ``adder_tree_1``
     - ``core_clk``
   * - ``mde_tile``, each copy
     - broadcast FIFO store
     - ``fifo_0``, ``fifo_1``
     - ``core_clk``
   * - ``mde_tile``, each copy
     - control column (candidate skid, rate term, the tile's own registers)
     - ``control_0``, ``control_1``
     - ``core_clk``
   * - ``mde_top``
     - ``src_buf``
     - ``src_buf_0`` to ``src_buf_2``
     - ``core_clk``
   * - ``mde_top``
     - ``jnd_build``
     - ``jnd_build_0`` to ``jnd_build_3``
     - ``core_clk``
   * - ``mde_top``
     - ``bcast``
     - ``bcast_0`` to ``bcast_2``
     - ``core_clk``
   * - ``mde_top``
     - ``select``
     - ``select_0`` to ``select_3``
     - ``core_clk``
   * - ``mde_top``
     - ``above_buf``
     - ``above_buf_0`` to ``above_buf_2``
     - ``core_clk``
   * - ``mde_top``
     - ``cfg_core``
     - ``cfg_core_0``, ``cfg_core_1``
     - ``core_clk``
   * - ``mde_top``
     - ``cfg_ahb``
     - ``cfg_ahb_0`` to ``cfg_ahb_2``
     - ``ahb_clk``
   * - ``mde_top``
     - decision ports, west edge
     - ``west_0``
     - ``core_clk``
   * - ``mde_top``
     - AHB ports, east edge
     - ``east_0``
     - ``ahb_clk``

The cells are named ``spare_<cluster>_<kind><i>``. Their exact positions are
in the spare-cell report that ``make spare-cells-tile`` and
``make spare-cells-top`` print for each level from its final layout
(``build/<level>/6_final.def``). The tile's report gives positions in the
tile's own coordinates. A point at (x, y) in the tile lies at
x + 89.424 (t mod 4) um across the die in tile ``t``, and up the die at
y + 182.79 um in tiles 0 to 3 (R0) and at 72.63 - y um in tiles 4 to 7 (MX).
A change in the tile's layout is made once and appears in all eight copies.
``make spare-tables RUN="run 53"`` writes the tables below from both
reports (``scripts/spare_tables.py``).

.. spare tables begin

The tables below are from both reports on the layouts of run 53 (mde_tile
PASS with 8 rules, mde_top PASS with 12 rules). The centre is the middle of
a cluster's 23 cells, and the distance is from that centre to the nearest
register of its unit. Every tile cluster lies within 1.80 um of its unit
(limit 5 um) and every top cluster within 2.66 um (limit 10 um). Repair
sized up ``spare_src_buf_2_dff1`` to ``SDFHx3_ASAP7_75t_R``,
``spare_bcast_0_dff1`` to ``SDFHx2_ASAP7_75t_R``, ``spare_select_3_dff0`` to
``SDFHx2_ASAP7_75t_R`` and ``spare_above_buf_1_dff1`` to
``SDFHx2_ASAP7_75t_R``.

.. list-table:: Spare clusters of run 53, from make spare-cells-tile and make spare-cells-top
   :header-rows: 1

   * - Level
     - Cluster
     - Unit
     - Centre (um)
     - Distance (um)
   * - ``mde_tile``
     - ``lanes_0``
     - lanes
     - 24.48, 47.82
     - 0.38
   * - ``mde_tile``
     - ``lanes_1``
     - lanes
     - 61.59, 44.41
     - 0.60
   * - ``mde_tile``
     - ``adder_tree_0``
     - adder tree
     - 34.78, 43.48
     - 1.80
   * - ``mde_tile``
     - ``adder_tree_1``
     - adder tree
     - 54.82, 44.16
     - 1.10
   * - ``mde_tile``
     - ``fifo_0``
     - broadcast FIFO
     - 17.85, 18.77
     - 0.06
   * - ``mde_tile``
     - ``fifo_1``
     - broadcast FIFO
     - 63.67, 18.15
     - 0.50
   * - ``mde_tile``
     - ``control_0``
     - control
     - 33.89, 18.22
     - 0.61
   * - ``mde_tile``
     - ``control_1``
     - control
     - 46.75, 18.32
     - 0.31
   * - ``mde_top``
     - ``src_buf_0``
     - ``src_buf``
     - 118.00, 140.72
     - 2.02
   * - ``mde_top``
     - ``src_buf_1``
     - ``src_buf``
     - 178.09, 123.85
     - 1.08
   * - ``mde_top``
     - ``src_buf_2``
     - ``src_buf``
     - 245.51, 106.67
     - 1.21
   * - ``mde_top``
     - ``jnd_build_0``
     - ``jnd_build``
     - 93.24, 151.19
     - 0.65
   * - ``mde_top``
     - ``jnd_build_1``
     - ``jnd_build``
     - 131.26, 173.36
     - 0.33
   * - ``mde_top``
     - ``jnd_build_2``
     - ``jnd_build``
     - 181.59, 157.23
     - 0.19
   * - ``mde_top``
     - ``jnd_build_3``
     - ``jnd_build``
     - 265.53, 152.02
     - 0.60
   * - ``mde_top``
     - ``bcast_0``
     - ``bcast``
     - 89.85, 119.93
     - 0.90
   * - ``mde_top``
     - ``bcast_1``
     - ``bcast``
     - 181.57, 99.19
     - 1.34
   * - ``mde_top``
     - ``bcast_2``
     - ``bcast``
     - 267.92, 87.76
     - 0.30
   * - ``mde_top``
     - ``select_0``
     - ``select``
     - 7.57, 124.97
     - 0.55
   * - ``mde_top``
     - ``select_1``
     - ``select``
     - 96.60, 135.09
     - 1.75
   * - ``mde_top``
     - ``select_2``
     - ``select``
     - 102.29, 128.19
     - 0.34
   * - ``mde_top``
     - ``select_3``
     - ``select``
     - 160.88, 75.97
     - 2.66
   * - ``mde_top``
     - ``above_buf_0``
     - ``above_buf``
     - 1.87, 87.18
     - 0.16
   * - ``mde_top``
     - ``above_buf_1``
     - ``above_buf``
     - 5.81, 139.28
     - 1.71
   * - ``mde_top``
     - ``above_buf_2``
     - ``above_buf``
     - 4.61, 162.26
     - 0.20
   * - ``mde_top``
     - ``cfg_core_0``
     - ``cfg_core``
     - 307.17, 102.15
     - 0.18
   * - ``mde_top``
     - ``cfg_core_1``
     - ``cfg_core``
     - 305.96, 141.80
     - 1.11
   * - ``mde_top``
     - ``cfg_ahb_0``
     - ``cfg_ahb``
     - 306.35, 96.22
     - 0.51
   * - ``mde_top``
     - ``cfg_ahb_1``
     - ``cfg_ahb``
     - 304.30, 123.16
     - 0.41
   * - ``mde_top``
     - ``cfg_ahb_2``
     - ``cfg_ahb``
     - 306.88, 147.52
     - 1.35
   * - ``mde_top``
     - ``west_0``
     - registers at the ``dec_*`` ports
     - 5.64, 98.51
     - 0.78
   * - ``mde_top``
     - ``east_0``
     - registers at the ``ahb_*`` ports
     - 321.12, 127.23
     - 1.80

.. list-table:: Revision tie pairs of run 53, from make spare-cells-top
   :header-rows: 1

   * - Bit
     - Field
     - TIEHI at (um)
     - TIELO at (um)
     - Connected
     - Load
     - Gap (um)
   * - 0
     - ``MINOR[0]``
     - 307.422, 127.170
     - 307.584, 127.170
     - ``u_low/L``
     - ``_66272_`` B3, B2 (AO332x1)
     - 0.51
   * - 1
     - ``MINOR[1]``
     - 307.098, 127.440
     - 307.260, 127.440
     - ``u_low/L``
     - ``_66292_`` A1 (AO221x1)
     - 0.52
   * - 2
     - ``MINOR[2]``
     - 306.990, 127.170
     - 307.152, 127.170
     - ``u_low/L``
     - ``_66375_`` C2 (AO332x1)
     - 0.35
   * - 3
     - ``MINOR[3]``
     - 307.152, 127.980
     - 307.314, 127.980
     - ``u_low/L``
     - ``_66421_`` A1 (AO221x1)
     - 0.52
   * - 4
     - ``MINOR[4]``
     - 307.206, 125.820
     - 307.368, 125.820
     - ``u_low/L``
     - ``_66467_`` A3 (AO32x1)
     - 0.52
   * - 5
     - ``MINOR[5]``
     - 300.132, 147.150
     - 300.294, 147.150
     - ``u_low/L``
     - ``_66518_`` B1 (AO221x1)
     - 0.68
   * - 6
     - ``MINOR[6]``
     - 307.314, 126.630
     - 307.476, 126.630
     - ``u_low/L``
     - ``_66523_`` A3 (AO32x1)
     - 0.52
   * - 7
     - ``MINOR[7]``
     - 302.454, 127.170
     - 302.616, 127.170
     - ``u_low/L``
     - ``_66585_`` A1 (AO221x1)
     - 0.52
   * - 8
     - ``MAJOR[0]``
     - 298.512, 125.010
     - 298.674, 125.010
     - ``u_low/L``
     - ``_66629_`` B2 (AO32x1)
     - 0.30
   * - 9
     - ``MAJOR[1]``
     - 297.756, 125.010
     - 297.918, 125.010
     - ``u_high/H``
     - ``_66705_`` B1 (AO32x1)
     - 0.24
   * - 10
     - ``MAJOR[2]``
     - 309.852, 122.580
     - 310.014, 122.580
     - ``u_low/L``
     - ``_66773_`` C1 (AO332x1)
     - 0.62
   * - 11
     - ``MAJOR[3]``
     - 315.954, 128.250
     - 316.116, 128.250
     - ``u_low/L``
     - ``_66811_`` A1 (AO21x1)
     - 0.49
   * - 12
     - ``MAJOR[4]``
     - 316.224, 119.880
     - 316.386, 119.880
     - ``u_low/L``
     - ``_66848_`` C1 (AO332x1)
     - 0.62
   * - 13
     - ``MAJOR[5]``
     - 315.630, 126.900
     - 315.792, 126.900
     - ``u_low/L``
     - ``_66885_`` C1 (AO332x1)
     - 0.62
   * - 14
     - ``MAJOR[6]``
     - 313.956, 121.500
     - 314.118, 121.500
     - ``u_low/L``
     - ``_66923_`` C1 (AO332x1)
     - 0.62
   * - 15
     - ``MAJOR[7]``
     - 315.630, 129.870
     - 315.792, 129.870
     - ``u_low/L``
     - ``_66960_`` C1 (AO332x1)
     - 0.62

The pairs read ``MAJOR`` 2 and ``MINOR`` 0 (0x0200).

.. spare tables end

Each pair's TIEHI and TIELO are abutted in one row and fixed, and so is the
load. The load is the read multiplexer cell that the connected output
drives, and the gap is the distance from that output's pin to the farthest
load pin (limit 5 um).

Metal-only changes
~~~~~~~~~~~~~~~~~~

A later release that changes metal alone keeps every cell in its place and
every base layer as it is:

1. Take the spare cells that the change needs from the clusters of the unit
   it changes, and connect them by metal and vias. Move each input that the
   change uses from the tie net to its new driver, and leave the others on
   the tie net.
2. Use a spare flop as it stands. It is already clocked by a free-running
   leaf of its domain and on a scan chain of its level, so connect only its
   D and its output, and never move its clock pin, which would unbalance
   the clock tree.
3. To flip a revision bit, move the one wire inside the pair's window from
   one tie output to the other. The blockage over the pair keeps every other
   net out of the way.
4. Judge the changed layout by sign-off's frozen check with the base layers
   kept against the release it changes, and by DRC and LVS, as
   ``make eco-rehearsal`` does for a flipped revision bit. Name every spare
   that the change uses in its spare map for the spare-cell check of the
   changed top (``make spare-cells-eco``), then sign off both levels again.

Release 1.3 was made this way, from commit ``444f63e``, as its section
below describes. Its figures are from run 39.

Release 2.0
-----------

Release 2.0 is the 1.25 GHz speed grade of the engine, a new layout of every
layer. Its ports, pins, memories, test scheme and supply are those of
release 1.3, and the tile keeps its outline, so the floorplan derives the
same die. ``ID`` reads ``0x4D44_0200`` (``MAJOR`` 2, ``MINOR`` 0), which tells
you at bring-up that the chip holds this grade.

Release 2.0.1 lowers every ready of the core's links in the first cycle of
its unit's reset, where release 2.0 could accept a transfer that the reset
then lost (an above-row write accepted there was never written). Its ports,
budgets and views are release 2.0's, both levels were laid out anew, and
``ID`` is unchanged, so software cannot tell the two releases apart.

The AHB-Lite ERROR response is the RTL's own. A transfer to an unmapped
address ends with the two-cycle ERROR response, as the interface
specification gives in its case table ("AHB-Lite"). ``ahb_hresp`` comes from
a response register gated by the ``ahb_rst_n`` pin, so it is low at once
while the pin is low, with no clock edge. The top's Liberty views therefore
carry two arcs to ``ahb_hresp``: the clock arc from ``ahb_clk`` and a
combinational arc from ``ahb_rst_n``. Time the combinational arc within the
AHB budgets of 800 ps in and 800 ps out, and reset the AHB master and
interconnect by the same ``ahb_rst_n`` as the engine. ``make handoff``
writes the views of release 2.0 to ``build/handoff/`` like those of any
release, and ``make handoff-readback`` fails unless the top's Liberty holds
both arcs at SS, TT and FF. ``make handoff-readback-fault`` removes the
reset arc from a copy of the typical Liberty and expects the read-back to
fail.

The external delays keep their figures in picoseconds, so the budget that
each port leaves to the engine shrinks by the whole change of period. The
engine keeps these budgets after the 27 ps setup uncertainty:

.. list-table:: Budget left to the engine at 0.800 ns (ps)
   :header-rows: 1

   * - Ports
     - External delay
     - Left to the engine
     - Releases 1.x
   * - candidate inputs and ``cand<t>_ready``
     - 400
     - 373
     - 461
   * - source link
     - 355
     - 418
     - 506
   * - above-row ports
     - 480
     - 293
     - 381
   * - decision output
     - 445
     - 328
     - 416
   * - ``core_rst_n``, ``scan_en`` and every other port without a figure of
       its own
     - 355
     - 418
     - 506
   * - AHB on the 2.0 ns ``ahb_clk``, ``ahb_rst_n`` included
     - 800
     - 1,140
     - 1,140

The figures that differ from releases 1.x are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Releases 1.x
     - Release 2.0
   * - ``core_clk``
     - 1.125 GHz (0.888 ns)
     - 1.25 GHz (0.800 ns) at SS (0.63 V, 100 C), hold at FF
   * - budgets left to the engine on ``core_clk`` ports
     - as in the table above
     - as in the table above
   * - bound of the reset and configuration crossings
     - 0.888 ns
     - 0.800 ns
   * - port register's clock arrival from the mean, at most
     - 44.4 ps
     - 40.0 ps
   * - setup of the scan data ports in function mode
     - timed with 355 ps outside
     - not timed, setup timed in shift mode
   * - tile's broadcast and ``rst_n`` inputs, for a top built around the
       tile
     - 600 ps
     - 540 ps
   * - power at the virus load, TT, routed netlist
     - tile 10.7 mW, engine 178 mW
     - tile 11.8 mW, engine 197 mW, with leakage below 0.8 mW a tile and
       7 mW for the engine
   * - SRAM power for the drop analysis
     - 2 mW a 256x32, 5 mW a 256x128
     - 2.22 mW a 256x32, 5.56 mW a 256x128
   * - ``ID``
     - ``0x4D44_0102`` (1.2), ``0x4D44_0103`` (1.3)
     - ``0x4D44_0200``

Run 53, the sign-off of release 2.0.1 at commit ``ee6b108``, measured:

.. list-table:: Release 2.0.1 as signed off in run 53
   :header-rows: 1

   * - Figure
     - Tile
     - Engine
   * - setup, core clock, function mode, SS
     - +24.8 ps
     - +24.4 ps
   * - hold, core clock, FF
     - +7.5 ps
     - +8.6 ps
   * - setup and hold, AHB clock
     - -
     - +231.4 ps, +11.6 ps
   * - core reset and crossings, within 0.800 ns
     - -
     - +48.1 ps
   * - worst port budget slack, setup at SS
     - +37.9 ps (broadcast, reset, credit, cost)
     - +24.4 ps (candidate links)
   * - port register's clock arrival from the mean, SS
     - 7.6 ps
     - 31.3 ps
   * - power at the virus load, TT
     - 8.64 mW, of which 0.03 mW leakage
     - 159.07 mW, of which 2.04 mW leakage in the top (1.93 mW in the
       SRAMs, 0.10 mW in its own cells)
   * - static drop at the virus load
     - 0.32%
     - 0.96%, summed on the worst tile copy 0.84%
   * - decision latency
     - 12 cycles
     - 12 cycles

The AHB and shift clocks, their budgets, the reset lengths, the decision
latency of 12 cycles against the limit of 14, the throughput, the static
drop limits, the outline and the pins are the same in both grades. Because
no budget of release 2.0 is larger than at 0.888 ns, and hold does not
depend on the period, an engine of release 2.0 also meets release 1.x's
timing at 1.125 GHz. It also meets release 1.x's power targets there while
its leakage stays below the figures above.

Release 1.3
-----------

Release 1.3 answered a transfer to an unmapped address with the two-cycle
AHB-Lite ERROR response, and ``ID`` read ``0x4D44_0103``. Transfers to
mapped words ended as in release 1.2. ``ahb_hresp`` became a response
register gated by the ``ahb_rst_n`` pin, with the combinational arc from
``ahb_rst_n`` that release 2.0 keeps.

Release 1.3 changed only the top, by metal and vias on release 1.2's routed
layout, and was built from commit ``444f63e``. The tile, the floorplan, the
pins, the abstract (LEF) and the clock tree were those of release 1.2. That
commit wrote the changed top's views (GDS, LEF, Liberty at SS, TT and FF,
SPEF, netlist and constraints) apart from release 1.2's, to be used in
their place, and the tile's views did not change.

Masks
~~~~~

The change report of run 39 compared the GDS of both releases layer by
layer. The change made these 12 masks again: M2 to M7 (20/0, 30/0, 40/0,
50/0, 60/0, 70/0) and V1 to V6 (21/0, 25/0, 35/0, 45/0, 55/0, 65/0). Every
layer below M2, M1 and V0 included, and every layer from V7 up, was equal in
both files, as were all label and pin layers.

Spares left
~~~~~~~~~~~

The change used 24 spares, 15 of ``east_0``, 8 of ``cfg_ahb_2`` and 1 of
``cfg_ahb_1``, which the physical design guide lists with their functions.
504 of the top's 528 spares were left for a later change of release 1.3,
and each tile kept its 8 clusters unused. Release 2.0 places its own
clusters, and all of them are free.

.. list-table:: Spares left in the top's ``cfg_ahb`` and ``east_0`` clusters (each cluster holds 2 flops, 4 INV, 2 BUF, 4 NAND2, 4 NOR2, 2 AOI22, 2 OAI22, 2 XOR2)
   :header-rows: 1

   * - Cluster
     - Flops
     - INV
     - BUF
     - NAND2
     - NOR2
     - AOI22
     - OAI22
     - XOR2
   * - ``cfg_ahb_0``
     - 2
     - 4
     - 2
     - 4
     - 4
     - 2
     - 2
     - 2
   * - ``cfg_ahb_1``
     - 2
     - 4
     - 2
     - 4
     - 4
     - 1
     - 2
     - 2
   * - ``cfg_ahb_2``
     - 2
     - 1
     - 2
     - 3
     - 2
     - 0
     - 2
     - 2
   * - ``east_0``
     - 0
     - 0
     - 2
     - 1
     - 1
     - 0
     - 1
     - 2

The other 20 clusters of the top were untouched. A later change of release
1.3's AHB slave would have found no spare flop left in ``east_0`` and would
take its flops from the ``cfg_ahb`` clusters, which sit on free-running
``ahb_clk`` leaves too.
