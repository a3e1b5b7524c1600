Issime-MDE specification
========================

Issime-MDE chooses the coding mode of every 16x16 luma block of one 8K60
encode pipe. For each block it scores up to 32 candidate predictions and
reports the one of lowest cost, where the cost weighs the distortion that
exceeds a just-noticeable-difference (JND) threshold against the candidate's
rate. Two engines serve the encoder, one for each pipe.

The engine is built in ASAP7 at 1.25 GHz as the top level ``mde_top``, which
holds eight copies of the hardened evaluator tile ``mde_tile`` and a spine of
15 SRAMs with the shared logic. Ports and registers are in :doc:`interface`.

The tree builds release 2.0, the 1.25 GHz speed grade. Releases 1.0 to 1.3
run at 1.125 GHz, and releases 1.2 and 1.3 build from their own commits
(``57978fa`` and ``444f63e``). Release 2.0 is a new layout of every layer,
and its RTL holds the AHB ERROR response that release 1.3 made in metal. The
function, the ports, the memories, the partitions, the test scheme and the
order of the floorplan are those of release 1.3. Where a figure differs
between the grades, this specification gives both and says which is which,
and "Release 2.0" below gives the targets of the faster grade.

Release 1.0's RTL was frozen at commit ``c67644d``. The freeze was lifted for
the clock gating of release 1.1 alone, for the reason recorded in ``runs/``,
and holds again from release 1.1's first full sign-off run (run 18, whose RTL
is that of commit ``76dff5a``). The freeze was lifted again for release 1.2's
``ID`` register and its revision tie pairs alone (see "Revision register and
spare cells"), and holds again from release 1.2's first full sign-off run
(run 28, at commit ``9c08398``). Release 1.3 left the freeze in place,
because its RTL change was a patch applied to a copy of the sources (see
"Release 1.3" under "Revision register and spare cells"). Release 2.0 lifts
the freeze for the pipeline changes that its period needs and for the ERROR
response, which moves from that patch into the RTL (see "Release 2.0"). The
freeze holds again once the first clock tree of both levels has confirmed the
placed timing (see "Layout" under "Release 2.0"). An RTL change
needs a reason from a report, a review or a failing test, recorded in
``runs/``.

Cost
----

For a candidate with predicted samples ``pred`` against source samples ``src``
and thresholds ``jnd`` over the block's 256 samples:

.. code-block:: none

   r    = |src - pred|                       10 bits
   t    = r > jnd ? r - jnd : 0              10 bits
   dist = sum over the block of t * t        28 bits (256 x 1023^2 < 2^28)
   cost = dist + ((lambda * rate) >> 10)     32 bits

Lambda has 24 bits with 6 fraction bits, which holds lambda up to 262,143.98,
the usual lambda of QP 0 to 56 (about 75,000 at QP 51). For higher QPs
software writes at most that value. The rate has 16 bits with
4 fraction bits. The product has 40 bits and is kept whole before the shift,
so the rate term is below 2^30 and the cost below 2^31. No term saturates.

JND model
---------

Each source sample gets an 8-bit threshold from a 3x3 window around it. The
window stays inside the CTU: a neighbour outside the 64x64 CTU is replaced by
the nearest sample of the CTU (the edge is repeated). With ``p(dx, dy)`` the
sample at column ``x+dx`` and row ``y+dy``:

.. code-block:: none

   bg   = (  p(-1,-1) + 2p(0,-1) + p(1,-1)
           + 2p(-1,0) + 4p(0,0)  + 2p(1,0)
           + p(-1,1)  + 2p(0,1)  + p(1,1) + 8) >> 4
   gx   = (p(1,-1) + 2p(1,0) + p(1,1)) - (p(-1,-1) + 2p(-1,0) + p(-1,1))
   gy   = (p(-1,1) + 2p(0,1) + p(1,1)) - (p(-1,-1) + 2p(0,-1) + p(1,-1))
   grad = (|gx| + |gy|) >> 3

   la   = bg < KNEE ? DARK   + (((KNEE - bg) * DARK_SLOPE)   >> 8)
                    : BRIGHT + (((bg - KNEE) * BRIGHT_SLOPE) >> 8)
   cm   = (grad * CM_SLOPE) >> 8
   cm   = grad >= EDGE_THRESHOLD ? (cm * EDGE_WEIGHT) >> 4 : cm

   jnd  = max(min(la, 255), min(cm, 255))

``bg`` and ``grad`` are 10-bit values. Luminance adaptation ``la`` is a
threshold that rises on both sides of a knee in background level. Contrast
masking ``cm`` rises with the local gradient, and at edges it is scaled by
``EDGE_WEIGHT`` because distortion on an edge is seen more easily than in
texture. The constants are the registers of the same names in
:doc:`interface`. With every constant zero the threshold is zero, which is the
setting of the power-virus workload.

Data flow
---------

The sender delivers each CTU in raster order inside the CTU, four samples a
cycle, so a CTU takes 1,024 cycles. It pads a picture to whole CTUs (4,352
lines for 8K) and sends the padding's blocks with empty candidate slots.

The JND builder (``jnd_build``) keeps the CTU's rows in line buffers and
computes the threshold of each sample once the row below it has arrived, four
samples a cycle. It repeats the CTU's edge rows and columns itself, so the
bottom row of a CTU is finished without waiting for the next CTU. Its output
therefore lags its input by one CTU row (16 cycles) plus its pipeline. The
source buffer (``src_buf``) takes each sample together with its threshold as
it leaves the builder, gathers the 16 samples of a block row, and writes them
in one cycle as a 160-bit word into the fill half of the source double buffer
and a 128-bit word into the fill half of the JND double buffer, at address
``16 x block + row``. Both halves of a CTU are therefore complete in the same
cycle, and the source port runs ahead of them by the builder's lag.

When the fill half holds a whole CTU and the read half has been broadcast, the
halves swap. The broadcast unit (``bcast``) then reads the new read half one
word a cycle: each block four times in a row (rounds 0 to 3), rows 0 to 15 in
each round, blocks 0 to 15 in order. Every beat goes to all eight tiles at
once, with the lambda of the CTU. A CTU is read in 1,024 cycles, the same time
in which the next one is filled, and the broadcast starts the next CTU within
four cycles of the fill's last write, so a sustained stream loses no cycle at
the swap.

Each tile (``mde_tile``) holds a broadcast FIFO of ``BCAST_DEPTH`` beats and
pairs each candidate beat with the oldest broadcast beat. In each of 16 lanes
it subtracts, takes the magnitude, subtracts the threshold with a floor at
zero and squares. An adder tree sums the lanes, an accumulator sums the
candidate's beats, and the rate term is added at the end. The cost leaves the
tile with the candidate's mode and empty flag. Slot ``8 x round + tile``
identifies the candidate.

The selector (``select``) keeps for each tile the best cost of the block over
the rounds, then takes the best of the eight tiles, with equal costs going to
the lower slot. It keeps the tag and block number of each block that the
broadcast has started, because the read half may already hold the next CTU
when the last cost of a block arrives.

Three further SRAMs (``above_buf``) hold the reconstructed row above the
current CTU row for the intra predictor outside the engine. The AHB-Lite slave
(``cfg_ahb``) holds lambda for each QP and the JND constants, and passes them
to the core by the commit handshake of :doc:`interface`.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

At ``LANES`` samples a cycle a candidate takes ``256/LANES`` cycles and a block
``4 x 256/LANES``, which is 64 cycles at 16 lanes, the rate of the source
(4,096 samples a CTU at four a cycle). The engine has no rate margin, so a
stall on any link costs throughput. Throughput is measured with sources that
never stall.

The decision latency is counted from the last candidate beat at the tile's
pins to ``dec_valid`` (:doc:`interface`, "Decision"), and its limit is 14
cycles. The stages are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - tile: input register, residual, threshold, square and adder tree,
       accumulate and rate term, output register
     - 7
   * - tile to spine register
     - 1
   * - selector: tile best, two tree stages
     - 3
   * - decision output register
     - 1
   * - decision latency
     - 12
   * - spare cycle in the tile
     - 1
   * - budget
     - 13

The residual, threshold, square and adder tree take four stages, and
12 cycles is the latency that every sign-off run has measured. The budget
holds a spare tile cycle that the pipeline does not use, and the last cycle
of the limit is kept in hand. Both speed grades have these stages, because
release 2.0 shortened its paths without adding one (see "RTL changes" under
"Release 2.0"), so its latency is 12 cycles, two under the limit.

This holds only while the last candidate beat never waits for its broadcast
beat. The broadcast runs ahead of the candidates by the FIFO, and the
candidate skid at the tile input is one register and one entry, so a beat held
by a stall drains without adding a cycle.

Broadcast credit loop
~~~~~~~~~~~~~~~~~~~~~

The broadcast leaves the SRAMs through the read register, a register at the
spine's middle and a register at each pair of tiles, then the tile's own input
register, and is written into the FIFO. A credit comes back through the tile's
output register and the broadcast's credit counter. The round trip from
sending a beat to counting its credit again is therefore about ten cycles, and
``BCAST_DEPTH`` is 12, so the broadcast runs at full rate while every
candidate source is ready. At 12 entries, below one candidate of 16 beats,
two tiles are never more than one candidate apart, which the selector relies
on when it tracks rounds for each tile.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``mde_tile``
     - tile
     - candidate skid, broadcast FIFO, 16 lanes of residual, threshold and
       square, adder tree, accumulator, rate term, cost output
   * - ``src_buf``
     - top
     - block-row staging, fill bank writes, bank swap
   * - ``jnd_build``
     - top
     - line buffers, luminance adaptation, edge-masked contrast
   * - ``bcast``
     - top
     - read-half sequencing, credit counters, broadcast pipeline, lambda
   * - ``select``
     - top
     - best cost across rounds and tiles, decision output
   * - ``above_buf``
     - top
     - above-row request registers and collision handling over three SRAMs
   * - ``cfg_ahb``
     - top
     - AHB-Lite slave, registers, commit handshake
   * - ``cfg_core``
     - top
     - the core's configuration copy and ``CORE_CFG_NEEDED``
   * - ``rst_sync``, ``sync_bit``, SRAM wrappers
     - both
     - reset synchronizer, bit synchronizer, memories
   * - ``revision_bit``
     - top
     - revision tie pair of one ``ID`` bit

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organization
   * - source double buffer
     - ``fakeram7_256x32``
     - 10
     - two banks of five; a 160-bit block row per word
   * - JND double buffer
     - ``fakeram_256x128``
     - 2
     - one a bank; a 128-bit block row per word
   * - above row
     - ``fakeram_256x128``
     - 3
     - 768 opaque words

Every SRAM is single-port. A fill bank is written once every four cycles and a
read bank read every cycle while the broadcast runs, so no SRAM of the double
buffers is read and written in one cycle. SRAM clocks are not gated. The SRAM
models are typical-only, so every figure that rests on them is an estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - core
     - ``core_clk``
     - 0.800 ns (0.888 ns in releases 1.x)
     - 27 ps, 10 ps
     - tiles, datapath, SRAMs
   * - AHB
     - ``ahb_clk``
     - 2.0 ns, asynchronous to core
     - 60 ps, 10 ps
     - ``cfg_ahb``
   * - scan shift
     - both
     - 10 ns
     - as in function
     - every flop

The modes are ``func`` and ``shift``. ASAP7's scan flop has no asynchronous
reset, so no flop uses one and every register is reset at a clock edge. The
one reset that acts without an edge is the gate of ``ahb_hresp`` by the pin
``ahb_rst_n`` in the ERROR response. The crossings are the core reset input,
the commit request, acknowledge and crossing set, and the ``CORE_IN_RESET``
and ``CORE_CFG_NEEDED`` status bits, each bounded by a maximum delay of one
core period. ``ahb_rst_n`` is released synchronously, so it is timed as an
input of ``ahb_clk`` with the AHB budget of 800 ps. Its two-stage synchronizer
only keeps an assertion near a clock edge from splitting a register. The paths
of the ERROR response are timed like every other AHB path, with 800 ps outside
the engine at the inputs and at the outputs in the 2.0 ns period, so the path
from ``ahb_rst_n`` to ``ahb_hresp`` keeps 400 ps of the period before the
clock uncertainty.

Clock gating
------------

Release 1.1 gates the clock of every register group that loads rarely. Each
gate is one ``clock_gate`` (``rtl/common/clock_gate.sv``), which wraps the
kit's integrated clock gate ``ICGx2_ASAP7_75t_R``: a latch that is open while
the clock is low, followed by an AND. Its test enable is ``scan_en``, so every
gate is open during shift, and in capture every gate follows its functional
enable. The enable of each gate is exactly the load condition that the group's
multiplexer had in release 1.0, so no register loads in a different cycle and
the decision latency does not change. A group with a synchronous reset keeps
its gate open while its reset is asserted, because the reset acts only at a
clock edge. Registers that load in the same cycles share one gate, and a gate
serves at least 16 flops. The eight JND words have one gate for the page,
which opens on a write to any of them, and each word keeps its multiplexer
behind it, so a word that is not written loads its own value. Every enable is
a function of registers of the gate's own clock, and no valid flag is gated.

The load rates below were measured on the RTL in the testbench's
``workload`` test, the virus load, by ``make load-rates``, which binds a
counter to every gate and to the larger groups that stay on multiplexers
(``tests/load_rates.sv``). The rate is the share of the run's clock cycles in
which the group loads, averaged over its copies. The store of the broadcast
FIFO never loads at the virus load, because every beat passes straight to
the head register while the lanes take a beat in every cycle.

.. list-table:: Gated register groups
   :header-rows: 1

   * - Group
     - Unit
     - Clock
     - Gates
     - Flops
     - Load condition
     - Load rate
   * - broadcast FIFO store entries
     - ``tile_bcast_fifo``
     - core
     - 11 a tile
     - 288 a gate
     - ``store_write`` and ``write_ptr`` at the entry
     - 0.00%
   * - candidate skid register
     - ``tile_cand_skid``
     - core
     - 1 a tile
     - 184
     - ``skid_load``
     - 0.01%
   * - cost output register
     - ``mde_tile``
     - core
     - 1 a tile
     - 39
     - ``total_done``, open in reset
     - 5.34%
   * - lambda register words
     - ``cfg_ahb``
     - AHB
     - 64
     - 24 a gate
     - write of the word, open in reset
     - 0.15%
   * - JND registers
     - ``cfg_ahb``
     - AHB
     - 1
     - 65
     - write to the JND page, open in reset
     - 0.36%
   * - crossing set
     - ``cfg_ahb``
     - AHB
     - 1
     - 1,601
     - ``copy_now``
     - 0.03%
   * - core copy
     - ``cfg_core``
     - core
     - 1
     - 1,601
     - ``load``
     - 0.01%
   * - spine cost registers
     - ``select``
     - core
     - 8
     - 39 a gate
     - the tile's ``cost_valid``
     - 5.12%
   * - running best of each tile
     - ``select``
     - core
     - 8
     - 41 a gate
     - spine valid in rounds 0 to 2
     - 3.84%
   * - finished best of each tile
     - ``select``
     - core
     - 8
     - 44 a gate
     - spine valid in round 3
     - 1.28%
   * - best of each row of tiles
     - ``select``
     - core
     - 1
     - 88
     - ``tree_load``
     - 1.28%
   * - best of the block
     - ``select``
     - core
     - 1
     - 44
     - ``half_valid_q``
     - 1.28%
   * - block queue entries
     - ``select``
     - core
     - 4
     - 20 a gate
     - ``block_start`` and the write pointer at the entry
     - 0.32%
   * - line buffer entries
     - ``jnd_build``
     - core
     - 48
     - 40 a gate
     - ``write`` at the entry's slot and group
     - 1.71%
   * - next CTU tag and QP
     - ``jnd_build``
     - core
     - 1
     - 22
     - ``write`` of a CTU's first beat
     - 0.08%
   * - CTU configuration, tag and lambda
     - ``jnd_build``
     - core
     - 1
     - 105
     - ``read_start``
     - 0.08%
   * - adaptation constants
     - ``jnd_build``
     - core
     - 1
     - 42
     - first beat of a CTU in stage b
     - 0.08%
   * - masking constants
     - ``jnd_build``
     - core
     - 1
     - 18
     - first beat of a CTU in stage c
     - 0.08%
   * - block-row staging slots
     - ``src_buf``
     - core
     - 3
     - 72 a gate
     - ``consume`` at the slot, not at a row's end
     - 20.49%
   * - fill tag and lambda
     - ``src_buf``
     - core
     - 1
     - 40
     - first write of a CTU
     - 0.08%
   * - read tag and lambda
     - ``src_buf``
     - core
     - 1
     - 40
     - ``swap``
     - 0.08%

Each tile has 13 gates over 3,391 of its 5,003 flops, and the top has 154
gates over 8,410 of its own 11,915 flops.

Every group of 16 flops or more that loads in under half the cycles at the
virus load is gated, except the tile's lambda of the newest round and the rate
term's operands, which are left on multiplexers because together they would
save about 80 uW a tile, 0.6% of its power. The other groups that stay on
multiplexers load in more than half the cycles, or in every cycle with no
enable to gate by:

.. list-table:: Groups left on multiplexers
   :header-rows: 1

   * - Group
     - Unit
     - Flops
     - Load rate
     - Reason
   * - broadcast head register
     - ``tile_bcast_fifo``
     - 288
     - 81.97%
     - loads in most cycles
   * - candidate input register
     - ``tile_cand_skid``
     - 184
     - 85.63%
     - loads in most cycles
   * - cost accumulator
     - ``mde_tile``
     - 32
     - 81.97%
     - loads in most cycles
   * - lambda of the newest round and the rate term's operands
     - ``tile_bcast_fifo``, ``tile_rate_term``
     - 24 and 40
     - 5.12%
     - about 80 uW a tile, left on multiplexers
   * - broadcast stage, pair and lambda registers
     - ``bcast``
     - 1,584
     - 81.97%
     - loads in most cycles
   * - window and pipeline registers
     - ``jnd_build``
     - 1,000 or so
     - 81.97% and 99.92%
     - loads in most cycles
   * - request, write data and read data registers
     - ``above_buf``
     - 276
     - every cycle
     - no enable in release 1.0
   * - decision registers
     - ``select``
     - 65
     - every cycle
     - loaded or cleared in every cycle

Power
~~~~~

A scan flop takes about 0.75 fJ a cycle at its clock pin at TT, about 0.84 uW
at 1.125 GHz and 0.38 uW at 500 MHz, and its share of the leaf buffers adds
about half as much again. A gated flop saves that share in every cycle in
which its group does not load. A gate costs about as much as one flop, which
is taken off each row. By that measure the groups save:

.. list-table:: Estimated saving at the virus load, TT, 1.125 GHz
   :header-rows: 1

   * - Group
     - Flops
     - Saving
   * - broadcast FIFO store, each tile
     - 3,168
     - 4.0 mW
   * - candidate skid and cost output, each tile
     - 223
     - 0.3 mW
   * - lambda and JND registers, AHB side
     - 1,601
     - 0.9 mW
   * - crossing set
     - 1,601
     - 0.9 mW
   * - core copy
     - 1,601
     - 2.0 mW
   * - selector
     - 1,204
     - 1.4 mW
   * - JND line buffers and constants
     - 2,107
     - 2.5 mW
   * - source staging, fill and read registers
     - 296
     - 0.3 mW

Release 1.0 drew 13.42 mW a tile and 197.66 mW for the engine at the virus
load on the routed netlist at TT. The estimate comes to about 9.1 mW a tile
and 155 mW for the engine. The targets of release 1.1 are at most 10.7 mW a
tile (20% below release 1.0) and at most 178 mW for the engine (10% below),
both measured as above, with every other target of this specification still
met. These figures are at 1.125 GHz and hold for releases 1.x. Release 2.0's
targets are given under "Release 2.0".

Revision register and spare cells
---------------------------------

Release 1.2 prepares the engine for releases that change metal alone. The
``ID`` register (:doc:`interface`, "Registers") tells the releases apart, and
spare cells in both levels hold the logic that a later change can connect
without a new base layer.

Revision register
~~~~~~~~~~~~~~~~~

``DESIGN_CODE`` is a constant of the RTL. Each of the 16 bits of ``MAJOR`` and
``MINOR`` comes from its own revision tie pair, the wrapper ``revision_bit``
(``rtl/common/revision_bit.sv``). The wrapper holds one
``TIEHIx1_ASAP7_75t_R`` and one ``TIELOx1_ASAP7_75t_R`` side by side and
connects its output to the cell that its parameter names. Both cells are kept
(dont_touch), so a later release changes a bit by moving one wire from one
output to the other, on M1 and M2 inside the pair's footprint.

The 16 pairs are placed by script after global placement, in the same step
as the spare cells. Each pair is abutted and fixed beside the input of the
read multiplexer that it drives: the connected output pin lies within 5 um
of the input pin of its load, a gate whose output reaches the ``ahb_hrdata``
register of the same bit through logic alone. M1 and M2 over the pair are
blocked for every other net by routing obstructions over its footprint. The
obstructions leave open the two output pins on M1 and one M2 track that
joins them, so the bit's net reaches its pin through that track, and a later
release flips the bit by moving its via from one pin to the other along the
track. That wire never has to move another net. The supply rails on M1 cross
the pair as they cross every cell.

Synthesis also uses tie cells, for nets that it holds constant (for example
the read data bits that no register sets, and in release 1.2 ``ahb_hresp``,
which it held at OKAY). Those ties stay as synthesis places them; only the pairs
and the clusters' ties are placed by the spare-cell step. A read of ``ID`` is
timed like every other AHB read, with the port budget of 800 ps in the
2.0 ns period. Timing takes a tie output as a constant, so a bit's gate is
timed only for the value that the bit has. The one bit that reads 1 in
release 2.0 (``MAJOR[1]``) shares its structure with the 15 that read 0, as
``MAJOR[0]`` and ``MINOR[1]`` did in release 1.2, and the read path has most
of its 2.0 ns to spare, so a flipped bit needs no new timing closure.

Spare cells
~~~~~~~~~~~

Spare cells are created after global placement and placed in clusters. A
cluster holds the following RVT cells of the kit, each at the lowest drive
that the flow allows:

.. list-table:: Cells of one spare cluster
   :header-rows: 1

   * - Cell
     - Kind in the name
     - Count
     - Width of the cells (um)
   * - ``SDFHx1_ASAP7_75t_R``
     - ``dff``
     - 2
     - 2.700
   * - ``INVx1_ASAP7_75t_R``
     - ``inv``
     - 4
     - 0.648
   * - ``BUFx2_ASAP7_75t_R``
     - ``buf``
     - 2
     - 0.540
   * - ``NAND2x1_ASAP7_75t_R``
     - ``nand``
     - 4
     - 1.296
   * - ``NOR2x1_ASAP7_75t_R``
     - ``nor``
     - 4
     - 1.296
   * - ``AOI22x1_ASAP7_75t_R``
     - ``aoi``
     - 2
     - 1.080
   * - ``OAI22x1_ASAP7_75t_R``
     - ``oai``
     - 2
     - 1.080
   * - ``XOR2x1_ASAP7_75t_R``
     - ``xor``
     - 2
     - 1.296
   * - ``TIELOx1_ASAP7_75t_R``, which ties every input of the cluster
     - ``tie``
     - 1
     - 0.162
   * - cluster
     -
     - 23
     - 10.098

The widths are those of the kit's LEF, and every cell is 0.27 um high, so a
cluster takes 2.726 um2. Cells are named ``spare_<cluster>_<kind><i>``, the
tie cell ``spare_<cluster>_tie`` and its net ``spare_<cluster>_low``. Every
cell of a cluster is kept (dont_touch) except the flops, which the clock tree
builder must be free to connect.

.. list-table:: Spare cells by level
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Flops
     - Share of the cells of release 1.1
   * - ``mde_tile``, each copy
     - 8
     - 184
     - 16 on ``core_clk``
     - 1.4% of 13,432
   * - ``mde_top``, its own logic
     - 24
     - 552
     - 40 on ``core_clk``, 8 on ``ahb_clk``
     - 1.6% of 35,405
   * - engine
     - 88
     - 2,024
     - 176
     - 1.4% of 142,861

Each cluster serves one unit of the top or one region of the tile. A tile
region holds the registers whose instance paths the table gives, and the
control column takes every register of the tile that no other region takes.
Spare flops belong to no unit or region. The two clusters of a tile region
lie in different quarters of the tile, the quadrants about its centre lines,
chosen so that each quarter holds two clusters. In the top, ``west_0`` serves the registers at the
decision ports on the west edge and ``east_0`` those at the AHB ports on the
east edge. Wrappers and synchronizers (``rst_sync``, ``sync_bit``,
``clock_gate``, ``revision_bit`` and the SRAM wrappers) have no cluster.

.. list-table:: Spare clusters
   :header-rows: 1

   * - Clusters
     - Level
     - Unit or region
     - Registers
     - Clock
   * - ``lanes_0``, ``lanes_1``
     - tile
     - lanes
     - ``g_lane*``
     - core
   * - ``adder_tree_0``, ``adder_tree_1``
     - tile
     - adder tree
     - ``u_adder_tree*``
     - core
   * - ``fifo_0``, ``fifo_1``
     - tile
     - broadcast FIFO store
     - ``u_bcast_fifo*``
     - core
   * - ``control_0``, ``control_1``
     - tile
     - control column: candidate skid, rate term and the tile's own registers
     - every other register of the tile
     - core
   * - ``src_buf_0`` to ``src_buf_2``
     - top
     - ``src_buf``
     - ``u_src_buf*``
     - core
   * - ``jnd_build_0`` to ``jnd_build_3``
     - top
     - ``jnd_build``
     - ``u_jnd_build*``
     - core
   * - ``bcast_0`` to ``bcast_2``
     - top
     - ``bcast``
     - ``u_bcast*``
     - core
   * - ``select_0`` to ``select_3``
     - top
     - ``select``
     - ``u_select*``
     - core
   * - ``above_buf_0`` to ``above_buf_2``
     - top
     - ``above_buf``
     - ``u_above_buf*``
     - core
   * - ``cfg_core_0``, ``cfg_core_1``
     - top
     - ``cfg_core``
     - ``u_cfg_core*``
     - core
   * - ``cfg_ahb_0`` to ``cfg_ahb_2``
     - top
     - ``cfg_ahb``
     - ``u_cfg_ahb*``
     - AHB
   * - ``west_0``
     - top
     - decision port group
     - the registers that drive ``dec_*``
     - core
   * - ``east_0``
     - top
     - AHB port group
     - the registers at the ``ahb_*`` ports
     - AHB

Each cluster is placed by query near the registers of its unit. The unit's
registers, at their positions after global placement, are split into as
many groups as the unit has clusters, and each cluster is put on free sites
beside its group. No cluster sits in a channel between tiles. The centre of
a cluster, the mean of its cells' centres in the final layout, must lie
within 5 um of the nearest register of its unit in the tile and within
10 um in the top.

Spare cells serve no function of releases 1.2 and 2.0. They are the only
such cells, and they are there for metal-only changes such as release 1.3.
The spare-cell check holds every cluster as placed in the release's own
layout. A later change that connects spares names them, and the check holds
the rest.

Every input of a spare cell is on the cluster's tie net, the flops' D
included, except a flop's clock, scan enable and scan input. Gate outputs
are left open. A spare flop is clocked by a free-running leaf of its domain
and never by a net below a clock gate. Most ``cfg_ahb`` flops are gated, and
those gates open only on a write or a commit, so a flop on such a leaf that
a later change uses for a read response would never load. Below the gate of
the crossing set, which stays closed in reset, it would not see its reset
either. Each spare flop is stitched into the scan chains of its partition
and domain like every other flop, so full scan holds for a flop that a later
change uses, and the chains stay within the limit given under "Test".

Power of the spares
~~~~~~~~~~~~~~~~~~~

In release 1.2 the inputs of every spare gate are tied, so the gates add
leakage only. A spare flop is clocked in every cycle, and draws at its clock
pin the 0.84 uW at ``core_clk`` or 0.38 uW at ``ahb_clk`` given under "Power"
above, before its share of the leaf buffer. In release 1.3 the spares that the
change connected switched with the AHB transfers, and the engine target under
"Power" was a goal of the change's sign-off.

.. list-table:: Clock power of the spare flops, TT, 1.125 GHz
   :header-rows: 1

   * - Level
     - Spare flops
     - Power
   * - ``mde_tile``, each copy
     - 16 on ``core_clk``
     - 13.4 uW
   * - ``mde_top``, its own logic
     - 40 on ``core_clk``, 8 on ``ahb_clk``
     - 36.6 uW
   * - engine
     - 176
     - 144 uW

The power targets of release 1.1 under "Power" still hold with the spares.
In release 2.0 the spares' clock power on ``core_clk`` scales by 1.25/1.125.

Release 1.3
~~~~~~~~~~~

Release 1.3 was the first change of metal alone, made on the routed top of
release 1.2. It answers a transfer to an unmapped address with the two-cycle
ERROR response of AHB-Lite (:doc:`interface`, "AHB-Lite"), which took two
``ahb_clk`` flops and gates next to the response registers of ``cfg_ahb``
from the spares of the ``cfg_ahb`` and ``east_0`` clusters (8 such flops and
80 gates). It reads ``MINOR`` as 3, because the wire of bit 0 in its revision
tie pair was moved from the low output to the high one. Its RTL change was a
patch applied to a copy of release 1.2's sources, and release 1.3 builds from
its commit. Release 2.0 holds the same response in its RTL, so it needs no
patch.

The spares that the change connected are listed by name in the physical
design guide, in its section on release 1.3. The spare-cell check of the
changed top named them and held every other spare as placed in release 1.2.

The change was signed off with its own configuration, which took the same
locked limits as release 1.2's top. Its ``[frozen]`` table started from the
routed top of release 1.2 and kept the base layers, the ports, the pins and
their order, the outline and the clock tree, and its goals allowed no cell to
be added, removed, moved or resized. The changed netlist was proved
equivalent to the synthesized RTL of the patched copy. The new paths from
``ahb_haddr[11:2]``, ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` to
the two state flops and to the D input of the ``ahb_hreadyout`` register, and
the path from ``ahb_rst_n`` to ``ahb_hresp``, take the AHB budgets given
under "Clocks, resets and modes", in both releases.

Release 2.0
-----------

Release 2.0 is a faster speed grade of the same engine. The encoder's next
part runs its core clock at 1.25 GHz, which gives each engine 11% more blocks
a second than release 1.3. ``ID`` reads ``0x4D44_0200`` (:doc:`interface`,
"Registers").

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Releases 1.x
     - Release 2.0
   * - core clock
     - 0.888 ns
     - 0.800 ns at SS (0.63 V, 100 C), hold at FF, uncertainty 27 ps
       setup and 10 ps hold
   * - AHB clock and shift clock
     - 2.0 ns asynchronous, 10 ns
     - unchanged
   * - external delays
     - candidate links 400 ps in and out, source and every port without a
       figure of its own 355 ps, above row 480 ps in and out, decision
       output 445 ps, AHB 800 ps
     - unchanged
   * - reset and configuration crossings
     - at most 0.888 ns
     - at most 0.800 ns
   * - decision latency, throughput (``block_cycles * lanes``)
     - 14 cycles, 1,024
     - unchanged
   * - power at the virus load, TT, routed netlist
     - tile 10.7 mW, engine 178 mW
     - tile 11.8 mW, engine 197 mW, with leakage below 0.8 mW a tile and
       7 mW for the engine
   * - SRAM power for the drop
     - 2 mW a 256x32, 5 mW a 256x128
     - 2.22 mW a 256x32, 5.56 mW a 256x128
   * - static drop, utilization, aspect ratio, routing layers, M6 share,
       channels, SLVT share, skew, scan chains
     - as in the requirements
     - unchanged
   * - die area
     - tile 6,500 um2, top 96,700 um2 at most
     - unchanged

The external delays keep their figures in picoseconds, because they are
mostly the neighbours' clock-to-output and wires, which do not shrink with
the period. No timing budget of release 2.0 is therefore larger than the same
budget at 0.888 ns (those of the AHB clock and of shift mode are equal), and
hold does not depend on the period, so a design
that meets release 2.0's timing targets also meets those of release 1.x at
1.125 GHz.

Power and SRAM power scale with the clock by 1.25/1.125. The power targets
are release 1.1's with their dynamic part scaled and rounded down. A design at
the new target draws 0.9 times the target plus 0.1 times its leakage at
1.125 GHz, so it also meets release 1.1's targets while its leakage stays
below the figures of the table, which sign-off's power report gives. The SRAM
models draw about 3.50 mW each at 1.25 GHz (3.03 mW at the clock pin at
1.125 GHz, scaled, and 0.13 mW of leakage), which covers the 2.22 mW of the
256x32, so the analysis adds 2.1 mW to each 256x128 and nothing to the
256x32. The ten 256x32 are then analysed at about 1.28 mW each above their
figure, which makes the drop pessimistic by about 13 mW over the source
block.

Port budgets
~~~~~~~~~~~~

The budget that a port leaves to the engine is the core period less the
27 ps setup uncertainty and the external delay. The last column is what the
worst path of each group used in run 39, the budget at 0.888 ns less its
setup slack at SS.

.. list-table:: Budget left to the engine (ps)
   :header-rows: 1

   * - Ports
     - External delay
     - At 0.888 ns
     - At 0.800 ns
     - Used in run 39
   * - candidate inputs and ``cand<t>_ready``
     - 400
     - 461
     - 373
     - 396
   * - source link
     - 355
     - 506
     - 418
     - 448
   * - above-row ports
     - 480
     - 381
     - 293
     - 362
   * - decision output
     - 445
     - 416
     - 328
     - 235
   * - scan chains in function mode, ``core_rst_n`` and every other port
       without a figure of its own
     - 355
     - 506
     - 418
     - 492

Every group in the table but the decision output therefore needs a shorter
worst path than in run 39. Run 39's paths would miss 0.800 ns by the most at
the scan inputs (74 ps), which reach the far tiles through up to 300 um of
buffered wire, and next at the above-row ports (69 ps). Release 2.0 times
the setup of the scan data ports in shift mode only (see "Timing
constraints" below), so the above-row ports are the hardest group. Their
registers must sit at the west edge with little more than a buffer between
each and its pin.

Where the time went at 0.888 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 35's routed layouts, timed again at SS with the same parasitics, show
where 88 ps less period bites. In the tile, 81 of about 5,000 register inputs
have less than 88 ps of slack, the worst at +29.3 ps. They are the rate term
(lambda times rate, a 24 by 16 bit product, into ``u_rate_term.low_q`` and
``high_q``), the top bits of the lane squarers and the group sums of the
adder tree. In the top, 290 register inputs have less than 88 ps, the worst
at +31.5 ps. That path is the selector's cost comparison, a ripple of about
fifteen AOI and OAI stages from ``u_select.spine_value_q`` into
``u_select.done_q``, whose launch clock arrives 40 ps after its capture clock,
with two hold buffers on it. The top's core tree inserts about 400 to 440 ps,
so the 5% derate on each side costs about 40 ps wherever launch and capture
share little of the tree.

RTL changes
~~~~~~~~~~~

These paths are mended in the RTL, before the layout, and no stage is added
to the decision path.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - rate term (``tile_rate_term``)
     - Each byte of lambda is multiplied by each byte of the rate, six
       products registered in ``byte_product``. The next stage adds the
       products of weight 2^8 (``low_q``) and of weight 2^16 (``high_q``)
       apart, and the third joins them into ``rate_term``.
   * - selector (``select``)
     - Every comparison of costs and keys is a tree. The operands are
       compared in 4-bit groups, and the groups' less-than and equal flags
       are merged in a tree of log depth. The best of each row of four
       tiles compares all six pairs at once.
   * - JND builder (``jnd_build``)
     - The masking product is split into slope quarters. Each of the 16
       registers ``d_cm_part_q`` (four quarters for each of four samples)
       takes one 12-bit carry-lookahead add, and ``e_cm_q`` adds the four
       terms, where the product was held in eight 14-bit halves.
   * - AHB slave (``cfg_ahb``)
     - The ERROR response of release 1.3 is part of the RTL, and the
       revision tie pairs give ``MAJOR`` 2 and ``MINOR`` 0.

The rate term's operands are loaded with a candidate's first beat, and the
term settles one cycle before the accumulator reads it, so its added stage
costs no latency. The selector's tree fits inside its three cycles,
and the masking product's quarters inside the builder's existing stages.

The lane's threshold and square and the adder tree are not split. Every
split that was tried cost 4 to 7% more tile area and gave worse slack after
placement and after routing, because synthesis then chose smaller, slower
adders and placement resized them to the same margin. With the square split
into partial products the tile placed at +31.0 ps against +40.4 ps without,
and it routed at 61.5% utilization against the 57.5% for which the outline
is sized. The adder tree over three stages placed at +14 to +19 ps. After
the rate term change the tile placed at +40.4 ps, and the worst internal
path of a trial route was +23.4 ps, in a lane square. The decision latency
therefore stays at 12 cycles, two under the limit of 14.

A stage added to the broadcast path would lengthen the credit round trip, and
``BCAST_DEPTH`` must still cover it, so that ``block_cycles`` stays 64.

Timing constraints
~~~~~~~~~~~~~~~~~~

The tile's broadcast and reset inputs (``bcast_*`` and ``rst_n``) have
540 ps, where releases 1.x gave them 600 ps. In release 1.3 the top's spine
registers reached the tile pins about 470 ps after the tiles' mean clock
arrival, with 187 ps of slack from end to end, while the tile's own side
kept 52 ps at 0.888 ns and would miss by 36 ps at 0.800 ns. The other tile
budgets are unchanged (:doc:`physical`, "Timing budgets").

In function mode the setup of the scan data ports is a false path
(``set_false_path -setup`` from ``scan_in`` and to ``scan_out``), at both
levels, and their hold is still timed. ``scan_en`` is held low in function,
so no flop takes its scan input. Sign-off's equivalence check proves that in
every run: the netlist, with its chains stitched and ``scan_en`` at 0,
equals RTL that reads no scan input. Shift mode times those paths in full.
The tile's Liberty views keep the scan setup arcs, because the top's shift
mode times the tiles by them.

Clock trees
~~~~~~~~~~~

The clock trees of both levels are built from SLVT buffers, and the top's
154 clock gates are SLVT too, so that gated and free registers keep their
balance at every corner. A buffer of the register tree's first two levels
that lands over the source and JND SRAMs is moved to the channel beside
them. That block is the spine's hot spot (about 46 mW at 1.25 GHz), and the
top's clock cells have a drop share of 1.0%. The register tree's first
branch stands beside the west JND SRAM, and the tiles' tree branches first
in the gap between the source SRAM columns, over no SRAM. The top's
registers are balanced 12 ps ahead of the tiles' registers, and a gate whose
registers take a port may be clocked at most one buffer later than its
branch, so that port registers stay within 5% of the period of the mean
arrival.

The insertion delay is bounded by the core reset. Its bound into the
synchronizer (``set_max_delay`` of one period, ignoring clock latency)
starts from the input delay of 355 ps, which counts from the registers' mean
clock arrival. At 0.800 ns the mean late arrival at SS must therefore stay
under about 399 ps (800 ps less 355 ps, about 17 ps of wire and about
29 ps of setup). Release 1.3's tree inserted 400 to 440 ps.

Layout
~~~~~~

Placement sees ideal clocks, so it shows neither the skew nor the derate on
the clock paths of the routed layout. The gap between placed and routed worst
slack at each level is taken from release 1.3's own runs. Placed timing at
SS, with scan flops, clock gates, derate and uncertainty in, is judged with
that gap subtracted from its worst slack, which must then be no worse than
5% of the period (-40 ps). The first clock tree confirms it before the RTL is
frozen.

The tile's outline of 83.70 x 69.93 um (255 rows) was checked against
release 2.0's synthesis area and stays (:doc:`physical`, "Tile"), and the
top is floorplanned around it by the same scripts. Spare cells and revision
tie pairs are placed as in release 1.2, with every cluster free. In release
1.3 the tile's 16 chains hold 5,019 flops (longest 314), so some 1,300 flops
can be added before a chain passes 400.

Verification
~~~~~~~~~~~~

The testbench is locked at release 1.3's content, so the faster engine is
judged by the same tests, the ``errors`` and ``error_resets`` runs included.
The model is not locked, because its ``ID`` changes, and that is its only
change. Coverage stays at 100% and the mutation scores at release 1.3's or
better.

Sign-off gives every bench run the period of the first clock unless the run
names its own ``+period_ns`` first, and it allows at most twelve runs in a
design description. At 0.800 ns the AHB clock's 2.0 ns is exactly 5/2 core
periods, so its edges meet the core clock at only two phases. The runs that
cross between the clocks therefore run at other periods:

.. list-table::
   :header-rows: 1

   * - Runs
     - Top's description
     - Tile's description
   * - ``workload``
     - 0.800 ns, given in the run (seed 1)
     - the same
   * - ``stalls`` twice, ``empty``, ``extremes``, ``above``
     - 0.800 ns, added by sign-off (seeds 2 to 6)
     - the same
   * - ``resets`` twice, ``commit``, ``regs``, ``errors``, ``error_resets``
     - 0.798 ns (seeds 7 to 12)
     - 0.888 ns (seeds 13 to 18)

The tile's bench runs the whole top too, so every crossing run covers the
engine at both periods. The ``workload`` run gives the activity for power.
At 0.798 ns the AHB edges walk through 399 phases of the core period, 2 ps
apart, because 2.0 ns and 0.798 ns share a factor of 2 ps (0.888 ns gives
111 phases, 8 ps apart). A period such as 0.799 ns cannot be used, because
the testbench's precision of 1 ps must hold half a period. Each log's
power-up line shows the period::

    power-up: test resets, seed 7, core period 0.798 ns

The tile keeps one mutant that no test at its ports can reach
(``u_rate_term.load`` stuck at 1, as in releases 1.1 to 1.3). Sign-off bench
runs of the present RTL give these results:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught
     - Lines covered
     - Branches covered
   * - ``mde_top``
     - 30 of 30 and 20 of 20
     - 747 of 747
     - 312 of 312
   * - ``mde_tile``
     - 30 of 30 and 19 of 20
     - 139 of 139
     - 56 of 56

Test
----

Full scan uses mux-D scan flops, in chains of at most 400 flops, each inside
one partition and one clock domain, so that no chain needs a lockup latch.
Each tile has its own K chains, which the top brings out to its scan ports.
Every spare flop is on a chain of its own level (see "Spare cells").
``scan_mode`` holds the synchronized resets inactive during shift.
