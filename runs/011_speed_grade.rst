Release 2.0: the 1.25 GHz speed grade
=====================================

Runs 40 to 45 take both levels from release 1.3's RTL at 0.800 ns to the
RTL freeze of release 2.0. Every figure is setup at SS in function mode and
hold at FF, from the flow's stage summaries
(``build/<level>/reports/<stage>_summary.txt``) unless a sign-off run is
named. Runs 40 to 45 were development builds with ``make -j2 all``, each
stage on four threads.

Gap between placement and sign-off
----------------------------------

Release 1.3's own runs give the gap that placement hides (clock tree, skew,
derate on clock paths, routed wires):

.. list-table::
   :header-rows: 1

   * - Level
     - Placed, run 39
     - Sign-off, run 39
     - Gap
   * - ``mde_tile``
     - +40.2 ps
     - +29.3 ps
     - 10.9 ps
   * - ``mde_top``
     - +28.1 ps
     - +13.9 ps (the changed top)
     - 14.2 ps

The criterion is placed slack less the gap no worse than 5% of the period
(-40 ps) at both levels, confirmed at the first clock tree.

Run 40: release 1.3's RTL at 0.800 ns
-------------------------------------

The constraints took the new period and crossing bound, and nothing else
changed. Synthesis of the tile missed by 66 ps, on the credit output, with
the rate term (``u_rate_term.lambda_q[22]`` to ``high_q[31]``, -57.9 ps by
its estimate) and the lane squarers (-48.8 ps) the worst internal paths.

The tile placed at +37.0 ps and routed at +0.2 ps, but held -6.5 ps of hold
on its broadcast inputs, whose 600 ps budget left setup and hold no room
between them::

    Startpoint: bcast_jnd[53] (input port clocked by core_clk)
    Endpoint: u_bcast_fifo.in_beat[213]$_DFF_P_
                                   0.2   slack (MET)

The top placed at -66.4 ps and reached -64.8 ps at its clock tree:

.. list-table::
   :header-rows: 1

   * - Stage
     - Path
     - Slack
   * - placement
     - ``u_jnd_build.c_grad_q[0][4]`` to ``d_cm_high_q[0][12]``, three hold buffers of placement's repair on it
     - -66.4 ps
   * - placement
     - ``u_select.done_q[96]`` to ``half_q[0][1]``
     - -47.6 ps
   * - clock tree
     - ``src_first`` to the enable of ``u_jnd_build.u_next_gate``
     - -64.8 ps
   * - clock tree
     - ``core_rst_n`` to ``u_rst_sync.stage1``
     - -43.6 ps

The core reset's bound is a ``set_max_delay`` of one period that ignores
clock latency, but its input delay of 355 ps counts from the registers' mean
clock arrival, which is 442 ps late at SS. It can pass at 0.800 ns only if
the trees insert less than about 399 ps, late derate included. A clock tree
of SLVT buffers, tried on run 40's placement, took the tiles' clock pins from
262 to 230 ps, but with release 1.3's tile the mean arrival stayed at 449 ps
and the core reset missed by 51.4 ps.

Run 41: release 2.0's RTL
-------------------------

The RTL took the ERROR response, the rate term over byte products, the
selector's tree comparisons and the JND builder's masking product in slope
quarters. The tile's broadcast and reset inputs got 540 ps, scan data ports
lost their setup check in function mode, and both levels' trees were built
from SLVT buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile
     - Top
   * - synthesis
     - 13,820 cells, 2,482.0 um2
     - not kept
   * - placement
     - +23.1 ps
     - +26.8 ps
   * - clock tree
     - +25.7 ps
     - -14.8 ps (``core_rst_n`` alone)
   * - routed, final
     - +11.5 ps, hold +8.2 ps, 57.3%
     - not reached

The tile's mean clock arrival fell from 147.2 ps (run 39) to 124.8 ps at SS.
At the top the tiles' registers were balanced 1.1 ps after the top's, and the
40 gates clocked later then lifted the top's mean, so the core reset missed.

Run 42: the top's registers ahead of the tiles
----------------------------------------------

The register tree now stops about 24 ps ahead of the tiles, so that the late
gates bring the mean level with them. The clock tree stage read +6.0 ps and
the core reset +12.0 ps. Detailed routing read -29.5 ps on the candidate
links into tiles 3 and 7, and the first repair round mended them (+2.4 ps).
The repair rounds stopped on clock nets of SLVT buffers, whose sizes they did
not know, and the tiles' tree, whose first branch had been moved off the
source SRAMs into the channel below them, reached 97 to 127 ps of slew at TT.
Each round split that net, clocked one tile pair later, and left -8.1 ps of
hold with a TNS of -1,606 ps after the fourth.

Runs 43 to 45: the repair rounds and the mean clock arrival
-----------------------------------------------------------

Run 43 gave the moved buffer the largest size and still split the tiles'
tree in each round (hold -22.5 ps, TNS -13,214 ps after the fourth round).
Run 44 took the JND builder's remaining changes (carry-save rows, a
registered enable for ``u_next_gate``, a one-hot QP select, slope copies;
39,479 cells and 12,131 registers at synthesis) and kept the tiles' tree
whole. It placed at +37.7 ps and read +11.9 ps at its
clock tree and +9.6 ps after the first repair round, but the later rounds
read -1.0, -20.0 and -47.6 ps on the core reset. A probe of the mean clock
arrival inside the first round found the cause: the split of the register
tree's net ``clknet_1_0__f_core_clk``, stretched by a moved level-2 buffer,
lifted the mean from 344.6 to 356.3 ps, and the rounds after it lifted the
reference pin's late arrival from 370 to 449 ps.

Run 45 moves only the register tree's first two levels and splits leaf clock
nets alone. Its rounds hold the reference arrival at 370 ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - Hold
     - ``core_rst_n``
   * - clock tree
     - +11.9 ps
     - +4.1 ps
     - +30.6 ps
   * - detailed route
     - +7.0 ps
     - +4.1 ps
     - +31.5 ps
   * - repair rounds 1 to 4
     - +6.7, +6.7, +7.3, +7.3 ps
     - +8.2 ps
     - +31.2 to +31.8 ps
   * - final
     - +7.0 ps
     - +8.2 ps
     - +31.4 ps

The worst path of the final top is ``above_wr_data[50]`` into
``u_above_buf.write_data[50]`` at +7.0 ps, the above-row ports that the
specification expects to be the hardest.

Run 46: SLVT clock gates
------------------------

A partial sign-off of run 45 (``signoff run --only`` without the bench,
equivalence, DRC and LVS checks) passed the tile's 16 checks and found three
faults at the top::

    fail port_skew/func/SS/core_clk: 0.057285 ns (at most 0.04),
      u_jnd_build.line_q[1643]$_DFF_P_/CLK at 0.4, mean 0.3427;
      28 of 2302 port registers over
    fail unlisted/func: 128 crossings with no [[crossing]] entry:
      scan_in[127] (asynchronous) to u_tile7.scan_in[15] (core_clk)

The scan data ports, whose setup is now timed in shift mode alone, count as
asynchronous in function mode and are listed as a static crossing. The own
flat timing of run 45 missed by 21.9 ps on ``above_wr_data[50]``, whose five
hold buffers kept 43 ps of hold at FF: with RVT clock gates under an SLVT
tree, ``u_above_buf.write_data[50]`` was clocked 50 ps before the reference
register at SS and 30 ps after it at FF, and flat timing counts the port
budgets from a mean that the tiles' registers dominate, 24 ps after the
top's.

Run 46 builds the top's 154 clock gates in SLVT, holds the top's registers
12 ps ahead of the tiles, and gives a gate of port registers at most one
later buffer. No gate needed a later clock, and the top closed with margin:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - Hold
   * - clock tree
     - +27.8 ps
     - +6.3 ps
   * - global route
     - +33.3 ps
     - +6.3 ps
   * - detailed route
     - +24.4 ps
     - +4.9 ps
   * - repair rounds 1 to 4
     - +23.4, +23.3, +23.2, +23.2 ps
     - +7.5 ps
   * - final
     - +23.4 ps
     - +7.5 ps

The core reset kept +48.2 ps (reference arrival 353.3 ps at SS), and the
worst path is ``above_rd_addr[9]`` into ``u_above_buf.read_addr[9]`` at
+23.4 ps. The own flat timing passed at every corner and mode: setup
+11.5 ps and hold +21.9 ps at SS, hold +4.1 ps at FF, core clock skew 50.7 ps
at SS and 42.6 ps at FF against 100 ps. The flow read 6 clock pins over
60 ps of slew at TT, the worst 99.7 ps at the input of
``clkbuf_leaf_4__13540_``, a leaf buffer of a gate's subtree that the repair
rounds now leave whole.

RTL freeze
----------

With the gap subtracted, run 44's placement stands at +12.2 ps for the tile
(+23.1 - 10.9) and +23.5 ps for the top (+37.7 - 14.2), both above the
criterion of -40 ps, and the first clock trees read +25.7 ps and +11.9 ps.
The RTL is frozen from commit ``dbe512c``.

What was not done
-----------------

The lane's threshold and square and the adder tree were not split: every
split tried cost 4 to 7% more tile area and gave less placed and routed slack
than the tile without it (see the specification's release 2.0 section). The
tiles' tree keeps its first branch in the gap between the source SRAM
columns, because both moves tried broke the clock slew limit.
