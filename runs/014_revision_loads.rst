Release 2.0.1: revision pair loads held in place, sign-off run 53
=================================================================

Run 51 signed off both levels of release 2.0.1, but the own check
``spare-cells-top`` failed: revision tie pair 5 stood 5.70 um from the pin
of the read logic that it drives, against a reach of 5 um. The placement
fixed each pair beside its load after global placement, but left the load
itself movable. Legalization then put the load off the pair's sites, and
the repairs after placement and the clock tree's legalization moved it
further (2.95 um by the end of placement, 5.61 um by the end of the flow).

The placement of the pairs (``place_revision_pairs`` in
``flow/lib/spares.tcl``) now also moves each load onto the free sites
nearest its pair, fixes it and keeps it (dont_touch) with the pair and the
tie net. Only the top changed. The tile's routed DEF is the same as in run
51 byte for byte (``dd97db99``).

Run 52 was the development build of the change. Its top placement printed
each load beside its pair, 0.32 to 0.46 um between the centres, and the
routed top read setup +12.7 ps and hold +8.6 ps in the flow. ``make
own-checks`` passed all 13 targets on it.

Run 53 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit ``ee6b108``, placed beside the locked limits, with an empty build
folder (sign-off 1.6d), from 21:56 to 23:58. Its routed DEFs equal run 52's
(tile ``dd97db99``, top ``e27dadf2``). The lines that decided the release::

    SIGNOFF PASS mde_tile: 27 passed; not applicable: frozen, macros,
      antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mde_top: 29 passed; not applicable: frozen, antenna,
      rebuilt, faults, record
    spares: PASS pair_loads: 16 of 16 pairs drive read logic into their ahb_hrdata bit
      from a pin at most 0.68 um from the load's pin (limit 5 um)
    flat: 0 loaded drivers without parasitics or partly without (1914 and 0 reported in all), 0 on clock nets, limit 9
    own-checks PASS: 13 targets

The lock check passed 3 of 3 items. ``make handoff-readback`` on the build
afterwards::

    read_views PASS: 2 abstracts and 6 Liberty views in build/handoff
    handoff-readback PASS: ahb_hresp timed from ahb_clk and from ahb_rst_n at SS TT FF

Run 51 against run 53
---------------------

Fixing 16 cells after global placement changed the repairs that follow,
and the clock tree and routing with them. The top's figures from the
sign-off and own checks of both runs (``make targets-compare BEFORE=116c248``
gives every target, the tile's unchanged):

.. list-table:: The top in run 51 and run 53
   :header-rows: 1

   * - Figure
     - Run 51
     - Run 53
     - Limit
   * - setup, core clock, SS
     - +16.3 ps
     - +24.4 ps
     - >= 0
   * - hold, core clock, FF
     - +8.1 ps
     - +8.6 ps
     - >= 0
   * - setup and hold, AHB clock
     - +218.5 ps, +11.8 ps
     - +231.4 ps, +11.6 ps
     - >= 0
   * - core reset and crossings
     - +41.6 ps
     - +48.1 ps
     - >= 0
   * - flat timing, setup at SS, hold at FF
     - +4.1 ps, +7.2 ps
     - +2.9 ps, +8.0 ps
     - >= 0
   * - core clock skew across the hierarchy, SS and FF
     - 55.1 ps, 50.3 ps
     - 51.8 ps, 40.2 ps
     - 100 ps
   * - port register's clock arrival from the mean, SS
     - 35.0 ps
     - 31.3 ps
     - 40 ps
   * - sign-off clock slew, TT
     - 54.6 ps
     - 49.2 ps
     - 60 ps
   * - power at the virus load, TT
     - 159.22 mW
     - 159.07 mW
     - 197 mW
   * - static drop, all cells and clock cells, VDD / VSS
     - 0.85% / 0.71%
     - 0.95% / 0.96%
     - 1.5%, clock cells 1.0%
   * - revision pair's farthest load pin
     - 5.70 um
     - 0.68 um
     - 5 um
   * - cell area, wire length
     - 9,638.8 um2, 756,910 um
     - 9,764.6 um2, 791,281 um
     -

The worst drop moved to the roots of the two clock trees. The tiles' first
buffer ``clkbuf_0_tile_clock`` stands 2.7 um higher up the spine than in
run 51 and drops 0.95% on VDD (0.84% in run 51). The core clock's root
buffer ``clkbuf_0_core_clk``, at the west edge beside the ``core_clk`` pin,
stands 3.8 um higher and drops 0.96% on VSS (0.60%). Both are within the
clock cells' share of 1.0%, with little to spare.

The drop at the tile's pins and the sum on the worst tile copy (0.84%) are
unchanged. The wire length grew by 4.5% from routing on, and the area of
the clock tree stage by 2.7%. The run did not find out which repair caused
them.

Own faults
----------

``make own-faults`` on the same build afterwards::

    own-faults PASS: 36 targets

With every pair's load within reach, ``pair-load-fault`` now shows its
rule at work: the top's check passes unplanted and, with the connected tie
output of bit 2 left without its load, fails ``pair_loads`` alone::

    spares: mde_top FAIL: 1 of 12 rules failed (pair_loads)
    pair-load-fault: failed on its bad input as it must (exit 1)

Rehearsal of a revision change
------------------------------

``make eco-rehearsal`` on the same build flipped revision bit 0 on a copy
of the routed top by metal alone, and judged the copy by sign-off's frozen,
DRC and LVS checks (one run with its own folder)::

    eco: 0 cells added, removed, moved or resized
    eco: 1 nets rerouted, 6 wire and via segments removed and 7 added: _39166_
    SIGNOFF PARTIAL mde_top.rehearsal (not signed off): 3 passed; not run: ...
    eco: PASS

What was not checked
--------------------

The 16 loads are kept (dont_touch), so repair can no longer resize them.
They sit on the AHB read path, whose setup slack is +231.4 ps. Tile mutant
97 still survives, as in run 51.
