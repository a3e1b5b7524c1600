Runs
====

One row for each run that reached a stage worth recording. WNS and TNS are
setup at the slow corner in function mode, hold is the worst hold slack at
the fast corner, both before any hold repair unless the stage repairs it.
Each row names its record.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - both
     - synthesis
     -
     -
     -
     -
     -
     - tile 2,890, top 6,479
     - :doc:`001_first_synthesis`
   * - 2
     - ``mde_tile``
     - global and detailed placement
     - +17.6
     - 0
     - -0.6
     -
     -
     -
     - :doc:`002_first_placement`
   * - 2
     - ``mde_top``
     - global and detailed placement
     - +31.0
     - 0
     - -7.5
     -
     -
     -
     - :doc:`002_first_placement`
   * - 3
     - ``mde_tile``
     - routed, ECO, sign-off
     - +30.6
     - 0
     - +10.5
     - 0
     - 0
     - 3,588
     - :doc:`003_tile_signoff`, :doc:`004_route_both_levels`
   * - 4
     - ``mde_top``
     - routed, ECO, sign-off
     - +5.6
     - 0
     - +7.1
     - 0
     - 0
     - 9,447
     - :doc:`004_route_both_levels`, :doc:`005_top_signoff`
   * - 5
     - ``mde_top``
     - edge rows and first dense grid, routed, sign-off
     - +7.6
     - 0
     - +7.0
     - 0
     - 0
     - 9,458
     - :doc:`006_edge_rows_and_grid`
   * - 6
     - ``mde_top``
     - M5 between the pin groups, three ECO rounds, sign-off
     - +6.4
     - 0
     - +8.9
     - 0
     - 0
     - 9,441
     - :doc:`006_edge_rows_and_grid`
   * - 7
     - both
     - ``make signoff`` from a clean checkout: drawn tile abstract, clock
       slew repair, sign-off of both levels
     - +7.1
     - 0
     - +7.0
     - 0
     - 0
     - 9,331
     - :doc:`007_closure`
   * - 8
     - both
     - ``make signoff`` from a clean checkout, figures recorded
     - +7.1
     - 0
     - +7.0
     - 0
     - 0
     - 9,331
     - :doc:`007_closure`
   * - 9
     - both
     - ``make signoff`` from a clean checkout, release 1.0
     - +12.8
     - 0
     - +7.0
     - 0
     - 0
     - 9,331
     - :doc:`007_closure`
   * - 10
     - both
     - ``make signoff`` from a clean checkout of the release commit
     - +12.8
     - 0
     - +7.0
     - 0
     - 0
     - 9,331
     - :doc:`007_closure`
