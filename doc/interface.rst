Issime-MDE interface
====================

This page gives everything that is seen at the ports and registers of
``mde_top`` and of the evaluator tile ``mde_tile``. A testbench can be written
from it alone. The cost arithmetic and the JND model are given in
:doc:`specification`, sections "Cost" and "JND model".

Cycles are counted on ``core_clk`` unless a port belongs to ``ahb_clk``. A
transfer is *accepted in cycle c* when its valid and ready are both high at the
rising edge that ends cycle c. "In cycle c+n" means sampled high at the edge
that ends cycle c+n.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 16 (8 is the only other legal value)
     - samples a tile takes per cycle
   * - ``TILE_SCAN_CHAINS`` (K)
     - 16
     - scan chains of one tile
   * - ``TOP_SCAN_CHAINS``
     - 32
     - scan chains of the top's own logic
   * - ``SCAN_CHAINS`` (S)
     - 160
     - top scan ports, 8 x K + 32
   * - ``BCAST_DEPTH``
     - 12
     - broadcast FIFO entries in each tile, and the credit count at reset

Top ports
---------

A sender holds valid and the other fields of a transfer until the transfer is
accepted.

Candidate links
~~~~~~~~~~~~~~~

Each tile ``t`` (0 to 7) has its own link, which goes straight to the tile's
pins. Tiles 0 to 3 are on the north edge and 4 to 7 on the south edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cand<t>_valid``
     - in
     - 1
     - a beat is offered
   * - ``cand<t>_ready``
     - out
     - 1
     - the tile takes the beat; driven by a register
   * - ``cand<t>_first``
     - in
     - 1
     - first beat of a candidate
   * - ``cand<t>_samples``
     - in
     - 10 x LANES
     - predicted samples; lane ``j`` is bits ``10j+9:10j``
   * - ``cand<t>_rate``
     - in
     - 16
     - rate estimate, unsigned, 4 fraction bits
   * - ``cand<t>_mode``
     - in
     - 6
     - mode code, returned in the decision
   * - ``cand<t>_empty``
     - in
     - 1
     - the slot holds no candidate

A candidate is 256/LANES beats, in block raster order: at 16 lanes beat ``r``
is row ``r`` of the block, and at 8 lanes beat ``2r`` holds columns 0 to 7 and
beat ``2r+1`` columns 8 to 15 of row ``r``. Lane ``j`` is the leftmost sample
plus ``j``. ``cand<t>_first`` is high on beat 0 only. Rate, mode and empty are
taken from beat 0, and the sender holds them for all the beats of the
candidate. A slot with no candidate is still sent as a full candidate with
``cand<t>_empty`` high, and its samples are don't-care.

Tile ``t`` takes candidates in a fixed order. After a core reset, its ``k``-th
candidate (counting from 0) belongs to the ``k/4``-th block broadcast since the
reset, in round ``k mod 4``, and fills slot ``s = 8 x round + t``.

After a core reset a tile discards every beat until it sees a beat with
``cand<t>_first`` high. ``cand<t>_ready`` is low while the core is in reset.

Source
~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``src_valid``
     - in
     - 1
     - four samples are offered
   * - ``src_ready``
     - out
     - 1
     - driven by a register
   * - ``src_samples``
     - in
     - 40
     - four 10-bit luma samples, sample ``i`` in bits ``10i+9:10i``
   * - ``src_first``
     - in
     - 1
     - first beat of a CTU
   * - ``src_qp``
     - in
     - 6
     - QP of the CTU, taken on the first beat
   * - ``src_tag``
     - in
     - 16
     - tag of the CTU, taken on the first beat and returned in its decisions

A CTU is 1,024 beats in raster order inside the 64x64 CTU: beat ``k`` holds
row ``k/16``, columns ``4(k mod 16)`` to ``4(k mod 16)+3``, with sample ``i``
at column ``4(k mod 16)+i``. ``src_first`` is high on beat 0 of every CTU and
on no other beat. After a core reset the engine discards beats until one with
``src_first`` high. The sender pads a picture to whole CTUs.

``src_ready`` is low while the core is in reset, while the core waits for its
configuration (``CORE_CFG_NEEDED``, below), and while the fill half of the
source buffer can take no more. In a sustained stream with no stall on any
link it stays high.

Decision
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``dec_valid``
     - out
     - 1
     - one cycle for each block
   * - ``dec_tag``
     - out
     - 16
     - ``src_tag`` of the block's CTU
   * - ``dec_block``
     - out
     - 4
     - block in the CTU, ``4 x (y/16) + x/16``
   * - ``dec_slot``
     - out
     - 5
     - winning slot, ``8 x round + tile``
   * - ``dec_mode``
     - out
     - 6
     - ``cand_mode`` of the winning slot
   * - ``dec_cost``
     - out
     - 32
     - its cost
   * - ``dec_empty``
     - out
     - 1
     - all 32 slots were empty

The decision port has no backpressure. Decisions leave in block order, one for
each block whose 32 candidates were all accepted. The winner is the non-empty
slot of lowest cost, and equal costs go to the lower slot. When all 32 slots
are empty, ``dec_empty`` is high and ``dec_slot``, ``dec_mode`` and
``dec_cost`` are zero. All decision outputs are driven by registers, and they
are zero while ``dec_valid`` is low.

The decision latency is counted from the cycle in which the last beat of the
block's last candidate is accepted on its ``cand<t>`` link (the latest over the
32 slots) to the cycle in which ``dec_valid`` is high. It is never more than
14 cycles.

Above row
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``above_wr_valid``
     - in
     - 1
     - a write is offered
   * - ``above_wr_ready``
     - out
     - 1
     - driven by a register
   * - ``above_wr_addr``
     - in
     - 10
     - word address
   * - ``above_wr_data``
     - in
     - 128
     - the word
   * - ``above_rd_valid``
     - in
     - 1
     - a read is offered
   * - ``above_rd_ready``
     - out
     - 1
     - driven by a register
   * - ``above_rd_addr``
     - in
     - 10
     - word address
   * - ``above_rd_data_valid``
     - out
     - 1
     - read data is returned
   * - ``above_rd_data``
     - out
     - 128
     - the word; zero while ``above_rd_data_valid`` is low

Words 0 to 767 are stored, 256 in each of three SRAMs: SRAM ``addr[9:8]``,
row ``addr[7:0]``. A write to words 768 to 1023 is accepted and has no effect,
and a read of them returns zero. The words are opaque to the engine; the
intra predictor stores the 64 bottom-line samples of a CTU column in five
words.

Both readies are high except in the cycle after a *collision* and while the
core is in reset. "Resets" gives the fate of requests accepted as a core
reset begins. A collision is a read and a write accepted in the same cycle
whose addresses fall in the same SRAM (equal ``addr[9:8]``, both below 768).

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write accepted in cycle c
     - the word is written at the end of cycle c+1; a read accepted in cycle
       c+1 or later returns the new word
   * - read accepted in cycle c, no collision
     - ``above_rd_data_valid`` and the word in cycle c+3
   * - read and write accepted in cycle c, collision
     - the write goes first; the read returns in cycle c+4, and if the
       addresses are equal it returns the word just written; both readies are
       low in cycle c+1
   * - read and write accepted in cycle c, different SRAMs
     - both proceed; the read returns in cycle c+3
   * - several reads in a row
     - one a cycle; data returns in the order of acceptance

A request is therefore never overtaken by a later one: the order of the
SRAM accesses is the order of acceptance, and within one cycle the write comes
before the read.

AHB-Lite
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size
   * - ``ahb_hburst``
     - in
     - 3
     - burst type; not used
   * - ``ahb_hprot``
     - in
     - 4
     - protection; not used
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - previous transfer complete
   * - ``ahb_hreadyout``
     - out
     - 1
     - this slave's transfer complete; driven by a register
   * - ``ahb_hresp``
     - out
     - 1
     - OKAY (0) or ERROR (1); a response register gated by the pin
       ``ahb_rst_n`` (always 0 in release 1.2)
   * - ``ahb_hrdata``
     - out
     - 32
     - read data; driven by a register

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high at a rising edge of ``ahb_clk`` (its address phase). Its data phase
is the next cycle. A transfer to a mapped word ends OKAY with no wait state,
except in the first two cycles after an AHB reset (see the case table below).
Only word transfers (``ahb_hsize`` = 2) write, and a narrower write has no
effect. Reads return the whole word at any size. A write to a read-only
register (``STATUS``, ``ID``) has no effect.

The slave decodes all ten word address bits (``ahb_haddr[11:2]``), so no
register appears at a second address. The mapped words are the lambda page
(``0x000`` to ``0x0FC``), the JND page (``0x100`` to ``0x11C``) and
``COMMIT``, ``STATUS`` and ``ID`` (``0x140``, ``0x144`` and ``0x148``). The
words from ``0x120`` to ``0x13C`` and from ``0x14C`` to ``0xFFC`` are
unmapped.

A transfer to an unmapped word gets the two-cycle ERROR response of
AHB-Lite. In the first cycle of the data phase ``ahb_hreadyout`` is low and
``ahb_hresp`` is high, and in the second cycle both are high. A write is
ignored, and for a read ``ahb_hrdata`` is zero in both cycles. The second
cycle is the address phase of the next transfer. The master can cancel that
transfer by driving IDLE there, or go on with it, in which case it is taken in
that cycle like any other. The response is part of the RTL of release 2.0.
Release 1.3 gave the same response by a change of metal, and release 1.2
ended such a transfer OKAY with no wait state, as the case table shows.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.2
     - Releases 1.3 and 2.0
   * - read of an unmapped word, any ``ahb_hsize``
     - OKAY with no wait state, ``ahb_hrdata`` zero
     - the two ERROR cycles, ``ahb_hrdata`` zero
   * - write of an unmapped word, any ``ahb_hsize``
     - OKAY with no wait state, no effect
     - the two ERROR cycles, no effect
   * - any transfer to a mapped word, writes of any size to ``STATUS``,
       ``ID`` and ``COMMIT`` included
     - OKAY as above
     - as in release 1.2
   * - next transfer cancelled (IDLE in the second ERROR cycle)
     - no ERROR is given
     - the bus is idle after the second cycle, with ``ahb_hresp`` low
   * - next transfer taken in the second ERROR cycle, to an unmapped word
     - no ERROR is given
     - its own two ERROR cycles follow directly
   * - next transfer taken in the second ERROR cycle, to a mapped word
     - no ERROR is given
     - it ends OKAY with no wait state
   * - burst over mapped and unmapped words
     - every beat ends OKAY
     - each beat is decoded alone. A mapped beat ends OKAY and an unmapped
       beat gets the two ERROR cycles, in the second of which the master can
       cancel the rest of the burst or go on with it.
   * - any transfer whose address phase is in the first cycle after
       ``ahb_rst_n`` is released
     - two wait states (``ahb_hreadyout`` low, ``ahb_hresp`` low), then OKAY
     - the same two wait states, then OKAY to a mapped word and the two
       ERROR cycles to an unmapped one
   * - any transfer whose address phase is in the second cycle after
       ``ahb_rst_n`` is released
     - one wait state, then OKAY
     - the same wait state, then OKAY to a mapped word and the two ERROR
       cycles to an unmapped one
   * - ``ahb_rst_n`` asserted in any cycle of a response, from any state of
       the response registers and the reset synchronizer, power-up included
     - ``ahb_hresp`` stays low, and ``ahb_hreadyout`` is high from the first
       edge with the pin low
     - ``ahb_hresp`` is low at once, with no clock edge, and stays low
       while the pin is low. The response registers clear at the first edge
       with the pin low, so an ERROR in its first cycle ends without its
       second, and ``ahb_hreadyout`` is high from that edge.
   * - ``core_rst_n`` asserted in any cycle of a response
     - no effect
     - no effect

The response is held in two registers on ``ahb_clk``, which take four
states:

.. list-table::
   :header-rows: 1

   * - State
     - Cycle
     - ``ahb_hreadyout``
     - ``ahb_hresp`` (``ahb_rst_n`` high)
   * - idle
     - no ERROR response under way
     - as in release 1.2
     - 0
   * - pending
     - a wait state of an unmapped transfer taken while the synchronized
       reset is still asserted
     - 0
     - 0
   * - first
     - first ERROR cycle
     - 0
     - 1
   * - second
     - second ERROR cycle, the address phase of the next transfer
     - 1
     - 1

The edge that enters the first state loads ``ahb_hreadyout`` low, because the
D input of its register is forced low whenever the next state is the first.
``ahb_hresp`` is the output of one response register ANDed with the pin
``ahb_rst_n``, so the top has a combinational arc from ``ahb_rst_n`` to
``ahb_hresp``. The top's Liberty view for hand-off must carry that arc,
because a view that has ``ahb_hresp`` only as a register output leaves the
path from the pin untimed in the chip.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock, at the period of its grade (see "Speed grades")
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous, active low; synchronized inside
   * - ``ahb_clk``
     - in
     - 1
     - 500 MHz, asynchronous to ``core_clk``
   * - ``ahb_rst_n``
     - in
     - 1
     - active low, asserted at any time, released synchronously to ``ahb_clk``
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_mode``
     - in
     - 1
     - holds the synchronized resets inactive; low in function
   * - ``scan_in``
     - in
     - S
     - chain inputs
   * - ``scan_out``
     - out
     - S
     - chain outputs; driven low until the chains are stitched

Registers
---------

All registers are 32 bits wide, at word addresses, and reset to zero by an AHB
reset, except ``ID``, which has no reset and always reads the same value.
Fields not listed read as zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - ``0x000 + 4q``
     - ``LAMBDA[q]``, q = 0 to 63
     - RW
     - ``[23:0]`` lambda for QP q, 6 fraction bits
   * - ``0x100``
     - ``JND_LA_KNEE``
     - RW
     - ``[9:0]`` background level of the knee
   * - ``0x104``
     - ``JND_LA_DARK``
     - RW
     - ``[7:0]`` threshold at the knee, dark side
   * - ``0x108``
     - ``JND_LA_DARK_SLOPE``
     - RW
     - ``[7:0]`` slope below the knee, 8 fraction bits
   * - ``0x10C``
     - ``JND_LA_BRIGHT``
     - RW
     - ``[7:0]`` threshold at the knee, bright side
   * - ``0x110``
     - ``JND_LA_BRIGHT_SLOPE``
     - RW
     - ``[7:0]`` slope above the knee, 8 fraction bits
   * - ``0x114``
     - ``JND_CM_SLOPE``
     - RW
     - ``[7:0]`` contrast masking slope, 8 fraction bits
   * - ``0x118``
     - ``JND_EDGE_THRESHOLD``
     - RW
     - ``[9:0]`` gradient at which a sample counts as edge
   * - ``0x11C``
     - ``JND_EDGE_WEIGHT``
     - RW
     - ``[4:0]`` masking kept at an edge, in sixteenths (16 keeps all)
   * - ``0x140``
     - ``COMMIT``
     - W
     - ``[0]`` write 1 to commit; reads zero
   * - ``0x144``
     - ``STATUS``
     - R
     - ``[0]`` ``COMMIT_PENDING``, ``[1]`` ``CORE_IN_RESET``,
       ``[2]`` ``CORE_CFG_NEEDED``, ``[3]`` ``HANDSHAKE_BUSY``
   * - ``0x148``
     - ``ID``
     - R
     - ``[31:16]`` ``DESIGN_CODE`` = ``0x4D44``, ``[15:8]`` ``MAJOR`` = 2,
       ``[7:0]`` ``MINOR`` = 0

``ID`` tells one release of the engine from another. It reads ``0x4D44_0200``
in release 2.0. Release 1.2 read ``0x4D44_0102``, and release 1.3 read
``0x4D44_0103``, because its ``MINOR`` bit 0 was moved from the low output of
its revision tie pair to the high one. ``DESIGN_CODE`` is fixed for the
engine. ``MAJOR`` and ``MINOR`` are set by the layout's metal alone (see the
integration guide), so a later release can change them without a new
transistor layer. A write to ``ID`` has no effect. A read of ``ID`` just after
``ahb_rst_n`` is released takes the same wait states as any other transfer
there (see the case table under "AHB-Lite") and then returns the release's
value. ``ID`` does not depend on the core, so a read of it during a core
reset, with the AHB side out of reset, returns that value with no wait state.

Lambda and the JND constants together are the *configuration*. It passes to
the core domain by a commit:

1. Software writes the parameter registers. They never stall a write.
2. Writing 1 to ``COMMIT`` sets ``COMMIT_PENDING``. While it is set, writes to
   the parameter registers have no effect, and a further commit has no further
   effect.
3. When no handshake is busy, the parameter registers are copied into the
   crossing set, ``COMMIT_PENDING`` clears, and the request rises. A commit
   written while a handshake is busy therefore waits, and the copy holds the
   values that the registers had at the commit write.
4. The core synchronizes the request, loads its own copy from the crossing
   set, clears ``CORE_CFG_NEEDED`` and raises the acknowledge. The AHB side
   then lowers the request, and the core lowers the acknowledge.
   ``HANDSHAKE_BUSY`` is high from the request's rise until the synchronized
   acknowledge has fallen. With the core out of reset and no handshake busy,
   ``COMMIT_PENDING`` and ``HANDSHAKE_BUSY`` read 0 in every ``STATUS`` read
   whose address phase ends at least 7 ``ahb_clk`` cycles plus 6 ``core_clk``
   cycles after the end of the ``COMMIT`` write's data phase.

The core uses a loaded configuration from the next CTU that the JND builder
starts. The builder starts a CTU once it has read the previous CTU and beats 0
to 17 of the CTU have been accepted; it does not wait for the halves of the
source buffer to swap. A configuration that the core has loaded before then
applies to the whole CTU, and one loaded at the same edge or later applies
from the next. Every CTU is built and scored with one configuration, and its
lambda is ``LAMBDA[qp]`` of that configuration.

``CORE_CFG_NEEDED`` rises with a core reset and stays high until the core has
loaded a configuration. While it is high, ``src_ready`` is low. The AHB side
sees it through a synchronizer and, when a commit has completed since the last
AHB reset, repeats the last commit: it raises the request again without
copying, so the core reloads the crossing set as it stands. The repeat may
happen once more than needed, which reloads the same values. After power-up,
or after an AHB reset followed by a core reset, software must commit before
the core takes source samples.

``CORE_IN_RESET`` is the core reset seen through a synchronizer.
``CORE_IN_RESET`` and ``CORE_CFG_NEEDED`` read 1 in every ``STATUS`` read
whose address phase ends at least 6 ``core_clk`` cycles plus 3 ``ahb_clk``
cycles after ``core_rst_n`` falls, and ``CORE_IN_RESET`` reads 0 from the
same time after the pin rises.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - every core-domain register but the configuration copy: tiles, source
       and JND buffers' state, the selector, the above-row requests and the
       acknowledge
     - SRAM contents, the crossing set, every AHB-domain register, and the
       core's configuration copy, which ``CORE_CFG_NEEDED`` keeps from use
       (``src_ready`` low) until the repeated commit reloads it
   * - ``ahb_rst_n``
     - 4 ``ahb_clk`` cycles
     - the software registers, ``COMMIT_PENDING``, the request and the ERROR
       response
     - the crossing set, the core's copy and all core-domain state, and the
       acknowledge synchronizer, which follows the core's acknowledge. The
       core keeps running with its copy. ``HANDSHAKE_BUSY`` can read 1 right
       after the reset until the core lowers its acknowledge, and a commit
       written then waits for that.

``core_rst_n`` is synchronized by two flip-flops and then distributed through
registers, so the core leaves reset a fixed number of cycles after the pin
rises. The first cycle in which any core port accepts a transfer is the cycle
in which its ready is first high after reset. A testbench must wait for the
ready, not count cycles. Source samples are taken only after the core has
loaded a configuration.

The AHB slave captures the address phase on the pin ``ahb_rst_n`` directly, so
a transfer whose address phase is in the first cycle after the release is
taken. Its registers, the commit logic and the request are reset by a copy of
``ahb_rst_n`` through a two-stage synchronizer. This keeps an assertion of
``ahb_rst_n`` close to a clock edge from resetting some bits of a register and
not others, or from copying part of a set into the crossing set. A data phase
waits (``ahb_hreadyout`` low) while that copy is still asserted, which gives
the wait states of the case table under "AHB-Lite". ``ahb_hreadyout`` is a
register, so it goes high at the first edge of ``ahb_clk`` with the pin low,
not as the pin falls.

The ERROR response takes its reset from the pin as well. Its registers are
cleared at every rising edge of ``ahb_clk`` at which ``ahb_rst_n`` is low, as
the address-phase registers are, and ``ahb_hresp`` is gated by the pin (see
the case table under "AHB-Lite"). The synchronized copy cannot serve here
because the synchronizer has no reset of its own, and its output follows the
pin two edges late in both directions. Masked by that copy, ``ahb_hresp``
could show ERROR for up to two cycles after the pin is asserted, at power-up
as well as in mid-response.

The AHB master and the interconnect are reset by the same ``ahb_rst_n`` as the
slave, and the bus protocol is not defined while the pin is low. A master that
kept running could see a broken response. If the pin falls in the second ERROR
cycle, ``ahb_hresp`` drops at once while ``ahb_hreadyout`` stays high, so the
first ERROR cycle is followed by HREADY high with HRESP OKAY.

Count the rising edges of ``core_clk`` from the first one at which the
synchronizer takes the low ``core_rst_n`` (the first edge after the fall, or
the second when the fall comes too close to it). Every ready can still accept
a transfer up to the 5th edge and is low from then on. Every above-row write
accepted up to then is written. An above-row read accepted at the 4th or 5th
edge returns no data, and neither does one held by a collision at the 3rd.
Candidate and source beats accepted up to the 5th edge are discarded with the
blocks in flight.

A core reset alone in mid-traffic discards every block in flight: no decision
is given for a block whose candidates were not all accepted before the reset.
The selector is reset at the 6th edge, so a decision that would be presented
after the 5th edge is not given either, even for a block whose candidates
were all accepted.
The sender, the candidate sources and the decision consumer share
``core_rst_n`` and restart with it. An AHB access during a core reset behaves
as at any other time, and ``STATUS`` reads ``CORE_IN_RESET`` and
``CORE_CFG_NEEDED``. A commit written during a core reset is copied into the
crossing set at once when no handshake is busy, and its request waits for the
core. When an earlier commit is being repeated, that handshake stays busy
until the core leaves reset, so the new commit stays pending behind it (and
parameter writes have no effect) until the repeat completes.

In shift mode (``scan_mode`` high) both synchronized resets are held inactive.

Tile ports
----------

The tile's ports are those of one candidate link plus the broadcast, credit
and cost ports that face the spine. Every input is registered at the edge and
every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous, active low, driven by a register in the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, K, K
     - scan; ``scan_out`` driven low until the chains are stitched
   * - ``cand_valid``, ``cand_ready``, ``cand_first``, ``cand_samples``,
       ``cand_rate``, ``cand_mode``, ``cand_empty``
     - as the top's
     - as the top's
     - candidate link, north edge
   * - ``bcast_valid``
     - in
     - 1
     - a broadcast beat
   * - ``bcast_first``
     - in
     - 1
     - first beat of a block's round
   * - ``bcast_samples``
     - in
     - 10 x LANES
     - source samples, lanes as the candidate's
   * - ``bcast_jnd``
     - in
     - 8 x LANES
     - thresholds, lane ``j`` in bits ``8j+7:8j``
   * - ``bcast_lambda``
     - in
     - 24
     - lambda of the block's CTU, valid with every beat
   * - ``bcast_credit``
     - out
     - 1
     - one cycle for each FIFO entry freed
   * - ``cost_valid``
     - out
     - 1
     - one cycle for each candidate
   * - ``cost_value``
     - out
     - 32
     - the candidate's cost
   * - ``cost_mode``
     - out
     - 6
     - its ``cand_mode``
   * - ``cost_empty``
     - out
     - 1
     - its ``cand_empty``

The broadcast sends a beat only when every tile has a credit. A tile starts
from reset with ``BCAST_DEPTH`` credits, pairs each accepted candidate beat
with the oldest FIFO beat, and returns one credit for each FIFO beat that it
pairs. Costs leave each tile in the order of its candidates.

Speed grades
------------

Release 2.0 runs the core clock faster than releases 1.x. The external
delays at the ports keep their figures in picoseconds (see
:doc:`specification`, "Release 2.0"), so the budget that each port leaves to
the engine shrinks by the whole change of period. The figures that differ
between the grades are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Releases 1.x
     - Release 2.0
   * - ``core_clk``
     - 1.125 GHz (0.888 ns)
     - 1.25 GHz (0.800 ns)
   * - budget left to the engine after the 27 ps setup uncertainty:
       candidate links, source link, above-row ports, decision output,
       and every port without a figure of its own (``core_rst_n``,
       ``scan_en``)
     - 461, 506, 381, 416 and 506 ps
     - 373, 418, 293, 328 and 418 ps
   * - setup of the scan data ports in function mode
     - 506 ps, as a port without a figure of its own
     - not timed, because ``scan_en`` is low (shift mode times it)
   * - bound of the reset and configuration crossings
     - 0.888 ns
     - 0.800 ns
   * - power at the virus load, TT, tile and engine
     - 10.7 mW and 178 mW
     - 11.8 mW and 197 mW
   * - SRAM power for the drop, 256x32 and 256x128
     - 2 mW and 5 mW
     - 2.22 mW and 5.56 mW

Every other figure on this page, the AHB clock and the reset lengths
included, is the same in both grades.
