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
   * - 11
     - both
     - ``make signoff`` from a clean checkout of release 1.0, rebuilt beside the locked testbench
     - +12.8
     - 0
     - +7.0
     - 0
     - 0
     - 9,331
     - :doc:`008_clock_gating`
   * - 12
     - ``mde_tile``
     - release 1.1's first tile, 264 rows, routed
     - +24.3
     - 0
     - +8.2
     - 0
     - 0
     - 3,196
     - :doc:`008_clock_gating`
   * - 13
     - ``mde_top``
     - first top around the 1.1 tile, routed, three ECO rounds
     - -33.0
     - -70.7
     - +9.5
     - 0
     - 0
     - 9,049
     - :doc:`008_clock_gating`
   * - 14
     - ``mde_top``
     - larger tile clock buffers, core reset synchronizer at its pin
     - +16.7
     - 0
     - +7.8
     - 0
     - 0
     - 8,961
     - :doc:`008_clock_gating`
   * - 15
     - ``mde_top``
     - tile control column, gated clocks off in placement, wider channels
     - -11.2
     - -12.9
     - +7.5
     - 0
     - 0
     - 9,437
     - :doc:`008_clock_gating`
   * - 16
     - both
     - tile chains in strips, narrow design repair, tile lag trimmed
     - +19.6
     - 0
     - +7.2
     - 0
     - 0
     - 9,291
     - :doc:`008_clock_gating`
   * - 17
     - both
     - sign-off of run 16's build: tile PASS, top FAIL (rtl, electrical, levels)
     - +22.5
     - 0
     - +6.8
     - 0
     - 0
     - 9,291
     - :doc:`008_clock_gating`
   * - 18
     - both
     - ``make signoff`` from a clean checkout of ``e3348f5``: tile PASS, top FAIL (electrical)
     - +20.3
     - 0
     - +7.8
     - 0
     - 0
     - 9,491
     - :doc:`008_clock_gating`
   * - 19
     - both
     - ``make signoff`` from a clean checkout of ``471bc1d`` (release 1.1): tile PASS, top PASS
     - +22.5
     - 0
     - +7.8
     - 0
     - 0
     - 9,492
     - :doc:`008_clock_gating`
   * - 20
     - both
     - ``make signoff`` from a clean checkout of ``471bc1d`` (release 1.1 rebuilt): figures of run 19; tile FAIL (record), top FAIL (levels, record)
     - +22.5
     - 0
     - +7.8
     - 0
     - 0
     - 9,492
     - :doc:`009_spares_revision`
   * - 21
     - both
     - routed with spares and revision pairs; tile 9 checks PASS, top ``slack`` FAIL
     - -109.4
     -
     - +7.2
     - 0
     - 0
     -
     - :doc:`009_spares_revision`
   * - 22
     - ``mde_top``
     - routed, gates clocked early during placement
     - -24.9
     -
     - +7.4
     - 0
     -
     -
     - :doc:`009_spares_revision`
   * - 23
     - ``mde_top``
     - routed, late gates moved before the first repair
     - -5.1
     - -10.9
     -
     - 0
     -
     -
     - :doc:`009_spares_revision`
   * - 24
     - ``mde_top``
     - routed, late gates moved after the first repair
     - -18.1
     - -227.5
     -
     - 0
     -
     -
     - :doc:`009_spares_revision`
   * - 25
     - ``mde_top``
     - routed, late gates moved to 25 ps
     - -21.1
     - -61.4
     - +7.3
     - 0
     -
     -
     - :doc:`009_spares_revision`
   * - 26
     - ``mde_top``
     - routed, late gates moved to 60 ps
     - -3.1
     - -5.8
     -
     - 0
     -
     -
     - :doc:`009_spares_revision`
   * - 27
     - ``mde_top``
     - routed, and ECO rounds move late gates
     - +3.5
     - 0
     - +6.0
     - 0
     - 0
     -
     - :doc:`009_spares_revision`
   * - 28
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``9c08398`` (release 1.2's first sign-off run): tile PASS, top FAIL (clocks)
     - +8.0
     - 0
     - +6.5
     - 0
     - 0
     - 9,451
     - :doc:`009_spares_revision`
   * - 29
     - ``mde_top``
     - clock tree only, gates at ports lifted over their subtrees; stopped
     -
     -
     -
     -
     -
     -
     - :doc:`009_spares_revision`
   * - 30
     - ``mde_top``
     - routed, enable cones moved beside their gates
     - -73.3
     - -1408.9
     -
     - 0
     -
     -
     - :doc:`009_spares_revision`
   * - 31
     - ``mde_top``
     - routed, gates fixed at their registers' centre for a second global placement
     - +21.6
     - 0
     - +9.0
     - 0
     -
     -
     - :doc:`009_spares_revision`
   * - 32
     - both
     - routed, tile of 254 rows
     - tile +24.8, top +23.1
     - 0
     - tile +8.0, top +6.5
     - 0
     -
     - tile 3,274, top 9,253
     - :doc:`009_spares_revision`
   * - 33
     - both
     - routed, tile of 255 rows; tile signed off alone: PASS, 57.4%
     - tile +22.5, top +12.1
     - 0
     - tile +8.4, top +7.3
     - 0
     - 0
     - tile 3,238, top 9,345
     - :doc:`009_spares_revision`
   * - 34
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``5ff1cc1``: tile PASS, top FAIL (a stale pending row alone); stopped in the own checks
     - +13.3
     - 0
     - +7.2
     - 0
     - 0
     - 9,345
     - :doc:`009_spares_revision`
   * - 35
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``57978fa`` (release 1.2): tile PASS, top PASS
     - +13.3
     - 0
     - +7.2
     - 0
     - 0
     - 9,345
     - :doc:`009_spares_revision`
   * - 36
     - top
     - release 1.3's change on run 35's routed top; sign-off's ``equiv``, ``rtl``, ``frozen`` and ``timing`` only: all pass, ``ahb_rst_n`` to ``ahb_hresp`` +18.9 ps at SS
     - +13.9
     - 0
     - +7.2
     - 0
     - 0
     - 9,345
     - :doc:`010_error_response`
   * - 37
     - top
     - the change with the reset pin ahead of its repair buffers and a NAND2 and inverter to ``ahb_hresp``; sign-off's ``timing``: pass, that path +159.4 ps at SS
     - +13.9
     - 0
     - +7.2
     - 0
     - 0
     - 9,345
     - :doc:`010_error_response`
   * - 38
     - top
     - whole sign-off of the changed top on the development build: 29 pass, ``levels`` (copied tile run) and ``record`` (no row yet) fail
     - +13.9
     - 0
     - +7.2
     - 0
     - 0
     - 9,345
     - :doc:`010_error_response`
   * - 39
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``444f63e`` (release 1.3): tile PASS, release 1.2 top PASS, changed top PASS
     - +13.9
     - 0
     - +7.2
     - 0
     - 0
     - 9,345
     - :doc:`010_error_response`
   * - 40
     - tile
     - release 1.3's RTL with the 0.800 ns constraints: routed, the broadcast inputs short of hold
     - +0.2
     - 0
     - -6.5
     - -
     - 0
     - 3,263.5
     - :doc:`011_speed_grade`
   * - 40
     - top
     - the same, clock tree: the JND builder's gate enable from ``src_first``, the selector and the core reset miss
     - -64.8
     - -757.3
     - +2.1
     - -
     - -
     - 8,877.8
     - :doc:`011_speed_grade`
   * - 41
     - tile
     - release 2.0's RTL, SLVT tree, broadcast inputs at 540 ps: routed
     - +11.5
     - 0
     - +8.2
     - 1
     - 0
     - 3,257.5
     - :doc:`011_speed_grade`
   * - 41
     - top
     - release 2.0's RTL, SLVT trees: clock tree, the core reset's bound alone misses
     - -14.8
     - -14.8
     - +3.9
     - -
     - -
     - 8,942.8
     - :doc:`011_speed_grade`
   * - 42
     - top
     - register tree 24 ps ahead of the tiles: routed and repaired, the tiles' tree split in each round
     - +8.7
     - 0
     - -8.1
     - -
     - 0
     - -
     - :doc:`011_speed_grade`
   * - 43
     - top
     - the moved tile tree buffer at the largest size: the same splits
     - +11.2
     - 0
     - -23.1
     - -
     - 0
     - -
     - :doc:`011_speed_grade`
   * - 44
     - top
     - the JND builder's last changes, the tiles' tree whole: the rounds lift the mean clock arrival
     - -47.6
     - -60.2
     - +5.2
     - -
     - 0
     - 9,813.4
     - :doc:`011_speed_grade`
   * - 45
     - top
     - leaf clock nets alone split: routed and repaired, RTL freeze confirmed
     - +7.0
     - 0
     - +8.2
     - 10
     - 0
     - 9,646.8
     - :doc:`011_speed_grade`
   * - 46
     - top
     - SLVT clock gates, registers 12 ps ahead of the tiles: routed and repaired, own flat timing passes
     - +23.4
     - 0
     - +7.5
     - -
     - 0
     - 9,500.5
     - :doc:`011_speed_grade`
   * - 47
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``1930924`` (release 2.0): tile PASS, top PASS, own checks 12 of 12
     - +25.8
     - 0
     - +7.4
     - -
     - 0
     - 9,500.5
     - :doc:`012_release_2_0`
   * - 48
     - both
     - release 2.0 (``2bd4634``) rebuilt on a replaced machine: routed DEFs equal to run 47's; flat timing with the annotation limit of 9 passes
     - +23.4
     - 0
     - +7.5
     - -
     - 0
     - 9,500.5
     - :doc:`013_ready_reset`
   * - 49
     - both
     - readies cleared a stage ahead: tile's lane columns missed (1.02), FIFO registers centred on their columns; routed top; flat hold at FF -2.5 ps
     - +19.1
     - 0
     - +7.2
     - -
     - 0
     - 9,602.7
     - :doc:`013_ready_reset`
   * - 50
     - top
     - outputs asked 35 ps more hold in the last repair round: routed and repaired, flat timing passes, sign-off slack of the top passes
     - +19.1
     - 0
     - +7.2
     - -
     - 0
     - 9,638.8
     - :doc:`013_ready_reset`
   * - 51
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``22dc50d`` (release 2.0.1): tile PASS, top PASS, own checks 12 of 13 (``spare-cells-top`` failed)
     - +16.3
     - 0
     - +8.1
     - -
     - 0
     - 9,638.8
     - :doc:`013_ready_reset`
   * - 52
     - top
     - revision pairs' loads fixed beside their pairs: routed top, ``spare-cells-top`` passes (0.68 um), own checks 13 of 13
     - +12.7
     - 0
     - +8.6
     - -
     - 0
     - 9,764.6
     - :doc:`014_revision_loads`
   * - 53
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``ee6b108`` (release 2.0.1): tile PASS, top PASS, own checks 13 of 13
     - +24.4
     - 0
     - +8.6
     - -
     - 0
     - 9,764.6
     - :doc:`014_revision_loads`
