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
RTL is frozen again once release 1.2's first full sign-off run has run.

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

Sign-off of release 1.2
-----------------------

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

Both were returned to run 28's scripts. The port skew of the line registers
stays open (``signoff/pending``), with run 28's 96 ps at SS against the
44 ps limit as the best figure that keeps setup met: run 22, which leaves
the registers where the tree puts them, misses setup by 25 ps instead.
Sign-off's mean (0.42 ns at SS) lies below the mean over the top's own
8,696 core registers that a session of the flow reads on the same layout
(0.45 ns), so it appears to count the tiles' clock pins too. That was not
followed further.

The tile's utilization at sign-off is 56.9%, under the 57% to 58% band that
its outline was derived for: its routed cells came to 3,222 um2 with the
spares where the derivation expected 3,258 um2, because repair grew the tile
by 15.0% in run 28 where run 19's grew it by 15.9%. One row fewer (255)
would put it at 57.1%. That was not run, because a new tile moves the whole
top, and it stays open with the port skew.
