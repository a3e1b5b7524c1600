Integration guide
=================

The engine is delivered as one hard macro, ``mde_top``, of 351.97 x 254.34 um
with its own power grid up to M9. It holds eight copies of the hardened
evaluator tile ``mde_tile`` and 15 SRAMs. Two copies of the engine serve the
encoder, one for each encode pipe. This guide tells you which views you
receive, how to place, supply and clock a copy, which budgets its ports need,
and what was not checked.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/``, and
``make handoff-readback`` reads every abstract and Liberty back in a fresh
OpenROAD session (``scripts/read_views.tcl``). The read-back holds each
abstract to the die of its level's final layout and each Liberty's pins to its
abstract, and links a netlist with one copy of each level.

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
       as the M9 straps of the grid, with M9 blocked between them (0.47 MB
       on the release 1.0 layout).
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

Placement
---------

Candidate links leave through the north edge (tiles 0 to 3) and the south
edge (tiles 4 to 7), each pin straight above or below its tile pin. Source,
decision, above-row, ``core_clk``, ``core_rst_n`` and scan ports are on the
west edge, and the AHB ports with ``ahb_clk`` and ``ahb_rst_n`` on the east
edge. Signals route on M1 to M7 and the supply grid takes M7 to M9, which are
near their densest, so the abstract obstructs M1 to M9 over the whole macro.
Route the chip's signals around the macro, not over it.

Release 1.1 changed the outline from release 1.0's 366.12 x 264.06 um, and
every pin with it. The table below gives each port group's edge, layer and
span along its edge, measured from the south-west corner of the die. It is
written by ``scripts/pin_table.py`` from the routed layout of the run named in
its title.

.. pin table begins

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

``core_clk`` runs at 1.125 GHz (0.888 ns) and ``ahb_clk`` at 500 MHz
(2.0 ns), asynchronous to each other. The uncertainties in the SDC are 27 ps
for setup and 10 ps for hold on ``core_clk``, and 60 ps and 10 ps on
``ahb_clk``. In shift mode both clocks run at 10 ns.

Every port budget counts from the mean clock arrival at the registers behind
the clock pin, so balance the chip's clock tree to the macro's insertion delay
in the table "Clock arrival at the registers" below. The Liberty views carry
that delay as their clock tree path. The tiles' registers are clocked later
than the top's own, and the flat rows of that table give the spread over both
levels and the SRAMs.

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
tables below are from run 9, ``make signoff`` from a clean checkout of commit
``c115a83``, in which both levels gave SIGNOFF PASS (release 1.0).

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
     - 2026-12-23 16:37 UTC
     - 033f1dfc6948
   * - build/signoff/mde_top
     - PASS
     - none
     - 2026-12-23 17:05 UTC
     - 67fd8fa51233
   * - build/own/flat/SS_func.log
     - flat_timing PASS
     -  
     - 2026-12-23 17:05 UTC
     -  
   * - build/own/flat/FF_func.log
     - flat_timing PASS
     -  
     - 2026-12-23 17:06 UTC
     -  
   * - build/own/flat/SS_shift.log
     - flat_timing PASS
     -  
     - 2026-12-23 17:05 UTC
     -  
   * - build/own/flat/FF_shift.log
     - flat_timing PASS
     -  
     - 2026-12-23 17:06 UTC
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
     - 30.6
     - 117.4
     - 10.5
     - 19.8
     - build/signoff/mde_tile/timing/func
   * - mde_tile
     - shift
     - 5058.0
     - 5350.2
     - 10.5
     - 19.8
     - build/signoff/mde_tile/timing/shift
   * - mde_top
     - func
     - 12.8
     - 139.8
     - 7.0
     - 13.1
     - build/signoff/mde_top/timing/func
   * - mde_top
     - shift
     - 645.9
     - 731.2
     - 7.0
     - 13.1
     - build/signoff/mde_top/timing/shift
   * - flat, both levels
     - func
     - 4.2
     - not run
     - 7.2
     - not run
     - build/own/flat
   * - flat, both levels
     - shift
     - 643.0
     - not run
     - 7.2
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
     - 30.6
     - 10.5
     - build/signoff/mde_tile/timing/func/SS/setup.rpt, build/signoff/mde_tile/timing/func/FF/hold.rpt
   * - mde_tile
     - shift
     - core_clk
     - 5058.0
     - 10.5
     - build/signoff/mde_tile/timing/shift/SS/setup.rpt, build/signoff/mde_tile/timing/shift/FF/hold.rpt
   * - mde_top
     - func
     - ahb_clk
     - 428.2
     - 11.8
     - build/signoff/mde_top/timing/func/SS/setup.rpt, build/signoff/mde_top/timing/func/FF/hold.rpt
   * - mde_top
     - func
     - core_clk
     - 12.8
     - 7.0
     - build/signoff/mde_top/timing/func/SS/setup.rpt, build/signoff/mde_top/timing/func/FF/hold.rpt
   * - mde_top
     - func
     - path delay
     - 27.6
     - none reported
     - build/signoff/mde_top/timing/func/SS/setup.rpt, build/signoff/mde_top/timing/func/FF/hold.rpt
   * - mde_top
     - shift
     - ahb_clk
     - 4315.5
     - 11.8
     - build/signoff/mde_top/timing/shift/SS/setup.rpt, build/signoff/mde_top/timing/shift/FF/hold.rpt
   * - mde_top
     - shift
     - core_clk
     - 4433.0
     - 7.0
     - build/signoff/mde_top/timing/shift/SS/setup.rpt, build/signoff/mde_top/timing/shift/FF/hold.rpt
   * - mde_top
     - shift
     - path delay
     - 645.9
     - none reported
     - build/signoff/mde_top/timing/shift/SS/setup.rpt, build/signoff/mde_top/timing/shift/FF/hold.rpt
   * - flat
     - func
     - ahb_clk
     - 416.8
     - 11.9
     - build/own/flat/SS_func_setup.rpt, build/own/flat/FF_func_hold.rpt
   * - flat
     - func
     - core_clk
     - 4.2
     - 7.2
     - build/own/flat/SS_func_setup.rpt, build/own/flat/FF_func_hold.rpt
   * - flat
     - func
     - path delay
     - 18.7
     - none reported
     - build/own/flat/SS_func_setup.rpt, build/own/flat/FF_func_hold.rpt
   * - flat
     - shift
     - ahb_clk
     - 4289.9
     - 11.9
     - build/own/flat/SS_shift_setup.rpt, build/own/flat/FF_shift_hold.rpt
   * - flat
     - shift
     - core_clk
     - 3781.7
     - 7.2
     - build/own/flat/SS_shift_setup.rpt, build/own/flat/FF_shift_hold.rpt
   * - flat
     - shift
     - path delay
     - 643.0
     - none reported
     - build/own/flat/SS_shift_setup.rpt, build/own/flat/FF_shift_hold.rpt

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
     - 5003
     - 145.7
     - 148.4
     - 150.8
     - 5.0
     - build/signoff/mde_tile/timing/func/SS
   * - mde_tile
     - core_clk
     - TT
     - 5003
     - 104.9
     - 107.6
     - 110.5
     - 5.6
     - build/signoff/mde_tile/timing/func/TT
   * - mde_tile
     - core_clk
     - FF
     - 5003
     - 81.9
     - 84.9
     - 88.2
     - 6.3
     - build/signoff/mde_tile/timing/func/FF
   * - mde_top
     - ahb_clk
     - SS
     - 3259
     - 151.0
     - 154.7
     - 156.7
     - 5.8
     - build/signoff/mde_top/timing/func/SS
   * - mde_top
     - core_clk
     - SS
     - 8656
     - 370.7
     - 383.1
     - 406.0
     - 35.3
     - build/signoff/mde_top/timing/func/SS
   * - mde_top
     - ahb_clk
     - TT
     - 3259
     - 108.1
     - 111.5
     - 113.7
     - 5.6
     - build/signoff/mde_top/timing/func/TT
   * - mde_top
     - core_clk
     - TT
     - 8656
     - 277.3
     - 288.7
     - 306.2
     - 28.9
     - build/signoff/mde_top/timing/func/TT
   * - mde_top
     - ahb_clk
     - FF
     - 3259
     - 84.5
     - 87.6
     - 90.4
     - 5.9
     - build/signoff/mde_top/timing/func/FF
   * - mde_top
     - core_clk
     - FF
     - 8656
     - 223.4
     - 234.3
     - 249.2
     - 25.8
     - build/signoff/mde_top/timing/func/FF
   * - flat (top 8656, tiles 40024, SRAMs 15)
     - core_clk
     - SS
     - 48695
     - 374.2
     -  
     - 409.7
     - 35.5
     - build/own/flat/SS_func.log
   * - flat (top 8656, tiles 40024, SRAMs 15)
     - core_clk
     - FF
     - 48695
     - 224.6
     -  
     - 253.3
     - 28.7
     - build/own/flat/FF_func.log

The arrivals are the same in both modes. The spread is the latest arrival less the earliest over
every register, so it bounds the skew between any two of them.

Worst paths
~~~~~~~~~~~

Setup of mde_tile in func at SS: slack 30.6 ps, from ``build/signoff/mde_tile/timing/func/SS/setup.rpt`` (in ns).

.. code-block:: none

   Startpoint: u_rate_term.rate_q[10]$_DFFE_PP_
   Endpoint: u_rate_term.high_q[25]$_DFF_P_
   Path Group: core_clk
   Path Type: max
                                           0.9819   data required time
                                           0.9513   data arrival time
                                           0.0306   slack (MET)

Hold of mde_tile in func at FF: slack 10.5 ps, from ``build/signoff/mde_tile/timing/func/FF/hold.rpt`` (in ns).

.. code-block:: none

   Startpoint: u_rate_term.high_q[0]$_DFF_P_
   Endpoint: u_bcast_fifo.in_beat[72]$_DFF_P_
   Path Group: core_clk
   Path Type: min
                                           0.0974   data required time
                                           0.1078   data arrival time
                                           0.0105   slack (MET)

Setup of mde_tile in shift at SS: slack 5058.0 ps, from ``build/signoff/mde_tile/timing/shift/SS/setup.rpt`` (in ns).

.. code-block:: none

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_bcast_fifo.store[7][244]$_DFFE_PP_
   Path Group: core_clk
   Path Type: max
                                          10.0486   data required time
                                           4.9906   data arrival time
                                           5.0580   slack (MET)

Hold of mde_tile in shift at FF: slack 10.5 ps, from ``build/signoff/mde_tile/timing/shift/FF/hold.rpt`` (in ns).

.. code-block:: none

   Startpoint: u_rate_term.high_q[0]$_DFF_P_
   Endpoint: u_bcast_fifo.in_beat[72]$_DFF_P_
   Path Group: core_clk
   Path Type: min
                                           0.0974   data required time
                                           0.1078   data arrival time
                                           0.0105   slack (MET)

Setup of mde_top in func at SS: slack 12.8 ps, from ``build/signoff/mde_top/timing/func/SS/setup.rpt`` (in ns).

.. code-block:: none

   Startpoint: scan_in[53] (input port clocked by core_clk)
   Endpoint: u_tile3 (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
                                           1.0777   data required time
                                           1.0649   data arrival time
                                           0.0128   slack (MET)

Hold of mde_top in func at FF: slack 7.0 ps, from ``build/signoff/mde_top/timing/func/FF/hold.rpt`` (in ns).

.. code-block:: none

   Startpoint: u_jnd_build.a_diff_q[3][2]$_DFFE_PP_
   Endpoint: u_jnd_build.a_diff_q[5][1]$_DFFE_PP_
   Path Group: core_clk
   Path Type: min
                                           0.2380   data required time
                                           0.2450   data arrival time
                                           0.0070   slack (MET)

Setup of mde_top in shift at SS: slack 645.9 ps, from ``build/signoff/mde_top/timing/shift/SS/setup.rpt`` (in ns).

.. code-block:: none

   Startpoint: u_cfg_ahb.cross_lambda[577]$_DFFE_PP_
   Endpoint: u_cfg_core.lambda_copy[577]$_DFFE_PP_
   Path Group: path delay
   Path Type: max
                                           0.8562   data required time
                                           0.2103   data arrival time
                                           0.6459   slack (MET)

Hold of mde_top in shift at FF: slack 7.0 ps, from ``build/signoff/mde_top/timing/shift/FF/hold.rpt`` (in ns).

.. code-block:: none

   Startpoint: u_jnd_build.a_diff_q[3][2]$_DFFE_PP_
   Endpoint: u_jnd_build.a_diff_q[5][1]$_DFFE_PP_
   Path Group: core_clk
   Path Type: min
                                           0.2380   data required time
                                           0.2450   data arrival time
                                           0.0070   slack (MET)

Setup of mde_top on ahb_clk in func at SS: slack 428.2 ps, from ``build/signoff/mde_top/timing/func/SS/setup.rpt`` (in ns).

.. code-block:: none

   Startpoint: ahb_rst_n (input port clocked by ahb_clk)
   Endpoint: u_cfg_ahb.ahb_hrdata[15]$_SDFF_PP0_
   Path Group: ahb_clk
   Path Type: max
                                           2.0651   data required time
                                           1.6369   data arrival time
                                           0.4282   slack (MET)

Hold of mde_top on ahb_clk in func at FF: slack 11.8 ps, from ``build/signoff/mde_top/timing/func/FF/hold.rpt`` (in ns).

.. code-block:: none

   Startpoint: u_cfg_ahb.cross_lambda[1077]$_DFFE_PP_
   Endpoint: u_cfg_ahb.lambda_regs[1140]$_DFF_P_
   Path Group: ahb_clk
   Path Type: min
                                           0.1065   data required time
                                           0.1182   data arrival time
                                           0.0118   slack (MET)

Flat setup in func at SS: slack 4.2 ps, from ``build/own/flat/SS_func_setup.rpt`` (in ps).

.. code-block:: none

   Startpoint: scan_in[61] (input port clocked by core_clk)
   Endpoint: u_tile3/u_cand_skid.skid_beat[108]$_DFFE_PP_
   Path Group: core_clk
   Path Type: max
          1201.9   data required time
          1197.7   data arrival time
             4.2   slack (MET)

Flat hold in func at FF: slack 7.2 ps, from ``build/own/flat/FF_func_hold.rpt`` (in ps).

.. code-block:: none

   Startpoint: u_select.done_q[0][41]$_DFFE_PP_
   Endpoint: u_select.done_q[0][42]$_DFFE_PP_
   Path Group: core_clk
   Path Type: min
           236.8   data required time
           243.9   data arrival time
             7.2   slack (MET)

Flat setup in shift at SS: slack 643.0 ps, from ``build/own/flat/SS_shift_setup.rpt`` (in ps).

.. code-block:: none

   Startpoint: u_cfg_ahb.cross_lambda[577]$_DFFE_PP_
   Endpoint: u_cfg_core.lambda_copy[577]$_DFFE_PP_
   Path Group: path delay
   Path Type: max
           856.5   data required time
           213.5   data arrival time
           643.0   slack (MET)

Flat hold in shift at FF: slack 7.2 ps, from ``build/own/flat/FF_shift_hold.rpt`` (in ps).

.. code-block:: none

   Startpoint: u_select.done_q[0][41]$_DFFE_PP_
   Endpoint: u_select.done_q[0][42]$_DFFE_PP_
   Path Group: core_clk
   Path Type: min
           236.8   data required time
           243.9   data arrival time
             7.2   slack (MET)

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
     - 162.0 (cand_valid)
     - 42.9 (cand_valid)
     - 185, 174
   * - candidate link
     - func
     - output
     - core_clk
     - 1
     - 440.0
     - 0.0
     - 196.2 (cand_ready)
     - 79.8 (cand_ready)
     - 1, 1
   * - broadcast and reset
     - func
     - input
     - core_clk
     - 315
     - 600.0
     - 0.0
     - 74.2 (bcast_samples[3])
     - 13.0 (bcast_samples[98])
     - 315, 315
   * - credit and cost
     - func
     - output
     - core_clk
     - 41
     - 600.0
     - 0.0
     - 99.2 (cost_mode[5])
     - 47.5 (cost_valid)
     - 41, 41
   * - scan
     - func
     - input
     - core_clk
     - 17
     - 620.0
     - 0.0
     - 56.5 (scan_in[14])
     - 16.4 (scan_in[10])
     - 16, 16
   * - scan
     - func
     - output
     - core_clk
     - 16
     - 620.0
     - 0.0
     - 77.0 (scan_out[14])
     - 42.5 (scan_out[2])
     - 16, 16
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
     - 5714.0 (cand_valid)
     - 42.9 (cand_valid)
     - 185, 174
   * - candidate link
     - shift
     - output
     - core_clk
     - 1
     - 4000.0
     - 0.0
     - 5748.2 (cand_ready)
     - 79.8 (cand_ready)
     - 1, 1
   * - broadcast and reset
     - shift
     - input
     - core_clk
     - 315
     - 4000.0
     - 0.0
     - 5786.2 (bcast_samples[3])
     - 13.0 (bcast_samples[98])
     - 315, 315
   * - credit and cost
     - shift
     - output
     - core_clk
     - 41
     - 4000.0
     - 0.0
     - 5811.2 (cost_mode[5])
     - 47.5 (cost_valid)
     - 41, 41
   * - scan
     - shift
     - input
     - core_clk
     - 17
     - 4000.0
     - 0.0
     - 5058.0 (scan_en)
     - 16.4 (scan_in[10])
     - 17, 17
   * - scan
     - shift
     - output
     - core_clk
     - 16
     - 4000.0
     - 0.0
     - 5809.0 (scan_out[14])
     - 42.5 (scan_out[2])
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
     - 118.0 (cand2_valid)
     - 28.2 (cand4_valid)
     - 1480, 1480
   * - candidate links
     - func
     - output
     - core_clk
     - 8
     - 400.0
     - 0.0
     - 194.7 (cand2_ready)
     - 99.6 (cand7_ready)
     - 8, 8
   * - source
     - func
     - input
     - core_clk
     - 64
     - 355.0
     - 0.0
     - 32.8 (src_valid)
     - 25.7 (src_samples[0])
     - 13, 55
   * - source
     - func
     - output
     - core_clk
     - 1
     - 355.0
     - 0.0
     - 207.6 (src_ready)
     - 120.8 (src_ready)
     - 1, 1
   * - decision
     - func
     - output
     - core_clk
     - 65
     - 445.0
     - 0.0
     - 137.0 (dec_cost[24])
     - 58.8 (dec_tag[12])
     - 65, 65
   * - above row
     - func
     - input
     - core_clk
     - 150
     - 480.0
     - 0.0
     - 25.0 (above_rd_addr[9])
     - 25.3 (above_wr_data[21])
     - 150, 150
   * - above row
     - func
     - output
     - core_clk
     - 131
     - 480.0
     - 0.0
     - 153.1 (above_rd_ready)
     - 55.5 (above_rd_data[2])
     - 131, 131
   * - AHB
     - func
     - input
     - ahb_clk
     - 60
     - 800.0
     - 0.0
     - 428.2 (ahb_rst_n)
     - 17.9 (ahb_hwdata[22])
     - 26, 36
   * - AHB
     - func
     - output
     - ahb_clk
     - 34
     - 800.0
     - 0.0
     - 840.3 (ahb_hrdata[8])
     - 52.4 (ahb_hrdata[31])
     - 33, 33
   * - core reset, scan enables
     - func
     - input
     - core_clk
     - 3
     - 355.0
     - 0.0
     - 27.6 (core_rst_n)
     - no path
     - 1, 0
   * - scan chains
     - func
     - input
     - ahb_clk
     - 9
     - 355.0
     - 0.0
     - 1145.5 (scan_in[158])
     - 108.2 (scan_in[154])
     - 9, 9
   * - scan chains
     - func
     - input
     - core_clk
     - 151
     - 355.0
     - 0.0
     - 12.8 (scan_in[53])
     - 24.9 (scan_in[67])
     - 151, 151
   * - scan chains
     - func
     - output
     - ahb_clk
     - 9
     - 355.0
     - 0.0
     - 987.2 (scan_out[159])
     - 182.6 (scan_out[155])
     - 9, 9
   * - scan chains
     - func
     - output
     - core_clk
     - 151
     - 355.0
     - 0.0
     - 50.1 (scan_out[116])
     - 90.9 (scan_out[144])
     - 151, 151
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
     - 5630.0 (cand2_valid)
     - 28.2 (cand4_valid)
     - 1480, 1480
   * - candidate links
     - shift
     - output
     - core_clk
     - 8
     - 4000.0
     - 0.0
     - 5706.7 (cand2_ready)
     - 99.6 (cand7_ready)
     - 8, 8
   * - source
     - shift
     - input
     - core_clk
     - 64
     - 4000.0
     - 0.0
     - 5499.8 (src_valid)
     - 25.7 (src_samples[0])
     - 13, 55
   * - source
     - shift
     - output
     - core_clk
     - 1
     - 4000.0
     - 0.0
     - 5674.6 (src_ready)
     - 120.8 (src_ready)
     - 1, 1
   * - decision
     - shift
     - output
     - core_clk
     - 65
     - 4000.0
     - 0.0
     - 5694.0 (dec_cost[24])
     - 58.8 (dec_tag[12])
     - 65, 65
   * - above row
     - shift
     - input
     - core_clk
     - 150
     - 4000.0
     - 0.0
     - 5617.0 (above_rd_addr[9])
     - 25.3 (above_wr_data[21])
     - 150, 150
   * - above row
     - shift
     - output
     - core_clk
     - 131
     - 4000.0
     - 0.0
     - 5745.1 (above_rd_ready)
     - 55.5 (above_rd_data[2])
     - 131, 131
   * - AHB
     - shift
     - input
     - ahb_clk
     - 60
     - 4000.0
     - 0.0
     - 5239.9 (ahb_hready)
     - 17.9 (ahb_hwdata[22])
     - 26, 36
   * - AHB
     - shift
     - output
     - ahb_clk
     - 34
     - 4000.0
     - 0.0
     - 5640.3 (ahb_hrdata[8])
     - 52.4 (ahb_hrdata[31])
     - 33, 33
   * - core reset, scan enables
     - shift
     - input
     - core_clk
     - 3
     - 4000.0
     - 0.0
     - 4315.5 (scan_en)
     - 30.1 (scan_en)
     - 1, 1
   * - scan chains
     - shift
     - input
     - ahb_clk
     - 9
     - 4000.0
     - 0.0
     - 5500.5 (scan_in[158])
     - 108.2 (scan_in[154])
     - 9, 9
   * - scan chains
     - shift
     - input
     - core_clk
     - 151
     - 4000.0
     - 0.0
     - 5479.8 (scan_in[53])
     - 24.9 (scan_in[67])
     - 151, 151
   * - scan chains
     - shift
     - output
     - ahb_clk
     - 9
     - 4000.0
     - 0.0
     - 5342.2 (scan_out[159])
     - 182.6 (scan_out[155])
     - 9, 9
   * - scan chains
     - shift
     - output
     - core_clk
     - 151
     - 4000.0
     - 0.0
     - 5517.1 (scan_out[116])
     - 90.9 (scan_out[144])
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
   * - mde_top.func.sdc:13
     - ``set_case_analysis 0 [get_ports {scan_mode scan_en}]``
     - Hold scan_mode and scan_en low in function. The synchronized resets must act, and the scan paths are timed in shift mode.
     - The function testbench ties scan_mode and scan_en low (mde_tb), and shift mode times the scan paths.
     - mode
   * - mde_top.func.sdc:94
     - ``set_max_delay 888 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells u_rst_sync.stage1*]``
     - Bound the core reset input by one core period into its synchronizer, because it falls at any time
     - Sign-off's crossing check finds the two-flop synchronizer (synchroniser/core_rst_n). The testbench moves core_rst_n between clock edges (core_reset_assert) and fails when a ready is still high after 16 cycles of reset (check_in_reset).
     - covered
   * - mde_top.func.sdc:95
     - ``set_false_path -hold -from [get_ports core_rst_n] -to [get_cells u_rst_sync.stage1*]``
     - Bound the core reset input by one core period into its synchronizer, because it falls at any time
     - Sign-off's crossing check finds the two-flop synchronizer (synchroniser/core_rst_n). The testbench moves core_rst_n between clock edges (core_reset_assert) and fails when a ready is still high after 16 cycles of reset (check_in_reset).
     - covered
   * - mde_top.func.sdc:100
     - ``set_max_delay 888 -ignore_clock_latency -from [get_cells u_cfg_ahb.cross_req*] -to [get_cells u_cfg_core.u_req_sync.stage1*]``
     - Bound the commit request into its synchronizer by one core period
     - Sign-off's crossing check finds the synchronizer (synchroniser/u_cfg_ahb.cross_req). The testbench polls STATUS until each commit completes and fails when one never does (wait_commit_done).
     - covered
   * - mde_top.func.sdc:101
     - ``set_false_path -hold -from [get_cells u_cfg_ahb.cross_req*] -to [get_cells u_cfg_core.u_req_sync.stage1*]``
     - Bound the commit request into its synchronizer by one core period
     - Sign-off's crossing check finds the synchronizer (synchroniser/u_cfg_ahb.cross_req). The testbench polls STATUS until each commit completes and fails when one never does (wait_commit_done).
     - covered
   * - mde_top.func.sdc:108
     - ``set_max_delay 888 -ignore_clock_latency -from [get_cells {u_cfg_ahb.cross_lambda* u_cfg_ahb.cross_jnd*}] -to [get_cells {u_cfg_core.lambda_copy* u_cfg_core.jnd_cfg*}]``
     - Bound the crossing set into the core's copy by one core period. The copy loads only after the synchronized request, two core cycles after the set last changed, so the set is stable when it is taken.
     - Sign-off checks the structure (qualified/u_cfg_ahb.cross_lambda). A checker bound into the core's copy (tests/crossing_check.sv, make crossing) fails when the set changes within the two core edges before a load or at the edge after it, and make crossing-fault shows it failing on a set that loads one AHB cycle after the request.
     - covered
   * - mde_top.func.sdc:109
     - ``set_false_path -hold -from [get_cells {u_cfg_ahb.cross_lambda* u_cfg_ahb.cross_jnd*}] -to [get_cells {u_cfg_core.lambda_copy* u_cfg_core.jnd_cfg*}]``
     - Bound the crossing set into the core's copy by one core period. The copy loads only after the synchronized request, two core cycles after the set last changed, so the set is stable when it is taken.
     - Sign-off checks the structure (qualified/u_cfg_ahb.cross_lambda). A checker bound into the core's copy (tests/crossing_check.sv, make crossing) fails when the set changes within the two core edges before a load or at the edge after it, and make crossing-fault shows it failing on a set that loads one AHB cycle after the request.
     - covered
   * - mde_top.func.sdc:114
     - ``set_max_delay 888 -ignore_clock_latency -from [get_cells {u_cfg_core.cross_ack* u_cfg_core.cfg_needed* u_cfg_core.in_reset*}] -to [get_cells {u_cfg_ahb.u_ack_sync.stage1* u_cfg_ahb.u_cfg_needed_sync.stage1* u_cfg_ahb.u_in_reset_sync.stage1*}]``
     - Bound the acknowledge and the two status bits into their synchronizers by one core period
     - Sign-off's crossing check finds the three synchronizers (synchroniser/u_cfg_ahb.cross_req, whose entry lists them). The reset test fails unless STATUS shows CORE_IN_RESET and CORE_CFG_NEEDED around a core reset.
     - covered
   * - mde_top.func.sdc:115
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
     - ``set_max_delay 888 -ignore_clock_latency -from [get_cells u_cfg_ahb.cross_req*] -to [get_cells u_cfg_core.u_req_sync.stage1*]``
     - Bound the commit request into its synchronizer by one core period
     - Sign-off's crossing check finds the synchronizer (synchroniser/u_cfg_ahb.cross_req). The testbench polls STATUS until each commit completes and fails when one never does (wait_commit_done).
     - covered
   * - mde_top.shift.sdc:68
     - ``set_false_path -hold -from [get_cells u_cfg_ahb.cross_req*] -to [get_cells u_cfg_core.u_req_sync.stage1*]``
     - Bound the commit request into its synchronizer by one core period
     - Sign-off's crossing check finds the synchronizer (synchroniser/u_cfg_ahb.cross_req). The testbench polls STATUS until each commit completes and fails when one never does (wait_commit_done).
     - covered
   * - mde_top.shift.sdc:75
     - ``set_max_delay 888 -ignore_clock_latency -from [get_cells {u_cfg_ahb.cross_lambda* u_cfg_ahb.cross_jnd*}] -to [get_cells {u_cfg_core.lambda_copy* u_cfg_core.jnd_cfg*}]``
     - Bound the crossing set into the core's copy by one core period. The copy loads only after the synchronized request, two core cycles after the set last changed, so the set is stable when it is taken.
     - Sign-off checks the structure (qualified/u_cfg_ahb.cross_lambda). A checker bound into the core's copy (tests/crossing_check.sv, make crossing) fails when the set changes within the two core edges before a load or at the edge after it, and make crossing-fault shows it failing on a set that loads one AHB cycle after the request.
     - covered
   * - mde_top.shift.sdc:76
     - ``set_false_path -hold -from [get_cells {u_cfg_ahb.cross_lambda* u_cfg_ahb.cross_jnd*}] -to [get_cells {u_cfg_core.lambda_copy* u_cfg_core.jnd_cfg*}]``
     - Bound the crossing set into the core's copy by one core period. The copy loads only after the synchronized request, two core cycles after the set last changed, so the set is stable when it is taken.
     - Sign-off checks the structure (qualified/u_cfg_ahb.cross_lambda). A checker bound into the core's copy (tests/crossing_check.sv, make crossing) fails when the set changes within the two core edges before a load or at the edge after it, and make crossing-fault shows it failing on a set that loads one AHB cycle after the request.
     - covered
   * - mde_top.shift.sdc:81
     - ``set_max_delay 888 -ignore_clock_latency -from [get_cells {u_cfg_core.cross_ack* u_cfg_core.cfg_needed* u_cfg_core.in_reset*}] -to [get_cells {u_cfg_ahb.u_ack_sync.stage1* u_cfg_ahb.u_cfg_needed_sync.stage1* u_cfg_ahb.u_in_reset_sync.stage1*}]``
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
* The one exception whose status is "open" in the table "Timing
  exceptions" has no proof or testbench check: that the tester holds both
  reset inputs high in shift rests on the tester.
* The read-back reads the abstracts and Liberty views. It does not read the
  GDS, netlists or SPEF.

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
