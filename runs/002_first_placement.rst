First placement of both levels
==============================

Both levels were floorplanned, given their power grids and placed, with the
scan flops swapped in after the floorplan. The tile was placed first and its
LEF and timing views, one corner a session, were read by the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Utilization
     - Setup WNS at SS
     - Hold WNS at FF
     - SLVT share
   * - ``mde_tile``
     - 87.48 x 74.25 um
     - 54.4%
     - +17.6 ps
     - -0.6 ps (TNS -10.8 ps)
     - 8.9%
   * - ``mde_top``
     - 366.12 x 258.66 um
     - 36% of the spine rows
     - +31.0 ps
     - -7.5 ps (TNS -133 ps)
     - 2.8%

Hold is not repaired at this stage. Shift mode has over 600 ps of setup slack
at both levels.

The first top run bounded ``ahb_rst_n`` into its synchronizer by one core
period on top of its 800 ps input delay, and missed by 30 ps. The pin is
released synchronously, so it is now timed as an ordinary ``ahb_clk`` input,
with 1,140 ps left after its budget and the uncertainty.

Open after this run: 1,488 candidate-link nets run unbuffered from the die
edge to the tile pins, the tile's views come from a placed database with an
ideal clock, and the chains are not stitched.
