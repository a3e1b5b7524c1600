Physical design
===============

The engine is laid out as two levels. Eight copies of the evaluator tile
``mde_tile`` are hardened once and placed as macros in the top ``mde_top``,
which holds the 15 SRAMs and the shared logic in a spine between two rows of
tiles. The scripts are in ``flow/`` and the constraints in ``constraints/``.

Size
----

The first synthesis of each level set the floorplan. The counts are from the
synthesis reports (``make count``) of the flow's first run.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area
     - Estimate
   * - ``mde_tile`` at 16 lanes
     - 16,365
     - 5,003
     - 2,890 um2
     - 25,000 cells
   * - ``mde_tile`` at 8 lanes
     - about 10,400
     - about 2,680
     -
     -
   * - ``mde_top``, its own logic
     - 46,496
     - 11,915
     - 6,479 um2 (and 10,533 um2 of SRAM)
     - 17,000 cells
   * - engine, eight tiles and the top
     - 177,416
     -
     -
     - 217,000 cells

``LANES`` is 16, the legal value nearest 25,000 cells a tile. The 8-lane count
comes from a unit synthesis of the tile alone with relaxed constraints, so it
is an estimate. At 16 lanes the tile is 35% under its estimate, because the
datapath maps to compact full-adder trees. The top's own logic is 2.7 times
its estimate: the configuration is held three times (software registers,
crossing set and the core's copy, 4,800 registers in all with their hold
multiplexers), and the JND builder keeps three CTU lines of samples (1,920
registers). The engine as a whole is 18% under 217,000 cells. Nothing was
added or removed to move these figures. The top stays within sign-off's bound
of 1.5 times its planned 34,000 cells.

Tile
----

Release 1.2 sizes the tile from the routed tile of release 1.1, with the
spare cells added. In run 19 that tile held 3,236 um2 of cells at 57.8%, on
rows of 5,644 um2 of which sign-off counts 0.8% as taken (5,599 um2). The 8
spare clusters add 21.8 um2, which in release 1.1's outline of 253 rows
would put the tile at 58.2%, above the band of 57% to 58%. The outline
follows from these figures:

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - cells after synthesis, gates included
     - 2,426 um2
   * - scan flops in place of plain ones, 5,003 flops
     - +365 um2
   * - scan netlist
     - 2,791 um2
   * - growth in repair, clock tree and the gates' subtrees, 15.9% as
       measured in run 19 (3,236 / 2,791 um2)
     - 3,236 um2
   * - spare cells, 8 clusters of 2.726 um2
     - +21.8 um2
   * - routed tile with its spares
     - 3,258 um2
   * - free row area for 57.5% utilization, the middle of the 57% to 58% band
     - 5,666 um2
   * - rows, of which sign-off counts 0.8% as taken
     - 5,711 um2
   * - width, 17 columns of 4.86 um (16 lanes and the control logic) and a
       core margin of 0.54 um a side
     - 83.70 um
   * - row height needed over the core width of 82.62 um (5,711 / 82.62)
     - 69.13 um
   * - first outline, 256 rows of 0.27 um (69.12 um) and the same margin
     - 70.20 um
   * - routed tile on 256 rows, run 28
     - 3,222 um2, 56.9%
   * - outline, 255 rows of 0.27 um (68.85 um) and the same margin
     - 69.93 um
   * - routed tile on 255 rows, run 35
     - 3,238 um2, 57.4%

Release 1.0 grew by 10% from the scan netlist to the routed tile, and
release 1.1 by 15.9%, because its clock tree builds a subtree below each of
the 13 gates. Release 1.1's outline had taken 15.3%, which is why run 19
read 57.8% and not 57.5%. Sign-off divides the cell area by the rows' area
less about 0.8%, which it read on both the release 1.0 tile (6,274 of
6,322 um2) and the release 1.1 tile (5,599 of 5,644 um2).

The first outline of 256 rows (83.70 x 70.20 um) came out smaller than
derived. In run 28, release 1.2's first sign-off run, it held 3,222 um2 of
cells on its 5,711 um2 of rows, which sign-off read as 56.9%, below the
band. Leaving out the spares, it had grown by 14.7% from the scan netlist
((3,222 - 22) / 2,791 um2), where run 19 had grown by 15.9%. The growth
follows the rows: on 254 rows (run 32) repair grew the tile to 3,274 um2,
which puts it near 58.3%, and on 255 rows (run 33) to 3,238 um2. The tile
therefore has 255 rows: it is 83.70 x 69.93 um (5,853.1 um2, aspect 1.20),
two rows taller than in release 1.1, and run 35, the sign-off run of
release 1.2, reads it at 57.4% (3,238.4 um2 of cells on 5,688.4 um2 of
core, ``utilisation_pct`` in ``build/signoff/mde_tile/report.json`` of that
run). The utilization is a target that the project's checks report only, so
no check fails on it.

Release 2.0 keeps this outline. Its synthesis area was checked against it:
the rate term change added 41.5 um2 at synthesis (2,440.5 to 2,482.0 um2),
and the routed tile of run 41 read 57.3% in a partial sign-off (3,257.5 um2
of cells on 5,688.4 um2 of core), inside the band of 57% to 58%.

The spares are created in the placement stage, right after global placement
(see "Spare cells and revision pairs" below), so every check of the placed
tile counts them. Sign-off reads the placed tile about 0.4 points below the
routed one, and the spares are about 0.4 points of the tile, so a placed
tile without them would read below the band although its outline was
derived with them.

The lanes run in 16 columns of 4.86 um, eight either side of a middle column
of the same width for the control logic: the rate term, the accumulator, the
cost output and the link controls, whose pins sit at the middle of both
edges. The column width is the M5 strap pitch of the tile's grid, so each
strap pair lies on a column edge, clear of the lanes' pins. A first outline
of 16 columns of 4.86 um with no middle column routed well, but the control
logic pushed the middle lanes' registers up to 1.5 columns aside, where
release 1.0's wider columns had kept them within one.

Global placement takes the registers off their gated clocks and gives them
back afterwards. The placer counts a clock net's wire like a data net's, and
a store entry's gate reaches across all 16 lanes, so it pulled the lanes out
of their columns. Even so, the placer leaves a lane's broadcast FIFO
registers up to 1.3 columns aside, depending on the netlist and the
placer's seed, so after global placement each lane's store registers are
moved as a group until their median stands at the centre of the lane's
column. Legalization and repair follow.

Each gate sits with its registers. The clock tree is built below every gate,
and the gated and ungated registers are balanced against one insertion delay,
so each gate's clock pin is reached earlier than its registers by its subtree,
and its enable has less than a period to arrive. Every enable is a shallow
function of registers of the same clock, so that costs little. The gating
checks of every gate are timed with the other paths in both modes at SS and
FF, and the integration guide lists them as their own group. The gates are
clock cells for the drop limit at clock buffers and gates.

The 16 lanes run as columns from the broadcast edge (south) to the candidate
edge (north). The pins of lane ``j`` sit at the centre of its column on both
edges (column ``j`` for lanes 0 to 7, column ``j + 1`` for lanes 8 to 15), its ten candidate bits on the north edge and its ten source and eight
threshold bits on the south edge. Link controls, rate and mode are at the
middle of the north edge; cost, credit, lambda, clock, reset and scan at the
middle of the south edge.

The tile routes on M1 to M6, and its grid is given under "Power integrity"
below. A third of the M6 tracks is left to the top by a routing capacity cut
of half on M6 for the tile's own signals, on top of the supply straps.

.. image:: images/mde_tile.png
   :width: 480
   :alt: Routed tile of run 47, candidate edge at the top

The picture is the routed tile of run 47, drawn by the flow and made smaller
by ``make doc-pictures``, which also draws the top's picture in the README.

Top
---

The die is four tiles and three channels across, and up two tile rows, a
spine of 110.16 um and an edge row of 2.7 um along the north and south
edges. The channel is the narrowest of at least 5.4 um that puts the tile
pitch on a multiple of 0.432 um, the common step of the 0.054 um sites and
the 0.048 um M5 tracks, because the router reaches a tile's pins only where
they lie on the top's tracks. The floorplan script derives the die from the
tile's abstract, so the top of release 1.2 follows the taller tile:

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - tile pitch
     - the first multiple of 0.432 um from 83.70 + 5.4 = 89.10 um,
       207 x 0.432 um
     - 89.424 um
   * - channel
     - 89.424 - 83.70 um
     - 5.724 um
   * - width
     - 4 x 83.70 + 3 x 5.724 um
     - 351.97 um
   * - height
     - 2 x 69.93 + 110.16 + 2 x 2.7 um
     - 255.42 um
   * - area
     - 351.97 x 255.42 um, limit 96,700 um2
     - 89,901 um2

The tile keeps its width, so the channels and the width are those of release
1.1, and the die is 1.08 um taller than release 1.1's 351.97 x 254.34 um.
Run 35, the sign-off run of release 1.2, read the die at 351.97 x 255.42 um
(89,901 um2), which holds 9,345 um2 of cells and 57,359 um2 of macros at a
utilization of 74.4% (``build/signoff/mde_top/report.json``). Run 28, on the
first outline of 256-row tiles, had read 351.97 x 255.96 um (90,091 um2).
Release 1.0's tile pitch of 92.88 um met the step with channels of 5.4 um.

The north row is placed R0 and the south row MX, so every tile's candidate edge faces the die edge and its broadcast and
cost edge faces the spine. The edge rows hold the candidate links' port
buffers, each straight between its port and its tile pin, so that every
candidate port is buffered at the top and every link has wire to extract.
Standard-cell rows fill the spine and the edge rows, and stop one row short
of each tile.

The spine's SRAMs are upright and ordered by data flow. The three above-row
SRAMs sit at the west end near their ports. The ten source SRAMs (bank 0 above
bank 1, five columns) and the two JND SRAMs sit either side of the die's
centre line, which is the broadcast root between tile columns 1 and 2. Those
west of it are mirrored (MY), so that every pin edge faces the root.

Source, decision and above-row ports, ``core_clk``, ``core_rst_n`` and the
scan ports are on the west edge, the AHB ports on the east edge. Each
candidate pin sits on the die edge straight above or below its tile pin.
The first stages of both reset synchronizers are fixed beside their pins,
because a reset's bound of one core period counts from the port's input delay
at the mean clock arrival.

Clock tree and repairs
~~~~~~~~~~~~~~~~~~~~~~

The top builds its register tree, with a subtree below each of its 154 gates,
and a separate tree for the eight tiles, then delays the earlier of the two
until the tiles' registers, clocked through the tile's own tree of 173 to
186 ps, meet the top's. The steps are about 24 ps apart, and a last small
buffer delays the tiles where the steps left them early, so that the tiles
are clocked 0 to 14 ps after the top's registers. Tiles clocked early left the
scan inputs of the far tiles short, whose wires cross the die from the west
edge.

In release 2.0 both levels build their trees from SLVT buffers, because the
core reset's bound into its synchronizer holds the mean clock arrival at SS
under about 399 ps at 0.800 ns, where release 1.3's tree inserted 400 to
440 ps (:doc:`specification`, "Clock trees" under "Release 2.0"). At the
first clock tree on release 1.3's RTL the SLVT buffers took the clock at the
tiles' pins from 262 to 230 ps. The top's 154 clock gates are built in SLVT
as well: with RVT gates under the SLVT tree, gated registers came about
50 ps later than free ones at SS and 30 ps earlier at FF (run 45), and hold
repair paid for the spread on the above-row inputs. The top's clock tree
stage looks for buffers of the register tree's first two levels over the
source and JND SRAMs, which draw about 46 mW at 1.25 GHz, and moves each to
the channel beside the block, above or below it in the same column, with the
largest size. It prints a line for each buffer that it moves. The tiles'
tree is left as built: its first branch stands in the gap between the source
SRAM columns, and both moves of it tried (runs 42 and 43) broke the clock
slew limit. The repair rounds split leaf clock nets alone, because a split
higher up clocks a whole branch later and lifts the mean arrival that the
core reset's bound counts.

The top's registers are balanced 12 ps ahead of the tiles' registers. The
core reset's bound gains from every picosecond that the top's mean arrival
loses, while flat timing counts the port budgets from a mean that the tiles'
40,720 registers dominate, so a larger lead leaves the top's input
registers short in flat timing (run 45, 24 ps ahead: -21.9 ps on the above
row). A gate whose registers take a port path is clocked at most one buffer
after its branch: three put the JND builder's line registers 57 ps after the
mean at SS in run 45, over the port skew limit of 40 ps.

One gate has a deliberate skew: the selector's row-best gate is clocked one
buffer after its branch, because the compare tree from the tiles' finished
bests into it takes most of the period, while the block best after it has
over 90 ps to spare.

A gate's clock pin is reached about 160 ps before the registers behind it,
and ideal clocks hide that during placement, so the top's placement clocks
every gate's pin 150 ps early. Global placement holds the registers off
their gated clocks (see the tile above), which leaves each gate placed by
its enable alone: in release 1.2's first builds the placer put the JND
builder's 48 line gates beside their decode logic, and the clock tree stage
then moved each gate about 110 um west to the centre of its 40 registers,
which lie across the whole line buffer. Their enables, which start at the
source ports on the west edge, then crossed the builder twice and missed by
up to 110 ps. The placement stage therefore places twice: after the first
pass it fixes each gate at the centre of its registers, and the second pass
places the decode logic, the write counters with it, against the gates where
they stay. In run 35 the line gates' enables keep about 75 ps after routing,
and the line registers are clocked within 21 ps of the mean.

The clock tree stage still clocks a gate one buffer later at a time, up to
three buffers, when its enable has under 60 ps left after the first setup
repair or a path into its registers has under 15 ps, as long as every path
out of its registers keeps 70 ps after the step. Routing moves long enables
by up to 45 ps from what the clock tree stage reads, which is why the margin
is that wide. An ECO round (below) that reads under 5 ps of setup at SS then
moves each gate whose enable is still under 5 ps, or whose registers take a
failing path, by one more buffer while the paths out of its registers keep
10 ps. In run 35 neither moved any gate. A moved gate clocks its registers
later too, and those at ports may be only 44.4 ps (5% of the period) from
the mean: run 28, which placed once, moved 46 line gates by three buffers
and missed that limit by 52 ps at SS (recorded in "Release 1.2: spare cells
and a revision register"). In run 35 the worst port register at SS is the
selector's ``u_select.half_q[1][23]$_DFF_P_``, clocked one buffer late by
design, 31.5 ps after the mean of 410.9 ps.

The routed top goes through four ECO rounds. Each upsizes the clock drivers
whose pins come within 3 ps of the 60 ps slew limit at TT, moves the far half
of a clock net's loads to a buffer of its own where the largest driver is not
enough, repairs design rules on the nets whose slew at SS is over 250 ps or
that break a load limit, and then repairs setup and hold. The design-rule
repair sees those nets alone. Run on the whole routed top it buffered every
net into or over the tiles for sharper edges, which no limit asks for, and
took setup from -15 to -92 ps. The 250 ps threshold is 78% of the 320 ps
limit, because sign-off's extraction read one 343 um net 40 to 50% slower
than the flow. Every signal net routed over 150 um is repaired as well,
because on one 306 um net from an inverter the flow read 186 ps where
sign-off read 820 ps (run 18). The last round repairs the inputs into the tiles against
20 ps more delay and the core clock's outputs against 35 ps more hold,
because flat timing counts the port budgets from the mean arrival over every
register, which the tiles' registers, four fifths of the engine's, put later
than the mean that the tiles' views give. At FF flat timing reads the
outputs' hold about 31 ps shorter than the top's own timing: its reference
register, in a tile, is clocked 20 ps later and shares less of the launching
register's tree.

``make clock-buffer-slew`` reports the slew at every clock buffer and gate of
the routed top at TT, by tree level. In run 35 the worst was 56.0 ps at a
level-2 buffer (``clkbuf_2_0__f__13234_``), 53.3 ps at a gate
(``u_select.g_tile_best[0].u_done_gate.u_icg``), 48.8 ps at a leaf buffer
(``clkbuf_leaf_9__13230_``) and 42.5 ps at the 14 level-4 buffers
(``clkbuf_4_5__f_core_clk``), all within the 60 ps that the specification
allows. Release 1.0's worst net, into ``clkbuf_4_10__f_core_clk`` at 62.5 ps,
has no counterpart in the trees since release 1.1. The report is written to
``build/mde_top/reports/clock_buffer_slew.txt``.

Spare cells and revision pairs
------------------------------

The spare clusters and the revision tie pairs of the specification
("Revision register and spare cells") are laid out by
``flow/lib/spares.tcl``. The placement scripts of both levels call it right
after global placement, once the registers are back on their gated clocks,
and before the scan chains are stitched. Detailed placement then moves the
clusters and the other cells onto free, legal sites.

For each cluster the script takes the registers of its unit or region at
their positions after global placement, splits them into as many groups as
the unit has clusters, and puts the cluster's 23 cells close together beside
a register near the middle of its group. In the tile it first chooses the
quarters of each region's two clusters so that each quarter holds two and
the clusters cover as many of their regions' registers as they can. In the
top every cluster's place lies on a row, and the channels between tiles
have none, so no cluster lands in a channel. The script prints a line for each cluster with its unit, register
count, position and distance as it runs.

The script connects each spare flop's clock to the free-running root net of
its domain, its D to the cluster's tie net, its scan enable to the scan
enable net and its scan input to its own output, as for every flop before
stitching. The clock tree builder then takes it as an ungated register of
that domain, and the stitching puts it on a chain of its domain by location.
In run 35 the tile holds 5,019 flops with its 16 spares on 16 chains of 309
to 314 flops, and the top 8,696 core and 3,267 AHB flops on 23 and 9
chains, 378 and 363 flops on average.

For each of the 16 revision tie pairs in ``cfg_ahb`` the script finds the
load of the connected output at its position after global placement, puts
the two tie cells side by side in one row next to it, and fixes them. It
then moves the load onto the free sites nearest the pair and fixes it as
well, so that neither legalization nor the repairs after placement can move
it away from the tie's pin. It then adds routing obstructions on M1 and M2
over the pair's footprint, with a window over the ``H`` and ``L`` pins just
large enough for each pin's via to M3. The router reaches the connected pin
through its window and runs no other net over the pair, and the other pin
keeps its window free for the wire that flips the bit. The connected net is
kept (dont_touch) with the two cells and the load.

Checks
~~~~~~

``make own-checks`` runs the spare-cell check on the final layout of each
level. It writes the spare-cell report, with every cluster's unit, centre
and distance and every pair's position, load and distance to the load, and
ends with a line for each rule. A rule that it cannot judge, for a missing
file, cell or section, fails.

.. list-table::
   :header-rows: 1

   * - Rule
     - Fails when
   * - clusters
     - a cluster is missing, or does not hold exactly its 23 cells of the
       right masters
   * - distance
     - a cluster's centre lies farther than its stated distance from the
       nearest register of its unit, or a cluster of the top lies in a
       channel between tiles
   * - ties
     - an input of a spare cell other than a flop's clock, scan enable and
       scan input is off the cluster's tie net
   * - scan
     - a spare flop is on no scan chain
   * - clock
     - a spare flop's clock, traced back to its port, passes a clock gate
       or comes from the other clock
   * - kept
     - a spare cell was removed or resized, or a cell was added under the
       ``spare_`` prefix, after placement
   * - pairs
     - the two cells of a pair do not abut or are not fixed, their M1 and
       M2 obstructions or pin windows are missing, another net has a wire
       or via on M1 or M2 over them, or the connected output drives no
       input of the read multiplexer
   * - tie cells
     - a tie cell stands outside a ``revision_bit`` wrapper and a spare
       cluster

``make own-faults`` plants one fault for each rule in a copy of the final
layout and expects the check to fail on that rule. The positions, distances
and loads of the release run are in the integration guide, section
"Revision and spare cells".

ECO rehearsal
~~~~~~~~~~~~~

``make eco-rehearsal`` flips a revision bit by metal alone on a copy of the
routed top in ``build/rehearsal/``, and never writes into ``build/mde_top``.
``flow/mde_top/rehearsal.tcl`` moves the net of ``MINOR`` bit 0 from the low
output of its pair to the high one, which makes ``MINOR`` read 3, removes
that net's wires and routes it again, with global and detailed routing of
that net alone. The new layout is merged into GDS as the top's final layout
is, and judged by sign-off's frozen check, which holds the base layers
(every cell in its place) against the routed top, and by DRC and LVS. The
target fails unless all three pass. It prints the verdict, the frozen
check's figures and its own count of changed nets and wire segments, which
for the release run are in the tables of its run record.

``make spare-cells-eco`` runs the spare-cell check of a changed top on the
rehearsal's flipped top, with the rules above and one more: every spare that
the change uses must be named in its spare map. The flip uses no spare, so
the map holds its header alone until a change of release 2.0 connects
spares. ``make spare-faults-eco`` plants a case for each rule of the map
check and expects it to fail.

Release 1.3: ERROR response by metal
-------------------------------------

Release 1.3 added the AHB ERROR response of the interface specification
("AHB-Lite") to the routed top of release 1.2 with metal and vias alone. It
was built from commit ``444f63e``, whose ``make eco`` checked that both
routed DEFs of the build equalled run 35's and then ran a change script on
the routed top of release 1.2. The script wrote the changed top apart from
the base and never changed the base. Release 2.0 holds the same response in
its RTL, so the tree no longer carries the script, and what follows records
how release 1.3 was made.

The script found every net that it needed by query. The address bits were
the outputs of the input buffers of ``ahb_haddr[11:2]``. The transfer-taken
term was the output of the three-input AND of the buffered ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]``, and its inverse was taken from the
inverter that it drove. The synchronized reset was found from the second
stage of ``u_cfg_ahb.u_rst_sync``, and the reset pin was the buffered
``ahb_rst_n`` ahead of its repair buffers, because it reached ``ahb_hresp``
through two gates within the AHB budgets. The old D net of
``u_cfg_ahb.ahb_hreadyout`` and the tie that drove the ``ahb_hresp`` buffer
were found from those cells.

Each gate of the change was a line of a table in the script, with its
output net, its kind and its inputs. The script gave each gate the free
spare of its kind nearest the drivers of its inputs, from the ``east_0``,
``cfg_ahb_2``, ``cfg_ahb_1`` and ``cfg_ahb_0`` clusters only. A spare was
free while its inputs sat on its cluster's tie net. The two state flops were
the free spare flops nearest the ``ahb_hreadyout`` register, which sat on the
same free-running ``ahb_clk`` leaf. The script then moved the D pins of the
state flops and of ``ahb_hreadyout`` and the input of the ``ahb_hresp``
buffer onto the new nets, and moved revision bit 0 from its low tie to its
high tie. The tie that drove ``ahb_hresp`` stayed in place without a load.

The script removed the wires of the touched nets only, routed them again
with global and detailed routing, failed on any router violation on them,
and wrote a map of the spares that it used, which the spare-cell check of
the changed top read. No cell was added, removed, moved or resized.

The map below is from run 39, which made the change on release 1.2 rebuilt
to run 35's routed top. The address bits are written as the word address
``w = ahb_haddr[11:2]``, and the state bits as ``s1`` and ``s0`` (idle 00,
pending 01, first 11, second 10).

.. list-table::
   :header-rows: 1

   * - Net
     - Function
     - Spare
   * - ``error_low_n``
     - not (``w[2]`` or ``w[1]`` and ``w[0]``)
     - ``spare_cfg_ahb_1_aoi0``
   * - ``error_page_n``
     - not (``w[6]`` and ``w[4]``)
     - ``spare_east_0_nand1``
   * - ``error_page_high``
     - ``w[6]`` and ``w[4]`` and (``w[2]`` or ``w[1]`` and ``w[0]``)
     - ``spare_east_0_nor1``
   * - ``error_jnd_n``
     - not (``w[6]`` and (``w[5]`` or ``w[3]``))
     - ``spare_east_0_aoi1``
   * - ``error_top_n``
     - not (``w[9]`` or ``w[8]``)
     - ``spare_east_0_nor0``
   * - ``error_outer``
     - ``w[9]`` or ``w[8]`` or ``w[6]`` and (``w[5]`` or ``w[3]``)
     - ``spare_east_0_nand3``
   * - ``error_inner_n``
     - not (``w[7]`` or ``error_page_high``)
     - ``spare_east_0_nor3``
   * - ``error_outer_n``
     - inverse of ``error_outer``
     - ``spare_east_0_inv3``
   * - ``error_taken``
     - an unmapped transfer is taken
     - ``spare_east_0_aoi0``
   * - ``error_state0``, ``error_state1``
     - ``s0``, ``s1``
     - ``spare_east_0_inv0``, ``spare_east_0_inv2``
   * - ``error_go_n``, ``error_go``
     - an ERROR starts or leaves pending (``error_taken`` in idle or second,
       or pending)
     - ``spare_cfg_ahb_2_aoi0``, ``spare_cfg_ahb_2_inv1``
   * - ``error_pin_n``
     - ``ahb_rst_n`` asserted
     - ``spare_cfg_ahb_2_inv0``
   * - ``error_next0``
     - next ``s0``
     - ``spare_cfg_ahb_2_nor2``
   * - ``error_release_n``
     - not (pin and synchronized reset both released)
     - ``spare_east_0_nand2``
   * - ``error_hold_n``, ``error_next1``
     - next ``s1``
     - ``spare_cfg_ahb_2_aoi1``, ``spare_cfg_ahb_2_nor0``
   * - ``error_hresp_n``, ``error_hresp``
     - ``s1`` gated by the pin, to the ``ahb_hresp`` buffer
     - ``spare_cfg_ahb_2_nand3``, ``spare_cfg_ahb_2_inv2``
   * - ``error_ready_n``, ``error_ready``
     - the old D of ``ahb_hreadyout``, forced low when the next state is first
     - ``spare_east_0_oai0``, ``spare_east_0_inv1``
   * - ``error_state0_n``, ``error_state1_n``
     - the state flops, read on their QN
     - ``spare_east_0_dff1``, ``spare_east_0_dff0``

Power integrity
---------------

Supply comes from flip-chip bumps at a 50 um pitch, VDD and VSS alternating
as a checkerboard, each landing 16 um square on M9. The top carries the
supply from the bumps down to its own cells, its SRAMs and the M6 supply pins
of the tiles, and each tile carries it from those pins to its cells. Both
levels are signed off for static drop at 0.7 V on a power-virus load.

Virus load
~~~~~~~~~~

The power and drop of both levels come from the testbench's ``workload`` test
on the routed netlist, in function mode at the typical corner with
``core_clk`` at 0.888 ns. The test commits a configuration with every JND
constant zero, so every threshold is zero and every residual is squared. It
then sends CTUs of full-scale random source and prediction samples with no
empty candidate slot and no stall, so every tile evaluates a candidate in
every cycle. The read half of the source and JND buffers is read in every
cycle and the fill half written once every four cycles, which is the most
the data flow allows, and the above-row port offers a read and a write to
the three above-row SRAMs in every cycle. The activity comes from a
simulation without cell delays, so glitch power is left out.

The tile is analysed alone. In the top each tile copy counts with the power
of the tile's own run, and each SRAM with what its model draws plus a fixed
addition, as follows.

SRAM power
~~~~~~~~~~

The drop analysis counts each 256x128 SRAM at 5 mW and each 256x32 at 2 mW.
The SRAM models already draw more than 3 mW each at 1.125 GHz, so the top's
sign-off configuration adds 2.0 mW to each 256x128 to reach its figure. A
256x32 cannot be brought down to 2 mW, so the source buffer is analysed
pessimistic by the difference, which the SRAM table below gives. The SRAM
models are typical-only and their layouts are empty, so every SRAM power and
every drop near an SRAM is an estimate.

Budget
~~~~~~

The specification allows a static drop of 3% of 0.7 V at 1.25 times the
virus load, and 2% at clock buffers and gates. Static drop is linear in
current at a fixed supply, so these are 2.4% and 1.6% at the virus load,
which is what both levels are analysed at. The drops of the two levels add
on every tile copy, and the budget is shared as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - All instances
     - Clock buffers and gates
     - Tile supply pins
   * - top (bumps to its cells and the tiles' pins)
     - 1.5%
     - 1.0%
     - 1.0%
   * - tile (its pins to its cells)
     - 0.9%
     - 0.6%
     -
   * - sum on every tile copy
     - 2.4%
     - 1.6%
     -

The sign-off checks each level's share of all instances (``ir_drop_pct`` in
``signoff/mde_tile.limits.toml`` and ``signoff/mde_top.limits.toml``). The
clock cell shares and the sums on every tile copy are checked by
``make ir-sum``, which finds the clock cells by tracing each clock port
through buffers, inverters and clock gates in the signed-off netlist.

Tile grid
~~~~~~~~~

The tile's grid is built by ``flow/mde_tile/pdn.tcl``. Its supply pins are
the M6 straps, 18 pin shapes a net, which the top's M7 straps land on.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width, pitch
   * - M6
     - 0.288 um pairs, 0.096 um apart, every 5.4 um, with four more pairs
       half a pitch between them from 41 um up, where release 1.0 placed the
       squarers and adder trees and the current is highest
   * - M5
     - 0.12 um pairs, 0.072 um apart, every 4.86 um, one pair on each column
       edge
   * - M2, M1
     - 0.018 um rails on every row

Top grid
~~~~~~~~

The top's grid is built by ``flow/mde_top/pdn.tcl``. ASAP7's odd layers above
M2 run vertically and its even layers horizontally, so the grid alternates
down the stack.

.. list-table::
   :header-rows: 1

   * - Layer
     - Where
     - Width, pitch
   * - M9, M8
     - whole die, under the bumps, M8 also over the tiles
     - 1.9 um, each net every 6 um, so every landing covers at least two
       straps of its own net
   * - M7
     - whole die, across the tiles' M6 supply pins
     - 0.544 um, each net every 2.7 um
   * - M6
     - spine
     - 0.288 um, each net every 5.4 um, the two nets 2.7 um apart
   * - M6
     - edge rows
     - one 0.288 um pair along each edge row
   * - M5
     - spine and edge rows
     - 0.12 um pairs every 2.484 um
   * - M5 macro grid
     - over each SRAM's M4 supply pins, joined to the spine's M6
     - 0.12 um, 2.16 um
   * - M2, M1
     - spine and edge rows
     - 0.018 um rails

The M5 pitch of 2.484 um is a 36th of the tile pitch of 89.424 um, so the
edge row of every tile sees the same straps. While the grid is drawn, the
tiles and a 0.3 um column over every candidate pin are blocked on M5 (the
tiles on M6 too), so that no strap lands on a tile and every candidate link
stays straight. The rule deck caps M8 and M9 at 2.0 um wide with 1.0 um
spacing and M7 at 0.64 um, so these layers are near their densest, and the
vias above M6 are spaced as the deck requires.

A bump's landing shorts every M9 strap under it over its 16 um, so the
sign-off analysis feeds each strap under a landing at points 2 um apart
along that length. ``scripts/bumps.py`` writes these points from the routed
layout into ``[power]`` of ``signoff/mde_top.toml`` (328 for VDD and 368 for
VSS, from 18 and 17 bumps). If you move the bumps or the M9 straps, rerun it.

Fixes
~~~~~

The first full sign-off of the top (run 4, recorded in "First full sign-off
of the top") missed the top's share on both nets. Its M8 and M9 straps repeated every
10 um for each net, so a 16 um landing covered one or two straps of its net,
and the VSS bumps fell on one strap each (51 feed points against 108 for
VDD). The worst drop was at the pins of the south-west tiles. Run 5 had M8
and M9 at each net every 6 um and M7 every 5.4 um, but the edge rows' M5
straps at a 5.4 um pitch fell into the candidate pin groups of tiles 2 and 3,
whose fences let no strap through, so those rows hung on their rails. Run 6
put the M5 pairs at 2.58 um between the pin groups and M7 at each net every
2.7 um ("Edge rows, a denser upper grid and the second sign-off of the top",
section "Run 5").

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
     - Run 6
     - Limit
   * - top, all instances, VDD / VSS
     - 2.50% / 4.19%
     - 3.75% / 2.29%
     - 0.78% / 0.85%
     - 1.5%
   * - top, clock cells, VDD / VSS
     - 2.50% / 3.42%
     - 1.36% / 1.11%
     - 0.78% / 0.85%
     - 1.0%
   * - summed on the tiles, VSS
     - 4.54%
     - 1.40%
     - 1.20%
     - 2.4%
   * - worst place
     - pins of the south-west tiles
     - east halves of the edge rows
     - pins of ``u_tile6``
     -

.. image:: images/ir_before_top_VDD.png
   :width: 340
   :alt: Static drop of the top on VDD in run 4

.. image:: images/ir_before_top_VSS.png
   :width: 340
   :alt: Static drop of the top on VSS in run 4

Results
~~~~~~~

The tables below are exactly what ``make power-report``
(``scripts/power_report.py``) prints from ``build/signoff/mde_tile`` and
``build/signoff/mde_top``. When this guide was written those folders held the
sign-off of both levels in run 53, the sign-off run of release 2.0.1 (commit
``ee6b108``, tile DEF ``dd97db99``, top DEF ``e27dadf2``), in which both
levels passed every check. The title of each table names the folder and routed
DEF it came from. After a new sign-off run, paste the new output in place of
these tables and name the runs here. The clock cells are those that ``make
ir-sum`` finds, and the summed drop of a copy adds the drop at its supply pins
in the top to the tile's worst cell, or worst clock cell, in the tile's own
run.

.. list-table:: Power in mW, test=workload,seed=1,period_ns=0.8, mode func, corner TT (build/signoff/mde_tile, DEF dd97db99; build/signoff/mde_top, DEF e27dadf2)
   :header-rows: 1

   * - Group
     - ``mde_tile``
     - ``mde_top``
   * - logic, sequential and combinational
     - 7.38
     - 21.85
   * - clock network
     - 1.26
     - 4.46
   * - SRAMs, as analysed
     -
     - 63.65
   * - tiles, 8 copies
     -
     - 69.11
   * - total
     - 8.64
     - 159.07

.. list-table:: SRAM power in mW (build/signoff/mde_top, DEF e27dadf2)
   :header-rows: 1

   * - Macro
     - Count
     - Figure, each
     - Model draws, each
     - Added, each
     - Analysed, each
     - Analysed, all
     - Over the figures
   * - ``fakeram7_256x32``
     - 10
     - 2.22
     - 3.51 to 3.53
     - 0.00
     - 3.51 to 3.53
     - 35.16
     - +12.96
   * - ``fakeram_256x128``
     - 5
     - 5.56
     - 3.53 to 3.68
     - 2.10
     - 5.63 to 5.78
     - 28.49
     - +0.69

.. list-table:: Sign-off checks (build/signoff/mde_tile, DEF dd97db99; build/signoff/mde_top, DEF e27dadf2)
   :header-rows: 1

   * - Check
     - ``mde_tile``
     - ``mde_top``
   * - grid
     - pass, 7 of 7 items
     - pass, 7 of 7 items
   * - power
     - pass, 3 of 3 items
     - pass, 4 of 4 items
   * - ir
     - pass, 2 of 2 items
     - pass, 2 of 2 items

.. list-table:: Static drop of each level at the virus load (build/signoff/mde_tile, DEF dd97db99; build/signoff/mde_top, DEF e27dadf2)
   :header-rows: 1

   * - Level
     - Net
     - All instances (sign-off)
     - Limit
     - Clock cells
     - Limit
   * - ``mde_tile``
     - VDD
     - 2.23 mV, 0.32% at ``clkbuf_0_core_clk``
     - 0.9%
     - 2.23 mV, 0.32% at ``clkbuf_0_core_clk``
     - 0.6%
   * - ``mde_top``
     - VDD
     - 6.65 mV, 0.95% at ``clkbuf_0_tile_clock``
     - 1.5%
     - 6.65 mV, 0.95% at ``clkbuf_0_tile_clock``
     - 1.0%
   * - ``mde_tile``
     - VSS
     - 2.25 mV, 0.32% at ``clkbuf_0_core_clk``
     - 0.9%
     - 2.25 mV, 0.32% at ``clkbuf_0_core_clk``
     - 0.6%
   * - ``mde_top``
     - VSS
     - 6.70 mV, 0.96% at ``clkbuf_0_core_clk``
     - 1.5%
     - 6.70 mV, 0.96% at ``clkbuf_0_core_clk``
     - 1.0%

.. list-table:: Drop summed on every tile copy in % of 0.7 V (build/signoff/mde_tile, DEF dd97db99; build/signoff/mde_top, DEF e27dadf2)
   :header-rows: 1

   * - Copy
     - VDD pins
     - VDD, all cells
     - VDD, clock cells
     - VSS pins
     - VSS, all cells
     - VSS, clock cells
   * - ``u_tile0``
     - 0.48
     - 0.80
     - 0.80
     - 0.44
     - 0.76
     - 0.76
   * - ``u_tile1``
     - 0.27
     - 0.59
     - 0.59
     - 0.40
     - 0.72
     - 0.72
   * - ``u_tile2``
     - 0.24
     - 0.55
     - 0.55
     - 0.52
     - 0.84
     - 0.84
   * - ``u_tile3``
     - 0.35
     - 0.67
     - 0.67
     - 0.45
     - 0.77
     - 0.77
   * - ``u_tile4``
     - 0.49
     - 0.81
     - 0.81
     - 0.47
     - 0.79
     - 0.79
   * - ``u_tile5``
     - 0.29
     - 0.61
     - 0.61
     - 0.43
     - 0.75
     - 0.75
   * - ``u_tile6``
     - 0.25
     - 0.57
     - 0.57
     - 0.52
     - 0.84
     - 0.84
   * - ``u_tile7``
     - 0.36
     - 0.68
     - 0.68
     - 0.46
     - 0.78
     - 0.78
   * - worst copy
     - 0.49
     - 0.81
     - 0.81
     - 0.52
     - 0.84
     - 0.84
   * - limit
     - 1.0
     - 2.4
     - 1.6
     - 1.0
     - 2.4
     - 1.6

Maps
~~~~

``make ir-maps`` draws the maps of the latest sign-off of both levels with
``scripts/ir_map.py``, and ``make ir-maps-before`` the run 4 maps above while
run 4's folder lasts. Every map uses one colour scale, full red at 2.4% of
0.7 V (the whole budget at the virus load) and above, with the colour bar
drawn beneath it. Each map cell shows the worst drop of the instances in it,
ring 1 marks the worst logic cell and ring 2 the worst clock cell, and the
lines under the bar name both. In the top's maps the tiles and SRAMs are
black, because each shows only as the one point of its supply pins. The
older maps ``ir_before_tile_VSS.png`` and ``ir_after_top_*.png``, which the
run records cite, keep their old scale, full red at 5%.

The maps below are drawn from run 53, release 2.0.1's sign-off. Releases 2.0
and 2.0.1 changed nothing in either grid. The top's worst drop is at the
roots of its clock trees: 0.95% on VDD at the tiles' first buffer
``clkbuf_0_tile_clock``, in the spine, and 0.96% on VSS at the core clock's
root buffer ``clkbuf_0_core_clk``, at the west edge beside the ``core_clk``
pin, within the clock cells' share of 1.0%. The tile's worst cell is its
clock root ``clkbuf_0_core_clk`` on both nets (0.32%).

.. image:: images/ir_final_top_VDD.png
   :width: 340
   :alt: Static drop of the top on VDD

.. image:: images/ir_final_top_VSS.png
   :width: 340
   :alt: Static drop of the top on VSS

.. image:: images/ir_final_tile_VDD.png
   :width: 340
   :alt: Static drop of the tile on VDD

.. image:: images/ir_final_tile_VSS.png
   :width: 340
   :alt: Static drop of the tile on VSS

Clock gating
~~~~~~~~~~~~

``make power-compare`` (``scripts/power_compare.py``) sets the power of
a release against that of the release before it, from the sign-off runs
of both levels. You name the runs before with ``BEFORE_TILE_RUN`` and
``BEFORE_TOP_RUN``, which have no default, and the runs after default to
``build/signoff/mde_tile`` and ``build/signoff/mde_top``. All four runs must
have used the same workload, and each top must have counted its tile copies
with the power of the tile run it is paired with. The script prints three
tables, with the runs and their routed DEFs in each title, as
``make power-report`` does:

.. list-table::
   :header-rows: 1

   * - Table
     - Rows
   * - Power by sign-off's groups
     - clock network, sequential, combinational, macros and total of each
       level, before, after and the change
   * - Gated register groups
     - each group of the specification's gated-groups table, with the
       specification's estimated saving at the virus load as a change, the
       groups of each row of its power table added up, and all groups of
       each level
   * - Register groups left on multiplexers
     - each group of the specification's table of them, for information

Groups are found by instance-name patterns that fit both releases, and the
tile's groups are given for one tile. The columns of the group tables are
the following, each in mW as the power run's ``instances.tsv`` gives it.

.. list-table::
   :header-rows: 1

   * - Column
     - Holds
   * - Flops
     - the registers that the group's patterns match (before / after where
       the counts differ)
   * - flops
     - the power of those registers
   * - gates
     - the group's clock gates
   * - below the gates
     - the clock buffers whose input a gate's output drives, directly or
       through other buffers, traced in the run's routed netlist
   * - other clock buffers
     - the share of every other clock buffer that drives the group's
       registers or gates, in proportion to its loads among them
   * - Before, clock
     - gates, buffers below them and other clock buffers before, which is
       only the share of other buffers for release 1.0
   * - Change
     - everything after less everything before

The script stops with a message, and prints no table, on a group that
matches no register in a run, on an instance that two groups claim, on a
clock gate that belongs to no group, on a gated group without its gate in a
run that has gates, on a register that its group's gates do not clock, and
on runs of different workloads. ``make power-compare-fault`` drops the
candidate skid register from a copy of the tile's power table and expects
the script to stop. Release 1.0 set against itself reads 0.00 in every
change column.

Release 1.0 against release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.1 added the clock gates. The tables below are what
``make power-compare`` printed with run 10's sign-off folders (release 1.0,
commit ``a41b6c0``) as the runs before and
run 19's (release 1.1, commit ``471bc1d``) as the runs after. The titles
name the folders on the machine that ran them.

.. list-table:: Power by sign-off's groups in mW, test=workload,seed=1, mode func, corner TT (before: /var/cache/r10/signoff/mde_tile, DEF 033f1dfc; /var/cache/r10/signoff/mde_top, DEF 67fd8fa5; after: build/signoff/mde_tile, DEF ca55c23c; build/signoff/mde_top, DEF 1527ccb3)
   :header-rows: 1

   * - Group
     - ``mde_tile`` before
     - ``mde_tile`` after
     - ``mde_tile`` change
     - ``mde_top`` before
     - ``mde_top`` after
     - ``mde_top`` change
   * - clock network
     - 2.70
     - 1.06
     - -1.64
     - 6.46
     - 3.51
     - -2.95
   * - sequential
     - 7.80
     - 3.65
     - -4.15
     - 15.19
     - 7.21
     - -7.98
   * - combinational
     - 2.93
     - 2.78
     - -0.14
     - 10.53
     - 11.47
     - +0.94
   * - macros
     - 0.00
     - 0.00
     - +0.00
     - 165.48
     - 118.05
     - -47.43
   * - total
     - 13.42
     - 7.49
     - -5.93
     - 197.66
     - 140.24
     - -57.42

.. list-table:: Gated register groups in mW, each tile and the top's own, test=workload,seed=1, mode func, corner TT (before: /var/cache/r10/signoff/mde_tile, DEF 033f1dfc; /var/cache/r10/signoff/mde_top, DEF 67fd8fa5; after: build/signoff/mde_tile, DEF ca55c23c; build/signoff/mde_top, DEF 1527ccb3)
   :header-rows: 1

   * - Group
     - Unit
     - Flops
     - Before, flops
     - Before, clock
     - After, flops
     - After, gates
     - After, below the gates
     - After, other clock buffers
     - Change
     - Estimate at the virus load
   * - broadcast FIFO store entries
     - ``tile_bcast_fifo``
     - 3168
     - 4.32
     - 1.56
     - 0.41
     - 0.00
     - 0.00
     - 0.02
     - -5.44
     - -4.0
   * - candidate skid register
     - ``tile_cand_skid``
     - 184
     - 0.25
     - 0.09
     - 0.04
     - 0.00
     - 0.00
     - 0.01
     - -0.29
     -
   * - cost output register
     - ``mde_tile``
     - 39
     - 0.05
     - 0.02
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - -0.05
     -
   * - *candidate skid and cost output, each tile*
     -
     - 223
     - 0.30
     - 0.11
     - 0.05
     - 0.00
     - 0.00
     - 0.02
     - -0.34
     - -0.3
   * - **all tile groups, each tile**
     -
     - 3391
     - 4.62
     - 1.67
     - 0.46
     - 0.01
     - 0.00
     - 0.04
     - -5.78
     - -4.3
   * - lambda register words
     - ``cfg_ahb``
     - 1536
     - 0.93
     - 0.35
     - 0.00
     - 0.01
     - 0.00
     - 0.08
     - -1.18
     -
   * - JND registers
     - ``cfg_ahb``
     - 65
     - 0.04
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - -0.05
     -
   * - *lambda and JND registers, AHB side*
     -
     - 1601
     - 0.97
     - 0.36
     - 0.00
     - 0.01
     - 0.00
     - 0.09
     - -1.23
     - -0.9
   * - crossing set
     - ``cfg_ahb``
     - 1601
     - 0.97
     - 0.37
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - -1.33
     - -0.9
   * - core copy
     - ``cfg_core``
     - 1601
     - 2.17
     - 0.88
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - -3.05
     - -2.0
   * - spine cost registers
     - ``select``
     - 312
     - 0.41
     - 0.16
     - 0.04
     - 0.00
     - 0.01
     - 0.03
     - -0.49
     -
   * - running best of each tile
     - ``select``
     - 328
     - 0.42
     - 0.17
     - 0.03
     - 0.00
     - 0.01
     - 0.02
     - -0.53
     -
   * - finished best of each tile
     - ``select``
     - 352
     - 0.47
     - 0.19
     - 0.01
     - 0.00
     - 0.00
     - 0.04
     - -0.60
     -
   * - best of each row of tiles
     - ``select``
     - 88
     - 0.11
     - 0.05
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - -0.16
     -
   * - best of the block
     - ``select``
     - 44
     - 0.06
     - 0.02
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - -0.07
     -
   * - block queue entries
     - ``select``
     - 80
     - 0.10
     - 0.04
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - -0.13
     -
   * - *selector*
     -
     - 1204
     - 1.57
     - 0.64
     - 0.08
     - 0.01
     - 0.02
     - 0.11
     - -1.97
     - -1.4
   * - line buffer entries
     - ``jnd_build``
     - 1920
     - 2.42
     - 0.96
     - 0.60
     - 0.02
     - 0.05
     - 0.09
     - -2.61
     -
   * - next CTU tag and QP
     - ``jnd_build``
     - 22
     - 0.03
     - 0.01
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - -0.03
     -
   * - CTU configuration, tag and lambda
     - ``jnd_build``
     - 105
     - 0.14
     - 0.05
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - -0.19
     -
   * - adaptation constants
     - ``jnd_build``
     - 42
     - 0.06
     - 0.02
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - -0.08
     -
   * - masking constants
     - ``jnd_build``
     - 18
     - 0.03
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - -0.03
     -
   * - *JND line buffers and constants*
     -
     - 2107
     - 2.67
     - 1.06
     - 0.61
     - 0.02
     - 0.05
     - 0.11
     - -2.94
     - -2.5
   * - block-row staging slots
     - ``src_buf``
     - 216
     - 0.31
     - 0.14
     - 0.10
     - 0.00
     - 0.06
     - 0.01
     - -0.26
     -
   * - fill tag and lambda
     - ``src_buf``
     - 40
     - 0.05
     - 0.02
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - -0.06
     -
   * - read tag and lambda
     - ``src_buf``
     - 40
     - 0.05
     - 0.02
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - -0.06
     -
   * - *source staging, fill and read registers*
     -
     - 296
     - 0.41
     - 0.18
     - 0.10
     - 0.00
     - 0.06
     - 0.03
     - -0.39
     - -0.3
   * - **all of the top's own groups**
     -
     - 8410
     - 8.76
     - 3.49
     - 0.80
     - 0.05
     - 0.14
     - 0.34
     - -10.91
     - -8.0

.. list-table:: Register groups left on multiplexers in mW, each tile and the top's own, test=workload,seed=1, mode func, corner TT (before: /var/cache/r10/signoff/mde_tile, DEF 033f1dfc; /var/cache/r10/signoff/mde_top, DEF 67fd8fa5; after: build/signoff/mde_tile, DEF ca55c23c; build/signoff/mde_top, DEF 1527ccb3)
   :header-rows: 1

   * - Group
     - Unit
     - Flops
     - Before, flops
     - Before, clock
     - After, flops
     - After, clock
     - Change
   * - broadcast head register
     - ``tile_bcast_fifo``
     - 288
     - 0.56
     - 0.14
     - 0.55
     - 0.15
     - +0.00
   * - candidate input register
     - ``tile_cand_skid``
     - 184
     - 0.36
     - 0.09
     - 0.36
     - 0.09
     - +0.00
   * - cost accumulator
     - ``mde_tile``
     - 32
     - 0.06
     - 0.02
     - 0.06
     - 0.02
     - +0.00
   * - lambda of the newest round and the rate term's operands
     - ``tile_bcast_fifo``, ``tile_rate_term``
     - 64
     - 0.09
     - 0.03
     - 0.09
     - 0.03
     - +0.00
   * - broadcast stage, pair and lambda registers
     - ``bcast``
     - 1584
     - 2.77
     - 0.94
     - 2.77
     - 0.96
     - +0.03
   * - window and pipeline registers
     - ``jnd_build``
     - 1347
     - 2.64
     - 0.77
     - 2.61
     - 0.74
     - -0.05
   * - request, write data and read data registers
     - ``above_buf``
     - 276
     - 0.64
     - 0.14
     - 0.63
     - 0.15
     - +0.00
   * - decision registers
     - ``select``
     - 65
     - 0.09
     - 0.04
     - 0.09
     - 0.04
     - +0.00

At the virus load the gated groups save 5.78 mW in each tile and 10.91 mW in
the top's own logic, against estimates of 4.3 and 8.0 mW. The estimate (specification,
"Clock gating", "Power") took 0.84 uW for each flop's clock pin and half as
much again for its share of the leaf buffers. In run 10 the 3,168 store
flops of a tile drew 4.32 mW, 1.36 uW each, and their clock buffers 1.56 mW,
0.49 uW a flop, so the estimate came in low on the flops. The top's
combinational power rose by 0.94 mW; its netlist differs in its repair
buffers and in the gates' enable logic, and these runs do not split the rise
between them. The top's ``macros`` group holds the eight tiles, each at the
tile's own figure, and the SRAMs, whose figure did not change.

Release 1.1 against release 1.2
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The tables below are what ``make power-compare`` printed with run 19's
sign-off folders (release 1.1, commit ``471bc1d``) as the runs before and
run 35's (release 1.2, commit ``57978fa``) as the runs after, with
``BEFORE_TILE_RUN=/var/cache/r12/signoff/mde_tile`` and
``BEFORE_TOP_RUN=/var/cache/r12/signoff/mde_top``. The last column
of the gated-groups table is the specification's estimated saving of the
gates against release 1.0, which the script prints with every comparison and
which does not apply to this one.

.. list-table:: Power by sign-off's groups in mW, test=workload,seed=1, mode func, corner TT (before: /var/cache/r12/signoff/mde_tile, DEF ca55c23c; /var/cache/r12/signoff/mde_top, DEF 1527ccb3; after: build/signoff/mde_tile, DEF c1a18e2b; build/signoff/mde_top, DEF 3d41bf4e)
   :header-rows: 1

   * - Group
     - ``mde_tile`` before
     - ``mde_tile`` after
     - ``mde_tile`` change
     - ``mde_top`` before
     - ``mde_top`` after
     - ``mde_top`` change
   * - clock network
     - 1.06
     - 1.03
     - -0.03
     - 3.51
     - 3.64
     - +0.13
   * - sequential
     - 3.65
     - 3.68
     - +0.04
     - 7.21
     - 7.27
     - +0.06
   * - combinational
     - 2.78
     - 2.76
     - -0.02
     - 11.47
     - 10.95
     - -0.52
   * - macros
     - 0.00
     - 0.00
     - +0.00
     - 118.05
     - 117.86
     - -0.19
   * - total
     - 7.49
     - 7.47
     - -0.02
     - 140.24
     - 139.71
     - -0.53

.. list-table:: Gated register groups in mW, each tile and the top's own, test=workload,seed=1, mode func, corner TT (before: /var/cache/r12/signoff/mde_tile, DEF ca55c23c; /var/cache/r12/signoff/mde_top, DEF 1527ccb3; after: build/signoff/mde_tile, DEF c1a18e2b; build/signoff/mde_top, DEF 3d41bf4e)
   :header-rows: 1

   * - Group
     - Unit
     - Flops
     - Before, flops
     - Before, clock
     - After, flops
     - After, gates
     - After, below the gates
     - After, other clock buffers
     - Change
     - Estimate at the virus load
   * - broadcast FIFO store entries
     - ``tile_bcast_fifo``
     - 3168
     - 0.41
     - 0.03
     - 0.41
     - 0.00
     - 0.00
     - 0.02
     - +0.00
     - -4.0
   * - candidate skid register
     - ``tile_cand_skid``
     - 184
     - 0.04
     - 0.01
     - 0.04
     - 0.00
     - 0.00
     - 0.01
     - +0.00
     -
   * - cost output register
     - ``mde_tile``
     - 39
     - 0.01
     - 0.01
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - +0.00
     -
   * - *candidate skid and cost output, each tile*
     -
     - 223
     - 0.05
     - 0.02
     - 0.05
     - 0.00
     - 0.00
     - 0.01
     - +0.00
     - -0.3
   * - **all tile groups, each tile**
     -
     - 3391
     - 0.46
     - 0.04
     - 0.46
     - 0.01
     - 0.00
     - 0.04
     - +0.00
     - -4.3
   * - lambda register words
     - ``cfg_ahb``
     - 1536
     - 0.00
     - 0.10
     - 0.00
     - 0.01
     - 0.00
     - 0.07
     - -0.01
     -
   * - JND registers
     - ``cfg_ahb``
     - 65
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - +0.00
     -
   * - *lambda and JND registers, AHB side*
     -
     - 1601
     - 0.00
     - 0.10
     - 0.00
     - 0.01
     - 0.00
     - 0.08
     - -0.01
     - -0.9
   * - crossing set
     - ``cfg_ahb``
     - 1601
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - +0.00
     - -0.9
   * - core copy
     - ``cfg_core``
     - 1601
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - +0.00
     - -2.0
   * - spine cost registers
     - ``select``
     - 312
     - 0.04
     - 0.04
     - 0.04
     - 0.00
     - 0.01
     - 0.03
     - +0.00
     -
   * - running best of each tile
     - ``select``
     - 328
     - 0.03
     - 0.04
     - 0.03
     - 0.00
     - 0.01
     - 0.03
     - +0.00
     -
   * - finished best of each tile
     - ``select``
     - 352
     - 0.01
     - 0.05
     - 0.02
     - 0.00
     - 0.00
     - 0.03
     - -0.01
     -
   * - best of each row of tiles
     - ``select``
     - 88
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - +0.00
     -
   * - best of the block
     - ``select``
     - 44
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - +0.00
     -
   * - block queue entries
     - ``select``
     - 80
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - +0.00
     -
   * - *selector*
     -
     - 1204
     - 0.08
     - 0.15
     - 0.09
     - 0.01
     - 0.02
     - 0.11
     - +0.00
     - -1.4
   * - line buffer entries
     - ``jnd_build``
     - 1920
     - 0.60
     - 0.17
     - 0.60
     - 0.02
     - 0.05
     - 0.09
     - +0.00
     -
   * - next CTU tag and QP
     - ``jnd_build``
     - 22
     - 0.01
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - +0.00
     -
   * - CTU configuration, tag and lambda
     - ``jnd_build``
     - 105
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - +0.00
     -
   * - adaptation constants
     - ``jnd_build``
     - 42
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - +0.00
     -
   * - masking constants
     - ``jnd_build``
     - 18
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - +0.00
     -
   * - *JND line buffers and constants*
     -
     - 2107
     - 0.61
     - 0.18
     - 0.61
     - 0.02
     - 0.05
     - 0.11
     - +0.00
     - -2.5
   * - block-row staging slots
     - ``src_buf``
     - 216
     - 0.10
     - 0.08
     - 0.10
     - 0.00
     - 0.06
     - 0.01
     - -0.01
     -
   * - fill tag and lambda
     - ``src_buf``
     - 40
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - +0.00
     -
   * - read tag and lambda
     - ``src_buf``
     - 40
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - +0.00
     -
   * - *source staging, fill and read registers*
     -
     - 296
     - 0.10
     - 0.09
     - 0.10
     - 0.00
     - 0.06
     - 0.02
     - -0.01
     - -0.3
   * - **all of the top's own groups**
     -
     - 8410
     - 0.80
     - 0.53
     - 0.80
     - 0.05
     - 0.14
     - 0.32
     - -0.02
     - -8.0

.. list-table:: Register groups left on multiplexers in mW, each tile and the top's own, test=workload,seed=1, mode func, corner TT (before: /var/cache/r12/signoff/mde_tile, DEF ca55c23c; /var/cache/r12/signoff/mde_top, DEF 1527ccb3; after: build/signoff/mde_tile, DEF c1a18e2b; build/signoff/mde_top, DEF 3d41bf4e)
   :header-rows: 1

   * - Group
     - Unit
     - Flops
     - Before, flops
     - Before, clock
     - After, flops
     - After, clock
     - Change
   * - broadcast head register
     - ``tile_bcast_fifo``
     - 288
     - 0.55
     - 0.15
     - 0.55
     - 0.15
     - +0.00
   * - candidate input register
     - ``tile_cand_skid``
     - 184
     - 0.36
     - 0.09
     - 0.36
     - 0.09
     - +0.00
   * - cost accumulator
     - ``mde_tile``
     - 32
     - 0.06
     - 0.02
     - 0.07
     - 0.02
     - +0.00
   * - lambda of the newest round and the rate term's operands
     - ``tile_bcast_fifo``, ``tile_rate_term``
     - 64
     - 0.09
     - 0.03
     - 0.09
     - 0.03
     - +0.00
   * - broadcast stage, pair and lambda registers
     - ``bcast``
     - 1584
     - 2.77
     - 0.96
     - 2.77
     - 0.98
     - +0.02
   * - window and pipeline registers
     - ``jnd_build``
     - 1347
     - 2.61
     - 0.74
     - 2.62
     - 0.81
     - +0.07
   * - request, write data and read data registers
     - ``above_buf``
     - 276
     - 0.63
     - 0.15
     - 0.63
     - 0.14
     - +0.00
   * - decision registers
     - ``select``
     - 65
     - 0.09
     - 0.04
     - 0.09
     - 0.04
     - +0.00

Release 1.2 draws 0.02 mW less in a tile (7.47 mW) and 0.53 mW less in the
top (139.71 mW). The gated groups change by less than 0.01 mW in a tile and
by 0.02 mW in the top's own logic. The top's clock network rose by 0.13 mW,
with 1,013 clock cells where release 1.1 had 989, and its combinational power
fell by 0.52 mW. Its ``macros`` group fell by 0.19 mW, most of it the eight
tiles at 7.47 mW each. The spare cells belong to no group of these tables, and
neither ``make power-report`` nor ``make power-compare`` gives their power
apart, so it is within the totals of each level.

Light load
~~~~~~~~~~

The virus load keeps almost every register group loading, so it shows the
least that gating can save. ``make power-light`` also measures both levels at
the testbench's ``test=stalls,seed=2`` run, which puts random stalls on every
link. It decides 18 CTUs in 53,421 core cycles where the virus load decides 6
in 7,495, about 40% of its CTU rate, with CTUs of mixed content in place of
full-scale random samples, and its above-row port reads in 30% of the cycles
in place of 97%. The ``empty`` run is not used, because it decides CTUs at
the virus load's rate and differs only in its data.

``signoff/mde_tile.light.toml`` and ``signoff/mde_top.light.toml`` include
the sign-off configurations and set only the power workload, which
``LIGHT_WORKLOAD`` can change. The target runs the tile's power check into
``build/signoff-light/mde_tile`` and then the top's into
``build/signoff-light/mde_top``. The top would count each tile copy with the
tile's sign-off at the virus load, and a top pointed at a tile run of the
power check alone counted the tiles at their Liberty power, which is zero.
The target therefore
writes ``build/signoff-light/mde_top.toml``, which includes the top's light
configuration and gives the tile's light figure as
``power.macro_mw.mde_tile``. ``make power-compare`` takes these folders as
well, when both releases were measured at the same load. Release 1.0 was
measured on run 10's build, release 1.1 on run 19's and release 1.2 on run
35's, with ``make power-light LIGHT_THREADS=4`` after the whole run:

.. list-table:: Power in mW, mode func, corner TT
   :header-rows: 1

   * - Level
     - 1.0, ``test=workload,seed=1``
     - 1.0, ``test=stalls,seed=2``
     - 1.1, ``test=workload,seed=1``
     - 1.1, ``test=stalls,seed=2``
     - 1.2, ``test=workload,seed=1``
     - 1.2, ``test=stalls,seed=2``
   * - ``mde_tile``
     - 13.42
     - 11.13
     - 7.49
     - 5.35
     - 7.47
     - 5.33
   * - ``mde_top``, with eight tiles
     - 197.66
     - 173.20
     - 140.24
     - 116.49
     - 139.71
     - 116.19

In release 1.0 the clock network draws the same at both loads, 2.70 mW a
tile and 6.46 mW in the top's own logic, because every register is clocked
in every cycle. At the light load release 1.1 draws 52% less than release 1.0
in a tile and 33% less for the engine, against 44% and 29% at the virus load.
Release 1.2 draws within 1% of release 1.1 at both loads.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Input delay
     - Output delay
   * - candidate links
     - 400 ps
     - 400 ps (``cand<t>_ready``)
   * - source
     - 355 ps
     - 355 ps (``src_ready``)
   * - decision
     -
     - 445 ps
   * - above row
     - 480 ps
     - 480 ps
   * - AHB, ``ahb_rst_n`` included
     - 800 ps
     - 800 ps
   * - ``core_rst_n``, scan
     - 355 ps
     - 355 ps

``ahb_rst_n`` takes the AHB budget because it is released with the other AHB
signals. The crossings (the core reset into its synchronizer, the commit
request and acknowledge, the crossing set and the two status bits) are each
bounded by one core period with ``set_max_delay -ignore_clock_latency``, and
their hold checks are removed.

The tile's own budgets follow from the top's wires. At 0.800 ns they are:

.. list-table:: Tile port budgets at 0.800 ns
   :header-rows: 1

   * - Tile ports
     - Budget
     - Releases 1.x
     - Derivation
   * - candidate link, in and out
     - 440 ps
     - 440 ps
     - the top's 400 ps, plus 40 ps for the port buffer and the stub from the
       die edge to the tile pin
   * - broadcast and ``rst_n``, in
     - 540 ps
     - 600 ps
     - the spine register at each tile pair, up to 110 um of wire through the
       spine and the channel, about 470 ps after the tiles' mean clock
       arrival in release 1.3
   * - credit and cost, out
     - 600 ps
     - 600 ps
     - the same wires into the spine's tile register
   * - scan, in and out
     - 620 ps, setup false in function
     - 620 ps
     - the top's 355 ps west ports, plus up to 300 um of buffered wire to the
       far tiles

The split of the broadcast path moved by 60 ps because in release 1.3 the
tile's own side kept 52 ps at 0.888 ns and would miss by 36 ps at 0.800 ns,
while the path had 187 ps of slack from end to end. In function mode the
setup of the scan data ports is a false path at both levels, and shift mode
times them (:doc:`specification`, "Timing constraints" under "Release
2.0"). The tile's Liberty views keep those setup arcs for the top's shift
mode, because the views are written without the false paths.

Every tile input is registered at its pin and every output comes from a
register. At 0.800 ns the tile therefore keeps at least 173 ps (800 ps less
27 ps and 600 ps) for the register and its wire behind each budget that
function mode times.
