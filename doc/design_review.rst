Design review
=============

The plan was read against the requirements before design work started, for
ordinary operation, for limits and mode changes, and for its budgets. A second
reading covered the above-row ports, the configuration crossing and the AHB
reset. Each row gives the failing case, its severity, the fix now in the
specification, and the testbench run (``+test=NAME``) or flow run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - The JND builder needs the row below, so its fill half completes a CTU
       row after the source's. A swap that waits for both costs 65 cycles a
       block instead of 64.
     - serious
     - The source buffer takes each sample as it leaves the window's centre,
       so both fill halves complete together and the port runs ahead by the
       lag. The builder repeats the CTU's edges and finishes the bottom row
       alone.
     - ``workload`` (``block_cycles`` exactly 64 over at least four CTUs)
   * - 2
     - Lambda at QP 51 is about 75,000, beyond a 16-bit lambda with 8
       fraction bits.
     - serious
     - Lambda 24 bits with 6 fraction bits, rate 16 with 4, the product kept
       at 40 bits and shifted by 10. The cost fits 32 bits.
     - ``extremes``
   * - 3
     - An 8K picture is 67.5 CTU rows, so its last CTU row never fills a bank
       and the next frame's CTU fills it under the wrong tag.
     - serious
     - The sender pads to whole CTUs and sends the padding with empty slots.
       An all-empty block is reported with ``dec_empty``.
     - ``empty``
   * - 4
     - LANES from 9 to 15 cannot meet the throughput. At 12 lanes a row takes
       beats of 12 and 4, a block 128 cycles, and block cycles times lanes is
       1,536 against 1,024.
     - serious
     - LANES is 8 or 16, and the candidate link is ``10 x LANES`` bits.
     - first synthesis (both values counted); ``workload`` prints ``lanes``
   * - 5
     - Holding a colliding above-row read in the same cycle makes the ready a
       port-to-port path with 99 ps of negative budget.
     - serious
     - Requests are registered, the read waits one cycle behind the write,
       and the readies come from registers.
     - ``above``; placed timing of the above-row ports
   * - 6
     - At 12 samples a word, one above-row word holds samples of two CTUs, and
       a whole-word write destroys the neighbour's.
     - serious
     - Words are opaque, and a CTU column is exactly five words.
     - ``above`` (two adjacent CTU columns written and read back)
   * - 7
     - A synchronizer on the AHB reset drops a transfer in the first cycle
       after release.
     - serious
     - The address phase is captured on the pin's reset, and the data phase
       waits for the synchronized reset. The transfer is taken.
     - ``resets`` (AHB write and read in the first cycle after release)
   * - 8
     - An AHB reset during the core's copy lets the core load a mixed set.
     - serious
     - The crossing set has no reset, the handshake is four-phase on levels,
       and an AHB reset clears only the request, the acknowledge path and the
       software registers.
     - ``resets`` (AHB reset in each cycle of the handshake)
   * - 9
     - A commit during a core reset hangs the bus or drops the write, and a
       core reset alone loses the configuration.
     - serious
     - Writes never stall. ``COMMIT_PENDING``, ``CORE_IN_RESET`` and
       ``CORE_CFG_NEEDED`` are readable, and the AHB side repeats the last
       commit after a core reset.
     - ``resets`` (configuration during a core reset, core reset alone in
       mid-traffic)
   * - 10
     - After a core reset in mid-candidate, a source that kept its state
       offers a middle beat, which pairs with beat 0.
     - serious
     - ``cand<t>_first`` marks beat 0, the sources share ``core_rst_n``, and a
       tile discards beats until a first beat.
     - ``resets`` (core reset in the middle of a candidate)
   * - 11
     - With 1.5% at the tile pins and 0.6% at the tile's clock cells, a clock
       buffer sees 2.1% against 1.6%.
     - serious
     - The top holds 1.0% at the tile pins and its clock cells, the tile 0.6%
       at its clock cells, and a summing script checks every copy.
     - the project's IR summing script, from the first routed pair of levels
   * - 12
     - M5 and M7 both run vertically, so the top's M7 straps never reach an
       M5 macro grid and the spine's cells have no grid.
     - serious
     - The spine gets M1 and M2 rails with M5 and M6 straps, the macro grid
       joins the spine's M6, and M7 crosses M6.
     - the flow's unconnected-supply check after global placement
   * - 13
     - A FIFO only as deep as the credit round trip gives no stall tolerance.
     - minor
     - None. The engine has no rate margin, and throughput is measured with
       sources that never stall.
     - ``stalls`` (every decision checked under random stalls)
   * - 14
     - Ready outputs had no output budget.
     - minor
     - Each ready takes its link's budget, and scan outputs in function take
       355 ps.
     - sign-off's early run of the constraints
   * - 15
     - Each 256x32 is analysed at 3.16 mW, not 2 mW, because the model's
       clock power cannot be taken out.
     - minor
     - None. The drop is pessimistic by about 12 mW over the source block.
     - the first power run, which lists each SRAM instance
   * - 16
     - The last decision of a CTU can leave after the read half has swapped.
     - minor
     - The selector keeps the tag and block number of each block it scores.
     - ``workload`` (``dec_tag`` of every block checked)
   * - 17
     - The JND constants could change between the source and JND halves of
       one CTU.
     - minor
     - Both halves are written together, and a configuration is applied when
       the builder starts a CTU.
     - ``commit``
   * - 18
     - The 13-cycle latency holds only if the last beat never waits.
     - minor
     - The candidate skid is one register and one entry.
     - ``decision_latency`` over every run, ``stalls`` included
   * - 19
     - The top's tree must balance to the tiles' internal registers, not
       their clock pins.
     - minor
     - The top balances against the latency in the tile's timing views, and
       skew is measured flat.
     - the project's flat timing and skew script
   * - 20
     - A read delayed by a collision meets a later write to its address and
       returns data written after it was accepted; a run of writes delays it
       without bound.
     - serious
     - A collision lowers both readies for the next cycle, so no request is
       accepted while the read waits. Accesses follow the order of
       acceptance, the write first within one cycle.
     - ``above`` (read A and write B, then write A offered in the next cycle)
   * - 21
     - After a core reset alone, the first CTU starts before the repeated
       commit arrives and is scored with the reset configuration.
     - serious
     - ``CORE_CFG_NEEDED`` is set from reset until the core has loaded a
       configuration, the AHB side repeats the commit on it, and
       ``src_ready`` stays low while it is set.
     - ``resets`` (first CTU after a core reset checked against the committed
       configuration)
   * - 22
     - ``ahb_rst_n`` is timed with the 355 ps default input delay, not the
       800 ps of the AHB interface.
     - serious
     - The constraints give ``ahb_rst_n`` 800 ps like the other AHB inputs,
       which is tighter than the default that sign-off requires.
     - sign-off's early run of the constraints
   * - 23
     - The result of a commit written while a handshake is busy was open.
     - minor
     - The commit stays pending and is copied when the handshake ends.
       Parameter writes have no effect while it is pending, so the copy holds
       the values of the commit write.
     - ``resets`` (commit during a repeated commit)
   * - 24
     - An assertion of ``ahb_rst_n`` close to a clock edge resets some bits
       of a register and not others, and a copy into the crossing set can
       take a partly cleared set.
     - serious
     - The registers, the commit logic and the request are reset by a
       synchronized copy of ``ahb_rst_n``. Only the address-phase capture
       uses the pin, and the data phase waits for the synchronized reset.
     - the crossing check of sign-off (synchronizer on ``ahb_rst_n``);
       ``resets`` for the wait states. A zero-delay simulation cannot show
       the fault itself.

Release 1.1: clock gating
-------------------------

The clock gating of release 1.1 was reviewed twice before its RTL was
written. Rows 25 to 28 are the findings of the review of the changed plan.
Rows 29 to 38 come from a reading of the changed specification, its clock
gating section and the tile's outline in the physical guide, against the
requirements alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 25
     - Gating removes the multiplexers in front of about 3,350 tile flops,
       so the tile in its release 1.0 outline places near 53%, below the
       58% of the specification.
     - serious
     - The tile is sized again from the first synthesis with gates
       (78.84 x 73.17 um), and the top is floorplanned again around it by
       the same scripts.
     - sign-off's placement figures of both levels, ``make check-tile``,
       ``make check-top`` and ``make targets``
   * - 26
     - A gate put in the tile's hot spot would fail the 0.6% share of the
       clock cells.
     - minor, not serious as first stated
     - The worst drop anywhere in the release 1.0 tile is 0.35%, and the
       gated tile draws less. The gates count as clock cells.
     - ``make ir-sum``, which names the worst gate of each level, on every
       sign-off run
   * - 27
     - The power estimate took every store flop as holding, and the AHB
       groups at the core clock.
     - minor
     - One store entry at most loads in a cycle, and the AHB groups run at
       500 MHz. The estimate is restated, and the targets stay at 10.7 mW a
       tile and 178 mW for the engine.
     - sign-off's power figures of both levels, and the table by group in
       the run record
   * - 28
     - The skid register's load condition was stated as ready low, but ready
       is registered, so the beat the skid must take arrives while ready is
       still high, and a gate enabled by ready low would lose it.
     - minor
     - Every enable is exactly the release 1.0 load condition
       (``skid_load`` for the skid).
     - ``stalls`` (seeds 2 and 3), ``make formal-gating``, sign-off's
       ``rtl`` and ``equiv``
   * - 29
     - One gate for the eight JND words clocks words that are not written,
       and a byte or halfword write could load part of a word.
     - serious as stated, no fault
     - Each JND word keeps its multiplexer behind the page's gate, so a word
       that is not written loads its own value. The slave takes only word
       writes, as in release 1.0.
     - ``regs``, ``make formal-gating`` (``cfg_ahb``)
   * - 30
     - The testbench might leave ``scan_en`` floating, and a cell model with
       a delay on the gated clock would let gated registers sample values
       that the same edge has already changed.
     - serious as stated, no fault
     - The testbench drives ``scan_en`` low. Sign-off simulates the cell
       from its Liberty view with no delay, and the project's own
       simulations take the kit's model, whose gated clock has no delay.
     - sign-off's ``bench`` and ``gatesim`` at both levels (every run)
   * - 31
     - Nothing shows that the gated groups load in the same cycles as in
       release 1.0. The store never loads at the virus load, so the workload
       test cannot show a wrong store enable.
     - serious
     - Each gated module is proved equal to its release 1.0 form, register
       by register in every cycle, from equal states.
     - ``make formal-gating`` and its fault case; ``stalls`` and ``empty``,
       which fill the store
   * - 32
     - A reset of one clock domain alone during a configuration copy could
       let the core copy take a set that is changing.
     - serious as stated, not a change of release 1.1
     - The handshake, its resets and the crossing set are release 1.0's.
       The gates open on the same ``copy_now`` and ``load`` as the
       multiplexers did.
     - ``resets`` (seeds 7 and 8), ``commit``, ``make crossing``, sign-off's
       ``crossings``
   * - 33
     - An enable from a port or another partition has less than a period
       once the gate is clocked early, and a gated valid flag would stay
       set.
     - minor
     - Every enable comes from registers of its own clock. ``skid_load``
       comes from ``in_valid``, ``skid_valid`` and ``head_pop``, and the
       spine gates take the tiles' registered ``cost_valid``. No valid flag
       is gated.
     - sign-off's ``slack`` in both modes at SS and FF, which times the
       gating checks, ``make flat-timing``, and the gating group of the
       integration guide's timing tables
   * - 34
     - The functional tests hold ``scan_en`` low, so a gate whose test
       enable is lost passes them.
     - minor
     - The scan shift simulations drive only the clocks and scan ports, so
       every functional enable is unknown there and a gate passes the clock
       through its test enable alone. The floorplan check holds every gate's
       test enable to ``scan_en``.
     - ``make scan-shift-tile``, ``make scan-shift-top``, ``make
       check-tile`` and ``make check-top`` (``clock_gates``), ``make
       gate-enable-fault``
   * - 35
     - Synthesis could add clock gates of its own outside ``clock_gate``.
     - minor
     - Synthesis is not asked to infer gates, and the floorplan check fails
       on any gate that is not the cell of a ``clock_gate`` wrapper.
     - ``make check-tile`` and ``make check-top`` (``clock_gates``)
   * - 36
     - The outline was sized for 57.5%, not 58%, and the top's channels and
       outline were not derived again.
     - minor
     - The tile is held between 57% and 58% as sign-off reads it, the
       figure of release 1.0's 57.2% taken to 58%. The top's die, channels
       and pin positions follow the new tile in the floorplan script.
     - sign-off's placement figures, ``make check-top`` (channels of at most
       10 um)
   * - 37
     - The drop shares of the gates were not given, and a store gate cannot
       sit beside all of its flops.
     - minor
     - The gates take the clock cells' shares of release 1.0 (0.6% in the
       tile, 1.0% in the top, 1.6% summed). The placer puts each gate at the
       centre of its registers.
     - ``make ir-sum``
   * - 38
     - The engine estimate did not follow from the table, the gates' own
       power was not taken off, and the cost register was gated while the
       lambda registers of similar size were not.
     - minor
     - The estimate now follows from the table with the gates' power taken
       off. Every group of 16 flops or more that loads in under half the
       cycles is gated, but for the lambda registers that the plan leaves on
       multiplexers.
     - sign-off's power figures of both levels, the power table by group in
       the run record

Release 1.2: spare cells and a revision register
------------------------------------------------

Release 1.2 adds spare cells to both levels and a revision register whose
release bits are set by metal, so that the next release can change metal
alone. Rows 39 to 43 are the findings of the review of the changed plan.
Rows from 44 on come from a reading of the changed specification against
the requirements alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 39
     - Nothing placed the unused half of a revision pair beside its
       partner. The TIEHI cell of bit 0 has no net, so dont_touch keeps it,
       but the placer leaves it wherever spreading puts it, possibly tens of
       um away, and the router can run other nets over the pair. Flipping
       bit 0 for minor release 3 would then need a long new route that
       moves other wires.
     - serious
     - The pairs are placed by script after global placement, abutted and
       fixed beside their multiplexer inputs, with M1 and M2 over each pair
       blocked for other nets.
     - the spare-cell check (abutment, blockage, output load) and its fault
       cases; ``make eco-rehearsal``, which flips one bit on a copy of the
       routed top and is judged by sign-off's frozen check on the base
       layers, DRC and LVS
   * - 40
     - Spare flops on their unit's leaf sat below clock gates, and almost
       every ``cfg_ahb`` flop, the tile's FIFO store and the core copy are
       gated since release 1.1. An ERROR-response flop taken from a cluster
       on a gated leaf would not load on a read of an unmapped address,
       because the gate opens only on a write or a commit, so no ERROR is
       given. Below the crossing set's gate, which is not open in reset, it
       would never see its reset, and ``ahb_hreadyout`` would be unknown.
       Moving its clock pin later is an unbalanced clock edit.
     - serious
     - Every spare flop is clocked by a free-running leaf of its domain,
       never below a gate.
     - the spare-cell check, which names each spare flop's clock driver and
       fails on a gate, and its fault case
   * - 41
     - The plan held that spares add leakage only, which is wrong for the
       flops. A spare flop is clocked in every cycle, about 13 uW for the
       tile's 16 and 37 uW for the top's 48.
     - minor
     - The specification gives the figure. The power targets still hold.
     - sign-off's power figures of both levels
   * - 42
     - CI's placement checks ran before the spares existed. At global
       placement the tile reads about 0.4 points below its signed-off
       utilization, so an outline derived with the spares could fail the
       57% to 58% band there, and the chain check would miss the spare
       flops.
     - minor
     - The spares are created inside the placement stage, right after
       global placement. The checks that CI runs on the placed tile
       (``make check-tile`` and the early sign-off run) see them, the
       outline is derived with them, and the chain check runs on the
       stitched layout as before.
     - CI, ``make scan-shift-tile`` and ``make scan-shift-top``
   * - 43
     - The unit list for the distance check was loose. ``cfg_core`` had a
       cluster but no entry in the unit table, and wrappers and
       synchronizers need none.
     - minor
     - The specification lists the regions and units that the check
       covers.
     - the spare-cell check
   * - 44
     - A bit could not be flipped inside the pair's footprint. With a window
       over each pin for its own via alone, the bit's net reaches its pin
       from M3, and moving it to the other pin can need an M3 route over
       which another net already runs.
     - serious
     - The obstructions leave one M2 track open that joins the two output
       pins, so the net enters the pair on that track and a flip moves one
       via along it.
     - the spare-cell check (no other net's wire on M1 or M2 over a pair)
       and ``make eco-rehearsal``, which counts the wires that the flip
       changes
   * - 45
     - Nothing showed that a flipped bit changes the value read. If
       synthesis folded a tie's constant into the read logic, moving the
       wire would change nothing, and LVS of the edited layout against its
       own netlist would still pass.
     - serious
     - Synthesis keeps each pair's output net as a real input of the read
       logic. The spare-cell check traces each pair's load to the
       ``ahb_hrdata`` register of its bit.
     - the spare-cell check and its fault case (a pair's output without
       load), and the testbench's ``ID`` check, which fails on a copy of
       the RTL with one revision bit flipped (``make revision-fault``)
   * - 46
     - Timing takes a tie output as a constant, so a bit's read gate is
       timed only for the bit's present value.
     - minor
     - Stated. The bits that read 1 share the structure of those that read
       0, and the read path has most of its 2.0 ns to spare.
     - sign-off's timing of the ``ahb_hrdata`` paths
   * - 47
     - Tie cells were allowed only in the pairs and the spare clusters, but
       synthesis drives its constant nets (``ahb_hresp`` and the read data
       bits that no register sets) with tie cells too, and a check of that
       rule would fail a correct layout.
     - serious
     - The rule is narrowed. The specification names the constant nets that
       synthesis ties, and only the pairs and the clusters' ties are placed
       by the spare-cell step. The check fails a tie that carries a pair's
       or a cluster's name outside its place, drives nothing, or drives a
       spare cell, a pair's load, a port or another tie, and lists the rest
       as synthesis constants.
     - the spare-cell check and its stray-tie fault case
   * - 48
     - The register map given for release 1.2 said nothing of the decode
       width or of aliases, and the planned ERROR response needs a full
       decode.
     - minor, not serious as first stated: the AHB-Lite section already
       gave the behaviour at unmapped addresses
     - The interface now states that all ten word address bits are decoded,
       so no register appears twice.
     - ``regs`` (the unmapped address list)
   * - 49
     - The two wait-state rules of an ``ID`` read could both apply when the
       AHB reset ends during a core reset.
     - minor
     - The no-wait rule holds only with the AHB side out of reset.
     - ``resets``
   * - 50
     - The control column takes every register that no other region takes,
       which would include spare flops, so its clusters would pass the
       distance rule wherever they lie.
     - minor
     - Spare flops belong to no unit or region.
     - the spare-cell check
   * - 51
     - "Quarter" was undefined and unchecked.
     - minor
     - The quarters are the quadrants about the tile's centre lines, and the
       check counts two clusters in each.
     - the spare-cell check
   * - 52
     - The scan rule asked only that a spare flop be on some chain.
     - minor
     - A spare flop must be on a chain of its own level and clock domain.
     - the spare-cell check and ``make scan-shift-tile``,
       ``make scan-shift-top``
   * - 53
     - One tie cell drives the 44 inputs of its cluster, and a repair that
       buffered that net would leave the inputs off the tie net.
     - minor
     - The tie net is kept (dont_touch), and the kit gives no fanout limit
       for the tie cell.
     - sign-off's ``electrical`` check and the spare-cell check (every
       input on its tie net)
   * - 54
     - The pair rule was not testable as written: "beside" had no distance,
       the read multiplexer could not be found in a netlist, and the supply
       rails cross every pair on M1.
     - minor
     - The connected pin lies within 5 um of its load's pin, the load is the
       gate whose output reaches the ``ahb_hrdata`` register of the bit, and
       the rails are named as crossing the pair.
     - the spare-cell check
   * - 55
     - The spare-cell check would fail on the database of a later change
       that connects spares.
     - minor
     - A later change names the spares that it uses, and the check holds
       the rest.
     - the next release's run of the check
   * - 56
     - The spare cells serve no function of release 1.2, where every cell
       should serve the function.
     - minor
     - The spares are the only such cells, kept for metal-only changes, and
       the specification says so. Their area and power are counted in the
       outline and in the power targets.
     - sign-off's placement and power figures
   * - 57
     - The spare-cell rules and their fault cases are the project's own
       checks, and could be taken for a second sign-off.
     - minor
     - No change. Sign-off judges nothing about spares, so the rules are
       the project's own, and each is shown to fail on its own fault.
     - ``make own-checks`` and ``make own-faults``

Release 1.3: AHB ERROR response
-------------------------------

Release 1.3 answers a transfer to an unmapped address with the ERROR response
of AHB-Lite, made in metal alone on the routed top of release 1.2. Rows 58
to 60 come from one reading of the changed specification against the
requirements, which covered single, back-to-back, cancelled and burst
transfers through the ERROR response, each reset alone and in mid-response,
the cycles after the AHB reset's release, a random start state of the spare
flops, scan shift, the spare inventory, the budgets of the new paths and the
method of the change. The decode, the spare inventory of the four clusters,
the estimate of the input path (0.5 to 0.6 ns of a 1.1 ns window) and the
normal ERROR sequence were found sound. Rows from 61 on come from a further
reading of the changed specification against the requirements, which found
no serious fault.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 58
     - ``ahb_hresp`` reads 1 while ``ahb_rst_n`` is asserted. With the
       outputs masked by the synchronized reset alone, an AHB reset asserted
       in the first ERROR cycle gives a completed ERROR (``ahb_hreadyout`` 1,
       ``ahb_hresp`` 1) in the next cycle, and at power-up with the pin low a
       random start state shows ``ahb_hresp`` 1 for up to two cycles.
     - serious
     - The ERROR registers are cleared at every edge at which the pin is
       low, and ``ahb_hresp`` is gated by the pin. The gate is a new path
       from input to output, timed within the AHB budgets.
     - ``error_resets`` (an AHB reset in each cycle of a response, and a
       start in each state with the pin asserted), sign-off's ``gatesim`` of the changed netlist and its
       ``slack`` on the new path
   * - 59
     - An unmapped transfer in the first two cycles after the AHB reset's
       release ends OKAY. Registers cleared by the synchronized reset lose
       the transfer taken at the first or second edge after release.
       Clearing them on the pin alone gives a one-cycle ERROR in the last
       wait state, against the rule of AHB-Lite that HRESP stays ERROR in
       the cycle in which HREADY rises.
     - serious
     - The response has four states in two registers (idle, pending, first
       and second ERROR cycle). It stays pending through the wait states,
       and the first ERROR cycle forces the D input of the
       ``ahb_hreadyout`` register low.
     - ``error_resets`` (48 unmapped transfers in the first and in the
       second cycle after release, of each size and with each follow-up)
   * - 60
     - The change was made in the frozen design's own files. The
       requirements ask that the RTL and scripts of the frozen design stay
       as they are, so that make rebuilds its database, that RTL and test
       changes stand as patches applied to a copy, and that the change has
       its own sign-off configuration with the same limits, a ``[frozen]``
       table and its own targets. Building the base from an old commit also
       fails on a checkout without that history.
     - serious
     - In commit ``444f63e``, ``rtl/``, ``tb/``, ``model/``, the flow and
       the sign-off configuration of release 1.2 kept their content. The
       changes of release 1.3 were patches applied to a copy of the sources,
       and the change had its own configuration. Before the change, the
       routed DEF of the base was compared with the committed checksum of
       the release 1.2 run. Release 2.0 holds the change in its RTL and no
       longer carries the patches.
     - sign-off's lock check, the base checksum comparison and the frozen
       check of the change configuration in run 39
   * - 61
     - Nothing said whether the AHB master and the interconnect share
       ``ahb_rst_n``. If the pin falls in the second ERROR cycle,
       ``ahb_hresp`` drops at once while ``ahb_hreadyout`` stays 1, so a
       running master sees HREADY 1 with HRESP 0 after a first ERROR cycle.
     - minor
     - The master and the interconnect are reset by the same ``ahb_rst_n``,
       as the core side's sources and consumer are by ``core_rst_n``, and
       the bus protocol is not defined while the pin is low.
     - the interface, "Resets"; ``error_resets`` (AHB reset in mid-ERROR),
       which checks only the slave's outputs
   * - 62
     - Two reset statements were not qualified for release 1.3. The
       interface had ``ahb_hreadyout`` high while ``ahb_rst_n`` is low,
       but it is a register and goes high only at the first edge with the
       pin low. The specification had every reset acting at a clock edge,
       while the pin gates ``ahb_hresp`` with no edge.
     - minor
     - The interface says that ``ahb_hreadyout`` goes high at the first
       edge with the pin low, and the clock section of the specification
       names the gate of ``ahb_hresp`` as the one reset that acts without
       an edge.
     - ``error_resets`` (AHB reset in mid-ERROR)
   * - 63
     - The ``ID`` paragraph gave a read in the first cycle after the AHB
       reset's release one or two wait states. The rule is two wait states
       for an address phase in the first cycle after release and one in the
       second.
     - minor
     - The paragraph no longer states the rule and refers to the case table
       of the AHB-Lite section.
     - ``resets`` (``ID`` read in the first cycle after an AHB reset)
   * - 64
     - The wait-state rule after the AHB reset's release and the rule that
       ``ahb_hresp`` is low while ``ahb_rst_n`` is low were each stated in
       about five places, where the requirements ask that a rule that
       verification needs is given once.
     - minor
     - The case table of the interface's AHB-Lite section is the one
       statement of both, and its wait-state rows now cover mapped and
       unmapped transfers. The port table no longer gives them, and the
       ``ID`` paragraph and the Resets section refer to the table.
     - ``resets`` and ``error_resets`` (the wait states), ``error_resets``
       (AHB reset in mid-ERROR)
   * - 65
     - The specification did not name the spares that release 1.3
       connects, so the spare-cell check of the changed top had no list to
       hold the rest against. "Power of the spares" had every spare gate
       tied, which is no longer true of the spares in use.
     - minor
     - The physical design guide lists every spare that the change
       connects, in its section on release 1.3, and the spare-cell check
       names them and holds the rest. "Power of the spares" is stated for
       release 1.2, and the spares in use in release 1.3 switch with the
       AHB transfers.
     - the spare-cell check of the changed top; sign-off's power figures of
       the change
   * - 66
     - The specification did not say how the change is signed off or give
       the budgets of its new register paths, so the decode into the state
       flops and into the D input of the ``ahb_hreadyout`` register had no
       stated limit.
     - minor
     - The release 1.3 text names the change's own sign-off configuration
       with the same locked limits, its ``[frozen]`` table and its goals of
       no cell added, removed, moved or resized, and the equivalence of its
       netlist to the synthesized patched RTL. The new input paths take the
       AHB input budget, and ``ahb_rst_n`` to ``ahb_hresp`` both AHB
       budgets.
     - sign-off of the change configuration (frozen check, goals,
       ``equiv`` and ``slack``)
   * - 67
     - The port table gave ``ahb_hresp`` as if it were registered, but
       release 1.3 has a combinational arc from ``ahb_rst_n`` to
       ``ahb_hresp``, and a Liberty view of the top without it leaves that
       path untimed in the chip.
     - minor
     - The ``ahb_hresp`` row says that release 1.3 gates a response register
       by the pin, and the AHB-Lite text asks that the top's Liberty view
       for hand-off carry the arc.
     - sign-off's ``slack`` on the path from ``ahb_rst_n`` to ``ahb_hresp``.
       The hand-off read-back reads the top's Liberty view but does not look
       for the arc.
   * - 68
     - "``ahb_hrdata`` is zero in both cycles" could be read as a rule for
       the data bus during an unmapped write.
     - minor
     - The interface says that ``ahb_hrdata`` is zero for a read.
     - ``errors`` (unmapped reads of every size at the edges of both
       unmapped ranges and of every word)
   * - 69
     - The decision latency was given as 13 cycles by the budget table and
       as 12 by the clock gating section, a fault older than release 1.3.
       The table's 13 held the tile's spare cycle, which the pipeline does
       not use.
     - minor
     - The budget table gives the pipeline's 12 cycles and the spare cycle
       on rows of their own, and keeps the budget of 13 against the limit
       of 14. The 12 cycles are the figure of the sign-off runs. The clock
       gating section no longer repeats it.
     - ``decision_latency`` over every run

Release 2.0: a 1.25 GHz speed grade
-----------------------------------

Release 2.0 runs the core clock at 0.800 ns in a new layout of every layer,
and takes release 1.3's ERROR response into the RTL. Rows 70 to 76 come from
one reading of the changed plan against the requirements, which recomputed
the port and internal budgets, the latency count, the derate and skew
arithmetic, the power and SRAM power at 1.25 GHz, the tile's chain capacity
and the claim that release 2.0 also meets the targets of release 1.x. The
timing part of that claim, the drop, the SRAM power and the bound of the
crossings were found sound. Rows from 77 on come from a further reading, by
one reviewer, of the changed specification and interface against the
requirements and the plan. It recomputed every port budget (800 ps less
27 ps less the external delay), the latency count, the power scaling by
1.25/1.125 with its leakage condition and the SRAM power, and compared the
release 2.0 text with that of the older releases. It found one serious fault.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 70
     - The plan scaled the external delays with the period (candidate links
       361 ps, source 320 ps, above row 433 ps, decision 401 ps). They are
       mostly the neighbours' clock-to-output and wires, which do not
       shrink. A candidate source built to 400 ps, feeding an engine signed
       off at 361 ps, needs 400 + 412 + 27 = 839 ps against 800 ps and
       fails by 39 ps at SS, and the other groups fail by 35 to 47 ps.
     - serious
     - The external delays keep the specification's figures in
       picoseconds, and the locked limits change only the core period, the
       crossings' bound and the SRAM power. The engine keeps 373, 418, 293
       and 328 ps.
     - sign-off's port budgets at 0.800 ns in the release run
   * - 71
     - The claim that release 2.0 also meets release 1.x's targets failed
       for power. Only dynamic power scales with the clock, so a tile at a
       target of 11.9 mW draws 0.9 x 11.9 + 0.1 x leakage, 10.71 mW or
       more, at 1.125 GHz against 10.7 mW, and the engine 178.2 mW or more
       against 178 mW.
     - serious
     - The targets are release 1.1's with their dynamic part scaled and
       rounded down (11.8 mW and 197 mW), and the claim holds while leakage
       stays below 0.8 mW a tile and 7 mW for the engine.
     - sign-off's power figures and leakage at the virus load in the release
       run
   * - 72
     - The testbench runs the AHB clock at 2.0 ns and takes the core period
       from the run. 2000/800 = 5/2, so the AHB edges meet the core clock at
       only two phases, where 0.888 ns gives 111, and the reset and crossing
       tests in each cycle of a transfer between the clocks lose almost all
       of their phase coverage.
     - serious
     - ``workload`` runs at 0.800 ns for the power activity. ``resets``,
       ``commit``, ``regs``, ``errors`` and ``error_resets`` run at a period
       within 1% of 0.800 ns that keeps the edges walking, and again at
       0.888 ns, and each log shows its period.
     - the bench runs of both design descriptions, with their periods, in CI
       and the release run
   * - 73
     - Placement sees ideal clocks. The selector's path, +31.5 ps routed at
       0.888 ns with its launch clock 40 ps late and about 40 ps of derate
       on an unshared tree, shows about +111 ps placed, so +23 ps at
       0.800 ns. It passes a placed criterion of 5% of the period and then
       routes at about -57 ps.
     - serious
     - The gap between placed and routed worst slack at each level is taken
       from release 1.3's runs and subtracted before placed timing is
       judged, and the first clock tree confirms the result before the RTL
       is frozen.
     - the placed and first clock-tree timing of both levels in the run
       records
   * - 74
     - Sizing the tile to 58% from its synthesis alone puts it about 0.4
       points above the band once its 22 um2 of spares are placed, as
       release 1.2 showed.
     - minor
     - The tile is sized from its synthesis area plus the spares.
     - sign-off's placement figures and the utilization check of the tile
       (``make check-tile``)
   * - 75
     - The clock tree's first branch point could sit in the spine's hot
       spot, where the source and JND SRAMs draw about 46 mW at 1.25 GHz,
       against the top's 1.0% share at clock cells.
     - minor
     - The first branch point is beside those SRAMs, not over them.
     - ``make ir-sum`` (summed drop at clock cells) in the release run
   * - 76
     - The latency count was ambiguous. The budget of releases 1.x counted a
       spare tile cycle that the pipeline does not use (row 69), so the
       added tile stage makes 12 + 1 = 13 of 14, not 14.
     - minor
     - The specification gives the stages with the spare tile cycle on a
       row of its own. Release 2.0 shortened its paths without adding a
       stage, because every split of the lane or the adder tree that was
       tried placed and routed worse, so its latency stays at 12 cycles.
     - ``decision_latency`` over every run
   * - 77
     - The budget table left out the ports without a figure of their own,
       which take 355 ps, and named the above-row ports the hardest. Run
       39's worst port path was ``scan_in[51]`` into ``u_tile3`` in
       function mode, +13.9 ps with 506 ps left, so it used about 492 ps
       against the 418 ps of 0.800 ns, a miss of 74 ps against 69 ps at the
       above-row ports. The count of register inputs under "Where the time
       went" does not see port paths at all.
     - serious
     - The table gives every group with what its worst path used in run 39,
       shows that every group but the decision output needs a shorter path,
       names the scan inputs as the worst, and has the tile's scan budget
       derived again with its other budgets. The interface gives the group's
       budget in its speed grade table.
     - sign-off's port budgets at 0.800 ns (the scan chain group in
       function mode) in the release run, and the placed timing of the
       scan inputs in the run records
   * - 78
     - The freeze was said to hold again from release 2.0's first full
       sign-off run, while the layout text froze the RTL once the first
       clock tree had confirmed the placed timing.
     - minor
     - The freeze holds again once the first clock tree of both levels has
       confirmed the placed timing.
     - the run record of the first clock tree, which names the commit at
       which the RTL is frozen
   * - 79
     - "Within about 5% of the period" gave no sign, so a placed slack of
       +40 ps and one of -40 ps, each after the gap is subtracted, could
       both be read as passing or failing.
     - minor
     - Placed worst slack less the gap must be no worse than -40 ps (5% of
       the period).
     - the placed and first clock-tree timing of both levels in the run
       records
   * - 80
     - "0.798 ns (1,000 phases on a 1 ps step)" was wrong. 2.0 ns and
       0.798 ns share a factor of 2 ps, so the AHB edges fall at 399
       phases of the core period, 2 ps apart. Coverage is still far above
       the 111 phases of 0.888 ns.
     - minor
     - The specification gives 399 phases, 2 ps apart. The rule (a period
       within 1% of 0.800 ns that keeps the edges walking) is unchanged.
     - the logs of the crossing runs, which show their periods
   * - 81
     - Two statements of the revision register held only for release 1.2.
       The bits that read 1 were ``MAJOR[0]`` and ``MINOR[1]``, where
       release 2.0 has ``MAJOR[1]`` alone, and ``ahb_hresp`` was named as a
       net that synthesis ties, which the ERROR response now drives.
     - minor
     - Both statements name their release. The synthesis constants of
       release 2.0 are the read data bits that no register sets.
     - ``regs`` (the ``ID`` read), ``make revision-fault`` and the
       spare-cell check's list of synthesis ties with its stray-tie fault
       case
   * - 82
     - The spare text had the spares serving no function of release 1.2
       and the check holding every cluster as placed in release 1.2, but
       release 2.0 places its own clusters, all of them free. The clock
       power of the spare flops was given without its frequency.
     - minor
     - The spares serve no function of releases 1.2 and 2.0, the check
       holds every cluster as placed in the release's own layout, and the
       spares' power table is marked as at 1.125 GHz, with its core clock
       part scaling by 1.25/1.125 in release 2.0.
     - the spare-cell checks of both levels and sign-off's power figures
       in the release run
   * - 83
     - "Every timing budget of release 2.0 is smaller" was not true of the
       AHB clock and of shift mode, whose budgets are unchanged.
     - minor
     - No budget of release 2.0 is larger than at 0.888 ns, and the AHB
       and shift budgets are equal, which is all that the claim about
       release 1.x needs.
     - sign-off's timing of the AHB clock and of shift mode in the release
       run
   * - 84
     - The pessimism of the 256x32 analysis (row 15, about 12 mW over the
       source block) is a figure of 1.125 GHz. At 1.25 GHz each model draws
       about 3.50 mW against 2.22 mW.
     - minor
     - The specification gives about 13 mW over the source block for
       release 2.0.
     - sign-off's power report of the release run, which lists every SRAM
       instance

