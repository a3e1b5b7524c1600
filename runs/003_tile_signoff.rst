First full sign-off of the tile
===============================

The tile was taken from placement through scan stitching, clock tree, timing
repair at SS and FF in both modes, global and detailed routing and an ECO
stage, then signed off whole (``signoff run signoff/mde_tile.toml``).

.. code-block:: none

   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for mde_tile

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - setup slack, SS, function
     - +39.9 ps
     - 0
   * - hold slack, FF
     - +10.3 ps
     - 0
   * - clock skew at the tile's registers
     - 6.3 ps
     -
   * - clock latency, SS
     - 148 ps
     -
   * - static IR drop, virus load
     - 0.33% (2.3 mV)
     - 0.9%
   * - power, workload run
     - 13.5 mW
     -
   * - utilization
     - 57.6%
     - 58% planned
   * - router violations, DRC
     - 0, 0
     - 0
   * - line and branch coverage
     - 100%, 100%
     - 90%
   * - mutants caught
     - 96.7% (all), 95% (control)
     - 26 of 30, 14 of 20

Every check passed except ``record``, which needs a first run with
``--record``. Two mutants survived (``tile_cand_skid.sv`` line 55 and
``tile_rate_term.sv`` line 18).

The tile was then rerouted once more by the flow (the top's fixes for the
candidate-link hold margin), the testbench gained the tests below, and the
whole run was repeated with ``--record``:

.. code-block:: none

   PASS  mutants      2 of 2 items passed
           note: survivor 103 (control): rtl/tile/tile_rate_term.sv:18:
           u_rate_term.load stuck at 1 as the condition of 'if (load) begin'
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mde_tile: 26 passed

The second run gave setup +30.6 ps at SS, hold +10.5 ps at FF and 13.4 mW.
The skid mutant is now caught by the reset run, which raises ``cand_first``
on idle cycles after a reset. Mutant 103 loads the tile's lambda register in
every cycle instead of with beat 0 only. It can change a cost only if the
next round's first broadcast beat reached the tile while beat 0 of the
current round is paired, which the credit count of 12 against 16 beats a
round rules out, so no test at the ports can reach it. It stays listed as a
known survivor.

The ``rtl`` check proved 14,717 of 15,051 compare points and rested the other
334 (squarer bits of the lanes) on 20,000 random cycles, as the check's note
says. The DRC deck ran on 36 of the die's 72 windows, and 13,351 markers in
12 rules that stock blocks also break were not judged.
