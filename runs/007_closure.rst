Closure of the top and the clean sign-off runs
==============================================

Run 6 (:doc:`006_edge_rows_and_grid`) left the top with two classes of
failure: clock-pin slew of 63.4 ps against 60 ps at four pins of one leaf,
and a router rule check that did not finish. This record covers the fixes
for both, the accuracy of the tile's timing views, and four runs of
``make signoff`` from a clean checkout with an empty build folder (runs 7
to 10 in the table).

The tile's abstract
-------------------

The tile's LEF was written with no bloat, so every wire of the tile stood
in it as an obstruction, and the top carried eight copies. The shapes of
the routed top were counted with ``scripts/count_shapes.py``:

.. list-table::
   :header-rows: 1

   * - Shapes
     - Written abstract (run 6)
     - Drawn abstract (run 8)
   * - obstruction rectangles in one tile's LEF
     - 733,822
     - 743
   * - the same, over the eight copies
     - 5,870,576
     - 5,944
   * - top signal wire segments
     -
     - 636,049
   * - top signal vias
     -
     - 717,639
   * - top supply wire segments and vias
     -
     - 44,473 and 169,507

The abstract is now drawn by ``flow/mde_tile/abstract.tcl`` from the routed
tile: each pin as it is, one obstruction each on M1 to M4, M5 over the core
with an open corridor from every pin to the tile edge, and M6 bands only
over the 467 tracks that the tile uses, so that 693 of the 1,160 tracks
stay free for the top. ``scripts/check_m6.py`` passes on it. With the drawn
abstract the router rule check passed in every run since, in 664 s on the
layout before run 7 and in 942 s in run 8 (it had timed out at 30, 60 and
90 minutes before).

Clock-pin slew
--------------

The leaf that broke the limit (``clknet_leaf_209``, a BUFx8) carried 24
registers and an SRAM clock pin 33 um away. SRAMs were hung one a leaf in
instance order, so the last SRAMs got distant leaves, and the ECO's
upsizing of its neighbours then loaded that leaf further. The fixes:

- The tree step pairs SRAMs and leaves closest first, and gives a leaf that
  reaches more than 15 um to its SRAM a BUFx12.
- The two 165 um trunks from the west-edge roots to the die centre get a
  repeater each (their far pins were at 87.1 and 75.2 ps).
- Each ECO round upsizes the driver of any clock net within 3 ps of the
  limit at TT ahead of its repairs, and every stage summary prints the
  worst clock-pin slew at TT.

.. code-block:: none

   run 6  FAIL  slew/func/TT: 63.4 ps (at most 60), 4 of 11915 pins over
   run 8  PASS  slew/func/TT: 56.11 ps (at most 60), u_bcast.pair_jnd[102]$_DFFE_PP_/CLK; 0 of 11915 pins over

The final stage summary still shows two buffer input pins over the limit,
both on the net into ``clkbuf_4_10__f_core_clk`` (62.5 ps at TT). Sign-off
judges the register and macro clock pins, which all pass. Three fixes were
tried on that net: a BUFx24 driver (61.5 ps), a wide non-default rule
(68.5 ps) and a split of the branch (slew met, but setup fell to -54 ps).
The net stays at 62.5 ps and is listed in the README.

Skew across the hierarchy, from flat timing of both levels over 48,695
clock pins, is 35.5 ps at SS and 28.7 ps at FF (limit 100 ps).

The tile's timing views against flat timing
-------------------------------------------

``make view-compare`` times the ports of one tile copy (``u_tile3``) twice
at SS and at FF: once with the tile's Liberty view and once flat, with both
netlists and their parasitics. The table gives the worst slack of each port
group and the range of the view's slack minus the flat slack over the
group's bits (ps), from the layout of run 9.

.. code-block:: none

   SS: mean register clock arrival 392.0 ps flat, 385.2 ps with the view
   port           dir    bits     setup      view       view-flat      hold      view       view-flat  between
   bcast_credit   output    1      61.5      60.5    -1.0..  -1.0     359.5     359.9     0.4..   0.4  registers
   bcast_first    input     1     513.5     513.7     0.2..   0.2     175.9     175.6    -0.3..  -0.3  registers
   bcast_jnd      input   128     246.2     246.4    -3.7..   0.3     157.3     157.0    -0.3..   3.2  registers
   bcast_lambda   input    24     374.3     374.6     0.2..   0.3     160.9     160.7    -0.3..  -0.3  registers
   bcast_samples  input   160     216.6     216.9    -4.5..   0.3     145.6     145.3    -0.3..   3.9  registers
   bcast_valid    input     1     521.0     521.3     0.2..   0.2     150.2     149.9    -0.3..  -0.3  registers
   cand_empty     input     1     144.3     152.2     7.9..   7.9     131.1     125.8    -5.3..  -5.3  a top port
   cand_first     input     1     163.7     170.7     7.0..   7.0     117.2     112.6    -4.6..  -4.6  a top port
   cand_mode      input     6     137.6     145.3     7.8..   8.4     122.2     116.4    -5.8..  -5.2  a top port
   cand_rate      input    16     139.8     147.4     6.5..   8.4     115.9     111.1    -5.8..  -4.0  a top port
   cand_ready     output    1     179.7     150.9   -28.9.. -28.9     170.0     155.5   -14.5.. -14.5  a top port
   cand_samples   input   160     139.8     148.2     8.3..   8.4     112.2     106.5    -5.8..  -5.6  a top port
   cand_valid     input     1     134.6     142.5     8.0..   8.0     105.7     100.3    -5.4..  -5.4  a top port
   cost_empty     output    1     499.9     499.0    -0.9..  -0.9     146.5     146.9     0.3..   0.3  registers
   cost_mode      output    6     506.6     505.9    -0.9..  -0.6     133.5     133.8     0.3..   0.4  registers
   cost_valid     output    1     406.6     405.8    -0.8..  -0.8     160.8     161.2     0.4..   0.4  registers
   cost_value     output   32     494.0     493.4    -1.0..  -0.5      87.4      87.8     0.1..   0.5  registers
   rst_n          input     1     528.1     528.1     0.0..   0.0     157.3     157.3    -0.0..  -0.0  registers
   scan_en        untimed in this mode
   scan_in        input    16       4.2      12.6     6.1..   8.4     227.1     221.4    -5.8..  -3.7  a top port
   scan_out       output   16      36.9       8.5   -29.1.. -27.8     256.3     242.5   -15.0.. -13.7  a top port

   FF: mean register clock arrival 242.7 ps flat, 234.6 ps with the view
   port           dir    bits     setup      view       view-flat      hold      view       view-flat  between
   bcast_credit   output    1     443.2     442.9    -0.3..  -0.3     183.6     183.7     0.2..   0.2  registers
   bcast_first    input     1     697.1     697.2     0.2..   0.2      57.8      57.6    -0.2..  -0.2  registers
   bcast_jnd      input   128     558.1     558.2    -2.9..   0.2      52.9      52.6    -0.2..   2.5  registers
   bcast_lambda   input    24     625.5     625.7     0.1..   0.2      53.1      52.9    -0.2..  -0.2  registers
   bcast_samples  input   160     554.0     554.2    -3.8..   0.2      46.8      46.5    -0.2..   3.0  registers
   bcast_valid    input     1     702.1     702.3     0.2..   0.2      50.0      49.8    -0.2..  -0.2  registers
   cand_empty     input     1     306.4     315.6     9.2..   9.2      45.9      39.4    -6.6..  -6.6  a top port
   cand_first     input     1     314.5     323.0     8.5..   8.5      40.2      34.3    -5.9..  -5.9  a top port
   cand_mode      input     6     303.1     312.2     9.1..   9.6      40.0      33.0    -7.0..  -6.5  a top port
   cand_rate      input    16     302.8     311.4     8.0..   9.5      38.2      32.1    -7.0..  -5.4  a top port
   cand_ready     output    1     318.6     302.6   -16.0.. -16.0      71.5      72.0     0.5..   0.5  a top port
   cand_samples   input   160     306.9     316.4     9.4..   9.6      38.2      31.3    -7.0..  -6.8  a top port
   cand_valid     input     1     298.4     307.5     9.2..   9.2      37.1      30.5    -6.6..  -6.6  a top port
   cost_empty     output    1     675.3     674.9    -0.4..  -0.4      70.4      70.4     0.0..   0.0  registers
   cost_mode      output    6     675.9     675.5    -0.4..  -0.4      61.1      61.2     0.0..   0.1  registers
   cost_valid     output    1     625.1     624.5    -0.5..  -0.5      76.0      76.2     0.2..   0.2  registers
   cost_value     output   32     670.2     669.7    -0.6..  -0.2      42.2      42.4     0.0..   0.4  registers
   rst_n          input     1     703.1     703.1     0.1..   0.1      52.3      52.3     0.0..   0.0  registers
   scan_en        untimed in this mode
   scan_in        input    16     211.6     220.9     8.2..   9.6     121.8     114.8    -7.0..  -5.8  a top port
   scan_out       output   16     198.4     183.2   -16.2.. -15.1     149.1     149.8    -0.0..   0.9  a top port

On paths between the tile's pins and registers of the top (``bcast_*``,
``cost_*``, ``rst_n``) the view agrees with flat timing within 1 ps at
setup, and reads hold up to 0.3 ps easier. On paths from the top's ports the
view reads setup 6 to 8 ps easier at SS. That difference is not in the
view's arcs but in the clock reference of the port budgets: the budgets
count from the mean clock arrival of the level's registers, which is
392.0 ps flat at SS and 385.2 ps with the views, where the 40,024
registers of the tile copies are not seen one by one. An input's arrival moves with the reference,
so it reads 6.8 ps worse flat, and an output's required time moves with it,
so outputs read better flat (``scan_out`` and ``cand_ready``).

The ECO's last round therefore repairs the 128 tile scan inputs against
7 ps more input delay, the only port paths whose slack is near zero. The
first two rounds keep repairing the scan ports against 15 ps more delay,
for the reason seen in the previous round of work: without it the last
round ended at -5.7 ps on ``scan_out[127]``, because routing its repairs
takes back a few picoseconds that its own timing does not see.

The tile's views are written in function mode only. The sign-off
configuration takes one Liberty view per corner for a hardened block, not
one per mode, so the top's shift mode times each tile by its function-mode
view. Flat timing in shift mode at SS and FF (``make flat-timing``) stands
in for the shift paths inside the tiles. The README and the integration
guide say so.

Flat timing at SS in function mode
----------------------------------

Runs 7 and 8 passed sign-off at both levels but missed the own flat-timing
check at SS in function mode:

.. code-block:: none

   flat: SS func setup WNS      -2.0 ps TNS        -5.6 ps
   flat_timing FAIL: SS func setup WNS -2.0 TNS -5.6, hold WNS 23.7 TNS 0.0, skew 35.5 ps

The failing paths run from ``scan_in[61]`` and two neighbours across the
die into ``u_tile3``. A first attempt moved the tile's latency figure to
the flat mean (flat -0.2 ps, not taken). The second, the 7 ps of input
delay in the last ECO round described above, was judged on run 8's routed
layout: flat setup +4.2 ps at SS in function mode, the final stage's setup
+8.0 ps against +6.5 ps, hold +7.2 ps, and sign-off's parasitics,
electrical, slack, corners, clocks, exceptions and SDC checks passed on it
(setup +12.8 ps, hold +7.0 ps).

Configuration crossing
----------------------

The crossing set from the AHB side into the core's copy is timed with one
core period of max delay and no hold check. A checker bound into the core's
copy (``tests/crossing_check.sv``) now fails when the set changed at either
of the two core edges before a load, or at the edge after it. ``make
crossing`` runs it with the reset and commit tests (25 and 3 loads), and
``make crossing-fault`` loads the set one AHB cycle after the request in a
copy of the RTL: the testbench alone passes that copy, and the checker
stops it at the first load.

Mutant 103
----------

Tile mutant 103 makes the rate term's lambda register load in every cycle
(``tile_rate_term.sv`` line 18). It survived the mutation run and had been
argued unreachable at the tile's ports. ``make formal-m103`` now proves it
in three tasks of one SymbiYosys job (``tests/formal``), with the mutant
made from the RTL by ``tests/formal/mutant_103.sed``:

.. list-table::
   :header-rows: 1

   * - Task
     - Design
     - Proof
     - Result
   * - rate
     - one tile under its interface rules, beside the mutant's rate term
     - 1-induction: both rate terms hold the same lambda and rate one cycle
       after every start
     - pass, 1 s
   * - pipe
     - the rate term's two pipeline steps
     - from any state, equal operands give equal halves and equal halves an
       equal rate term (bounded at depth 2, which is complete here)
     - pass, 1 s
   * - ports
     - original and mutant tiles on the same inputs
     - 1-induction: every output port and all state outside the rate term
       stay equal, with the rate terms taken as equal wherever the
       accumulator reads them
     - pass, 5 s

The interface rules assumed in the first task are: reset in the first
cycle, no broadcast beat while the tile is in reset, broadcast beats only
against a credit, ``bcast_first`` on beat 0 of every round of 16 beats, and
``cand_first`` on beat 0 of every candidate after the first. The key
invariant is that a round's first beat is never in the broadcast FIFO's
input register when a candidate starts, which follows from the credit
count, the beat positions and a FIFO depth of 12 below 16 beats. The step
that joins the tasks (the third task's assumption is what the first two
prove) is argued and not checked by the tool. A single proof of both tiles
under the rules did not finish in 10 minutes with any engine tried.

``make formal-m103-fault`` plants a lambda register that never loads, and
passes only because the rate task then finds a counterexample from reset:

.. code-block:: none

   [m103-fault/rate] summary:   failed assertion mutant_103_proof.operands_same at mutant_103_proof.sv:210.7-210.76 step 6
   formal-m103-fault: failed on its bad input as it must (exit 1)

Both targets are in ``make own-checks`` and ``make own-faults`` from commit
``cdc4b16``, after run 9.

Runs 7 to 10
------------

Run 7 was ``make signoff`` from a clean checkout of commit ``39ee9b4``
(89 minutes). The tile gave SIGNOFF PASS. The top failed only ``record``,
because the drawn abstract had moved its wire length by more than 2%:

.. code-block:: none

   FAIL  record       fail wire_length_um: 754135 (recorded 769972, more than 2% apart)

Run 8 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit ``f707673`` (55 minutes for both levels from RTL, both sign-offs and
the own checks). Both levels gave SIGNOFF PASS and their figures went into
``runs/signoff.csv``. The checkout lay outside the project's parent folder,
so the ``lock`` check had nothing to compare (N/A):

.. code-block:: none

   SIGNOFF PASS mde_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mde_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  routing      6 of 6 items passed, 942 s
   own-checks FAIL: flat-timing

Run 9 was ``make signoff`` from a clean checkout of commit ``c115a83``
beside the project's locked limits, so that ``lock`` compared them, with
the figures of run 8 to compare against (46 minutes). Both levels gave
SIGNOFF PASS with every check passed or not applicable, and every own check
passed.

.. code-block:: none

   SIGNOFF PASS mde_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   PASS  routing      6 of 6 items passed, 776 s
   PASS  clocks       16 of 16 items passed, 1683 s
   SIGNOFF PASS mde_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat_timing PASS: SS func setup WNS 4.2 TNS 0.0, hold WNS 23.7 TNS 0.0, skew 35.5 ps
   own-checks PASS: 8 targets

.. list-table::
   :header-rows: 1

   * - Top
     - Run 6
     - Run 8
     - Run 9
   * - setup at SS (sign-off)
     - +6.4 ps
     - +7.1 ps
     - +12.8 ps
   * - hold at FF (sign-off)
     - +8.9 ps
     - +7.0 ps
     - +7.0 ps
   * - clock-pin slew at TT, worst
     - 63.4 ps, 4 pins over
     - 56.1 ps
     - 56.1 ps
   * - router rule check
     - not finished in 90 min
     - 0 violations
     - 0 violations
   * - static drop VDD, VSS
     - 0.78%, 0.85%
     - 0.88%, 0.85%
     - 0.88%, 0.85%
   * - flat setup at SS, function mode
     - +5.5 ps
     - -2.0 ps
     - +4.2 ps
   * - cell area
     - 9,441 um2
     - 9,331 um2
     - 9,331 um2
   * - wire length
     - 769,972 um
     - 754,135 um
     - 754,133 um

Not judged in these runs: the tile's shift-mode view (none is written), and
the clock net into ``clkbuf_4_10__f_core_clk`` at 62.5 ps, which sign-off
does not hold to the limit because it reaches no register.

Run 10 was ``make signoff`` from a clean checkout of commit ``a41b6c0``,
release 1.0, beside the locked limits. It gave the same routed DEFs as run 9
(the top's DEF compares equal byte for byte), SIGNOFF PASS at both levels
with the same checks, and every own check passed, now with the proof of
mutant 103:

.. code-block:: none

   SIGNOFF PASS mde_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mde_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   formal-m103 PASS
   own-checks PASS: 9 targets

The README's targets table is written from run 10, and equals the table of
run 9 in every figure.

On run 10's build, ``signoff run --release`` of each level, which applies
the release bars and fails any open item, also gave SIGNOFF PASS at both
levels (28 and 30 checks passed).
