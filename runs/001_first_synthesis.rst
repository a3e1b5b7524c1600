First synthesis and the choice of LANES
=======================================

The first synthesis of both levels counted the cells that set ``LANES`` and
the floorplan. It ran at the slow corner, 0.888 ns, with RVT, LVT and SLVT
cells mixed, registers kept under their RTL names and the flops without a scan
twin barred.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area
     - Estimate
   * - ``mde_tile``, 16 lanes
     - 16,365
     - 5,003
     - 2,890 um2
     - 25,000
   * - ``mde_tile``, 8 lanes (unit synthesis, an estimate)
     - about 10,400
     - about 2,680
     -
     - 25,000
   * - ``mde_top``, own logic
     - 46,496
     - 11,915
     - 6,479 um2 plus 10,533 um2 of SRAM
     - 17,000

Sixteen lanes come nearest 25,000 cells a tile, so ``LANES`` stays at 16, as
planned. The tile is 35% under its estimate, and the top's own logic 2.7 times
over it, mainly from the three copies of the configuration (4,800 registers)
and the JND builder's line buffers (1,920 registers). The engine totals
177,416 cells against about 217,000. No logic was added or removed to move
these figures.

The top stays within sign-off's bound of 1.5 times its planned 34,000 cells.
Clock gating of the configuration copies would remove most of their hold
multiplexers, about 4,800 cells, and is the first candidate if area matters.
