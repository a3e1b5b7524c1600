Clock trees, routing and ECO of both levels
===========================================

Both levels were taken from placement through scan stitching, clock tree,
global and detailed routing and an ECO stage on the routed database. The
figures are the flow's own reports (``make summary``), setup at SS and hold
at FF in ps, before sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile setup / hold
     - Tile cells, utilization
     - Top setup / hold
     - Top cells, utilization of the spine
   * - placement
     - +36.0 / +0.5
     - 18,262, 54.1%
     - +0.8 / -7.5
     - 57,598, 36.7%
   * - clock tree
     - +27.0 / +7.1
     - 19,584, 56.0%
     - -36.1 / +3.0
     - 59,427, 38.6%
   * - global route
     - +25.8 / +8.6
     - 19,686, 56.4%
     - +5.5 / +6.8
     - 60,286, 39.4%
   * - ECO (two rounds at the top)
     - +23.4 / +10.6
     - 19,913, 56.8%
     - +0.6 / +7.1
     - 61,931, 39.5%

Global routing overflow was zero at both levels, and the router reported no
violation after each detailed route. The tile took about 3.5 minutes from
placement to its views, the top about 14 minutes, at four threads.

What went wrong on the way, and the fixes:

- The tree builder clocked the tiles' registers about 150 ps after the top's,
  which broke hold on the unbuffered candidate links by 27 ps at FF. The tile
  and SRAM clock pins are now taken off before the tree is built, the tiles
  get a tree of their own, the SRAMs hang on nearby register leaves, and
  delay buffers bring the tiles' mean arrival (from their timing views) to
  the top's at SS.
- Design repair on global routes inserted 13,903 buffers on nets into and
  over the tiles, and setup fell from -44 ps to -303 ps. The top's global
  route stage now repairs timing only.
- No SRAM pin had an access point (DRT-0073). The SRAM rows now sit on a
  2.16 um grid, so that their M4 pins land on tracks.
- Any bloat of the tile's abstract merged the wires behind its pin rows into
  one strip and left 87 M5 spacing markers at the top. The abstract is
  written without bloat.
- The scan outputs of the far tiles missed the top's west ports by 270 ps.
  The tile's scan budget went from 560 to 620 ps, which is tighter than the
  560 ps that its configuration asks for.

The flat clock skew across both levels (top registers, the tiles' registers
through their views and the SRAM clock pins) was 47 ps at SS and 29 ps at FF
without derates, 84 ps and 51 ps with them, against the limit of 100 ps.
Over the routed tile 693 of 1,160 M6 tracks (59.7%) stay free for the top.
