Design review
=============

The plan was reviewed against the requirements by readers who had no part in it,
working concrete cases through it. DR1 to DR7 came from that review, DR8 to DR10
from a later reading of the plan and the requirements, and DR11 from the
four-state reset run of the top. DR12 is the hazard that registering every
partition port on both sides brought in. DR13 and DR14 are the changes to the
spine and the top grid that route 6's sign-off run called for. Each of DR12 to
DR14 had a reading of its own by a reader who had no part in the change and
got the requirements, the plan and the change. DR15 to DR19 are findings from a
reading of the design as it stood after route 7's sign-off run. DR20 to DR28
came from a reading of release 1.1's change to the top's scan chains (stitched
in the order of the clock tree's leaves, balanced, with a lock-up latch) and to
its rail stacks (three cuts), by a reader who had no part in the change and got
the requirements, the plan and the change. DR29 to DR37 came from a reading, on
the same terms, of the change that routes 11 and 12 brought in: top signals on
M7 over the partitions, soft blockages on the spine islands and corner buffers
on scan links.
The plan was changed as stated in each row. The last two columns name the test
or run that covers the fix, with its bench run names as in
``designs/polar_part.json`` and ``designs/polar_top.json``, and what it gave.

The outcomes are those of the benches as they stand with every partition port
registered on both sides. ``signoff run signoff/polar_part.toml --only
design,bench`` passes all 11 partition runs and ``signoff run
signoff/polar_top.toml --only design,bench`` all 12 top runs. Their coverage and
mutant scores are given in the specification (Verification).

.. list-table::
   :header-rows: 1
   :widths: 5 25 7 23 22 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Outcome
   * - DR1
     - N = 1024, K = 512, two information bits in a row. The loop table had six
       cycles and the next leaf's g needed one more, so an information leaf cost
       seven cycles against five budgeted, and a frame 7,768 to 8,280 cycles.
     - high
     - Five-cycle loop with the read started in the clone cycle and its data
       going through the crossbar straight into the processing element
       registers. At a left leaf the free elements form the sibling's LLR for
       both bit values, selected at the clone.
     - Loop check of ``python3 model/schedule.py``. Sequencer assertion in
       every bench run. ``FIGURE frame_cycles`` of partition run ``workload``.
     - Loop of five cycles, and no assertion fired. The assertion fails on a
       loop of seven cycles, and a copy held to four cycles fails at the first
       information leaf. ``frame_cycles`` 7,038.
   * - DR2
     - The g after u(255) needs the left subtree's combined partial sums, all
       depending on u(255), plus stored halves: 127 port cycles against 96.
       About 510 cycles per frame were not budgeted.
     - high
     - The model counts every port cycle of every macro. Stored halves sit in
       stage regions of the partial-sum memory, the walk reads each once in
       bit-reversed order and writes both words back during the g, and the
       codeword pass overlaps the next frame's first descent.
     - Port-cycle report of ``python3 model/schedule.py`` for twelve masks.
       ``frame_cycles`` of partition run ``workload``.
     - 7,038 cycles for every mask, 290 of them g stalls on the partial-sum
       port. ``frame_cycles`` 7,038.
   * - DR3
     - A passing-bus beat followed by ``pass_in_valid`` low. The gate closes with
       the valid flop still 1, so the next stage reloads the beat every cycle. In
       reset the valid flops are never clocked and ``pass_out_valid`` is unknown.
     - high
     - Valid flops on the free clock with a synchronous reset. Only the data
       flops are gated, by the valid entering their stage.
     - Top run ``passbus`` (single beats, gaps, bursts and a reset, checked two
       cycles later). ``scripts/xprop_reset.sh polar_top``.
     - ``passbus`` passes, and the top bench fails with the gating fault put
       back. Four-state run passes (DR11).
   * - DR4
     - Frames 1 to 16 fill a 16-entry order FIFO, a short frame finishes and
       returns its credit, and frame 17 is dispatched into a full FIFO. Results
       leave out of order with wrong tags, or a result is never read.
     - high
     - 32 entries, since eight partitions hold up to four frames each, and
       ``llr_tready`` held low before a descriptor while the FIFO is full.
     - Top run ``order``: 40 frames of the mixed set with ``soft_tready`` held low
       for longer than a decode, checking order, tags, the full flag and that
       no frame is lost.
     - Passes.
   * - DR5
     - ``trst_n`` held low with ``tck`` parked, then ``rst_n`` pulsed. TAP state,
       IR, SIBs and ``run`` keep their power-up values, so
       ``bist_clock_request`` is unknown and a ``run`` of 1 would test live
       buffers.
     - high
     - The unscanned ``tck`` registers reset asynchronously from ``trst_n``,
       which is asserted at power-up with ``rst_n``.
     - ``scripts/xprop_reset.sh polar_part`` and ``polar_top``, with ``tck``
       parked. Top run ``resets`` (``trst_n`` alone in mid-traffic). Partition
       run ``ijtag_reset``.
     - Partition four-state run passes on RTL and netlist (416 samples, none
       unknown). Top as in DR11. Both bench runs pass.
   * - DR6
     - The flag of u(600) is in channel word 75, but flags were read only at the
       root. A buffer released once its LLRs were used would be overwritten by
       the next frame while its flags are still needed.
     - medium
     - Flags are read eight at a time into a flag register in idle buffer
       cycles, and the buffer is released only at the end of the last leaf.
     - Partition run ``early_load``: the next frame loads as early as the
       partition allows, with masks whose upper halves differ between frames.
     - Passes.
   * - DR7
     - Reset release drops the "in reset" term of a partition's clock gate, so
       the partition stays in reset until the dispatcher first opens the gate,
       three cycles before its first channel word, or deadlocks waiting for
       ``frame_in_ready``.
     - medium
     - ``clock_request`` resets to 1, so the partition keeps its clock through
       the release until it is idle. With the ports registered, the top's gate
       stays open four cycles after the last transfer, and the partition must
       raise ``clock_request`` within three edges after the edge that takes a
       beat.
     - Top run ``reset_release`` (a frame to every partition from the first
       cycle that ``llr_tready`` allows). Partition run ``clock_request``.
     - Both pass.
   * - DR8
     - ``reg_rst_n`` falls just before a ``reg_clk`` edge. With asynchronous
       assertion the reset reaches some address and data flops of a write before
       the edge and the request flop after it, so the core performs the write
       with some bits cleared.
     - high
     - Every reset synchroniser of scanned logic asserts and releases
       synchronously (two plain flops, timed). The flops holding a request's
       address, data and write bit have no reset.
     - Top run ``regport`` (``reg_rst_n`` in each cycle of a write) and
       ``resets`` (``rst_n`` in each cycle of a write).
     - Both pass.
   * - DR9
     - ``rst_n`` alone during a BIST gives the dispatcher its credits back while
       ``run`` is still 1, and the BIST restarts over frames being loaded. A
       BIST started while a frame is held overwrites it.
     - high
     - A BIST starts on a rising edge of the synchronised ``run``, whose edge
       detector resets to "already seen", and only when the partition holds no
       frame or unread result and its input has been closed for two cycles.
       ``frame_in_ready`` is held low before a descriptor while a BIST is
       pending or running.
     - Partition runs ``bist`` (``run`` set during a frame load) and
       ``bist_reset``. Top run ``bist_reset``.
     - All pass.
   * - DR10
     - A release synchroniser on ``trst_n`` holds the TAP in Test-Logic-Reset
       for two more edges, so it misses the first two TMS values.
     - medium
     - The TAP's asynchronous resets come straight from ``trst_n``, and TMS must
       be high while ``trst_n`` is released.
     - Top runs ``tap_bist`` and ``resets``, with a TMS sequence that moves to
       Run-Test/Idle on the first ``tck`` edge after the release.
     - Both pass.
   * - DR11
     - Power-up with ``rst_n`` and ``reg_rst_n`` asserted together at 16
       ``clk`` and 4 ``reg_clk`` cycles. The core leaves reset before the
       register port's request flop is cleared and performs its unknown
       power-up value as a write, so ``dispatch_enable`` and
       ``partition_enable`` go unknown.
     - high
     - The minimum length of ``rst_n`` becomes 64 ``clk`` cycles (75 ns), which
       covers ``reg_rst_n``'s synchroniser and four ``reg_clk`` cycles.
     - ``scripts/xprop_reset.sh polar_top``, both resets from power-up at
       their minimum lengths, ``tck`` parked and ``trst_n`` low.
     - Failed at 16 cycles (every one of 616 samples unknown). Passes at 64
       (616 samples, none unknown). The top bench now holds ``rst_n`` for the
       64 cycles, and all its runs pass.
   * - DR12
     - Every partition port registered at both ends, buffer A holding a frame
       and the frame for buffer B at its last word. The partition sees a taken
       word two cycles late, so a ready that stays high to the end of the frame
       takes the next descriptor, sent in the cycle after the last word, while
       no buffer is free.
     - high
     - Ready rules of the interface specification (Partition frame
       interface). The slice offers a descriptor or last word for one cycle
       and again every third cycle until its captured ready shows it taken.
       On the result side ``result_valid`` is low in the cycle after every
       taken beat. A second, independent reading of this change worked the
       cases of the row chains cycle by cycle and found no loss,
       duplication or deadlock. It found that the documents had claimed a
       four-cycle gap on ``result_valid`` that a stalled sink shortens to one
       cycle (corrected), a reset-table cell one edge late (corrected) and no
       stated minimum reset length for the partition (now 16 cycles).
     - Partition runs ``early_load``, ``backpressure`` and ``bist``. Top run
       ``smoke`` with ``top_lengths`` into a sink ready in 10% of cycles.
       Top unit bench ``frames +stub_stall=30`` with a stand-in partition that
       drops ready wherever the rules allow.
     - All pass. No top run reaches the east-end result queue taking and
       popping at one entry, so a mutant there survives.
   * - DR13
     - A passing-bus leg of about 150 um with no repeater, about a third of
       them on M2 (46 ohm/um). Route 6 left 892 pins over the 320 ps slew
       limit on extracted parasitics, up to 519 ps, and the strongest drivers
       still left 292.
     - high
     - Rows in one island halfway along each leg, and a BUFx6f repeater in
       the island or crossing nearest the middle of every spine net that
       passes one, until no leg is longer than about 75 um (specification,
       Top floorplan). The reading found that the middle legs could keep a
       150 um piece between two islands (repeaters now also at the second
       crossing, inserted until none is added, and placement stops on a leg
       over 100 um), that tapcell's default 2 um halo left the islands 28
       rows (now 1.08 um, 35 rows), that one strap pair per island would
       drop 2.6% on its rails (islands now three strap pitches wide and
       aligned to the straps, M7 every 5.4 um), and that the entry leg's
       port buffer was a BUFx2 (now BUFx6f).
     - Route 7: global route and the electrical and slack checks of its
       sign-off run.
     - Global route without overflow, 818,010 um of wire (route 6: 825,672),
       22 slew pins on its estimate (route 6: 79). The sign-off figures are
       in runs/top_route7.rst.
   * - DR14
     - Full load with the bus toggling every cycle. Route 6 dropped 6.70% on
       VDD against the top's 1.8% share, mostly along the M9 straps (one of
       1.6 um a net every 50 um) between bumps of one net 100 um apart.
     - high
     - M8 and M9 fingers of 1.5 um alternating VDD and VSS every 2.5 um, bumps
       centred on the die with the fingers aligned so that each pad covers
       three of its own, and M7 straps every 5.4 um (specification, Top
       floorplan). The reading found the pad model optimistic, since no M9
       pad can land on one net alone; the integration notes now require the
       chip's bump layer to do that. ``scripts/bump_sources.tcl`` fails unless
       every pad covers three fingers of its net.
     - The finger grid put on route 6's layout, and the ir check of route 7's
       sign-off run.
     - On route 6's layout 3.72% on VDD and 4.32% on VSS, all under the bus
       cells, with the partition pins at 1.5% to 1.75%; route 7 in
       runs/top_route7.rst.
   * - DR15
     - An input port reaching a clock gate's enable: ``soft_tready`` through the
       collector's ``frame_sent`` to the frames-out counter's gate, which is
       clocked about 200 ps before the registers' mean arrival that the 470 ps
       budget counts from. Route 7 missed setup there by 24.9 ps at SS.
     - medium
     - A pending flop registers ``frame_sent`` and enables the gate a cycle
       later; a read adds the pending bit, so the register reads as before
       (specification, Clock gating).
     - ``tests/formal/frames_out``: every output of the new module equals the
       old one from reset (abc pdr), with covers of a read in the cycle of a
       sent frame and of the 32-bit wrap.
     - Proof passes; the check fails on a version that reads the count without
       the pending bit. Sign-off timing of route 8 is still to come.
   * - DR16
     - Hold buffers at the top's tree: route 7 added 8,191 on about 21,000
       synthesised cells, 6,295 of them on scan paths between taps whose clock
       paths shared only the root, each tap with up to 580 ps of delay buffers
       of its own, against which the 5% derate counts.
     - medium
     - The partitions' gates on a trunk of their own, the top's taps behind one
       root, and the delay that every tap below a trunk point needs put in front
       of that point (specification, Top floorplan; runs/top_route8.rst).
     - Tree stage on route 7's placement with each plan, then route 8.
     - 8,299 against 6,379 hold buffers on route 7's placement; route 8's tree
       6,450, of them 4,451 on scan paths between neighbours under one tap.
   * - DR17
     - Slew misses that appear only after extraction: route 7 had 22 pins over
       at global route and 512 at sign-off, 421 of them stage 2's SDFHx1 flops
       driving 80 to 90 um spine legs (scan flops are on the resizer's
       don't-use list) and the rest row-slice and scan-enable nets at 1.23 to
       1.29 times their estimate.
     - medium
     - Stage-2 flops on spine legs over 50 um take the SDFHx4 size at global
       route, and repair_design runs there with a 20% slew margin.
     - Route 8's global route, then its extracted parasitics.
     - No pin over the limit at global route; the extracted figure is still to
       come.
   * - DR18
     - The dispatcher's clock gates were shown equal to the ungated dispatcher
       by a bounded check of 16 cycles only.
     - low
     - None needed in the design.
     - ``tests/formal/dispatcher_gating``: k-induction on z3 over both versions
       from any common state, every output and register equal.
     - Proof passes, unbounded; it fails within its first cycles when the
       credit gate loses its ``buffer_release`` term.
   * - DR19
     - A push and a pop of the order FIFO in one cycle, which must leave its
       count unchanged (``order_fifo.sv``, the else branch at line 43), is not
       reached by any top bench run.
     - low
     - None needed in the design.
     - Top unit bench run ``push_pop``: 400 short frames, a 30% source gap and
       a sink ready 60% of the time, with the FIFO count checked every cycle.
     - Passes and meets the case 15 times; with the branch changed it fails.
       Sign-off coverage counts only the top bench, so the line stays in its
       uncovered list (99.2% of lines).
   * - DR20
     - A chain's last piece is cut from a walk of the south half of the die, and
       nothing ties it to the x of its own scan output. A chain can end on
       stage-2 bus flops about 300 um from its port, a path that ``func`` and
       ``mbist`` time at 1.176 ns with no outside budget.
     - medium
     - None in the stitching. The flow times every scan output against a 470 ps
       outside budget, far stricter than sign-off's, up to the tree stage.
     - Tree stage of the early top (runs/top_early1.rst), then sign-off's
       timing check in ``func`` and ``mbist`` on the next routed top.
     - Early top: setup +64.7 ps at SS under the flow's budget. Sign-off figure
       to come.
   * - DR21
     - Each of the 16 chains hops from an upper partition's scan output on the
       north edge to the lower partition's scan input on the south edge, about
       300 um, and no rows stand over the partitions, so the hop may break the
       320 ps slew limit.
     - medium
     - None in the plan. Since route 12 a link whose ends stand in different
       margins or channels gets a buffer at each corner of a path through them
       before the resizer repairs it (specification, Scan), so the hop runs
       down the nearest channel with its buffers in the channel's rows. The
       second ECO round puts a repeater on a net that the router still takes
       round a partition.
     - Slew at global route, and sign-off's electrical check on the next routed
       top.
     - Route 12's global route: no slew pin over the limit. Sign-off figure to
       come.
   * - DR22
     - The lock-up latch works only if ``clk`` and ``reg_clk`` come from one
       tester edge, and the shift constraints keep the two clocks apart, so
       the latch path has no hold check. ``func`` and ``mbist`` must hold
       ``scan_en`` at 0, or the 300 um hops are timed at core speed.
     - low
     - The specification (Scan) states the tester's requirement and what each
       mode times. ``func`` and ``mbist`` hold ``scan_en`` at 0 by case
       analysis.
     - ``scripts/scan_shift.py`` on the early top's netlist, with both clocks
       pulsed on one edge.
     - 16 chains shift with no mismatch, chain 9 through the latch; with the
       latch removed the run fails.
   * - DR23
     - The plan said every flop but the TAP and IJTAG network is scanned, while
       the reset synchronisers reset asynchronously and ASAP7 has no such scan
       flop.
     - low
     - The reset synchronisers assert and release synchronously, so they take
       scan flops like the rest of the logic, and ``test_mode`` bypasses them.
     - ``scripts/scan_shift.py``, which fails if a scan flop is on no chain.
     - 37,066 of 37,066 scan flops on chains on the early top.
   * - DR24
     - The rail estimate of 8 uA per um gives 0.5% at 10.8 um, an eighth of route
       6's 3.7%, while the psm table implies about 190 uA a stack, about 28 uA
       per um. The projection of under 1.6% rests on an offset measured with
       seven cuts only.
     - medium
     - The specification now gives route 6's drop as the grid's, not the rail's,
       and the psm figures as the basis. Four cuts (1.35% in psm) are the
       fallback.
     - Sign-off's ir check on the next routed top.
     - To come.
   * - DR25
     - The die has less headroom than one partition grid step: a partition of
       137.16 um gives 621.0 x 327.24 um, over the 202,000 um2 limit.
     - medium
     - None for release 1.1, whose partition stays as released at 136.08 um. A
       larger partition would have to take its area from the margins.
     - Sign-off's goals check on die area.
     - 200,470 um2 on route 9; unchanged by release 1.1's floorplan.
   * - DR26
     - The plan's "one island halfway along each leg" could put the middle leg's
       island on the middle crossing and leave 148 um pieces.
     - low
     - The specification states four islands, at about x = 83, 240, 388 and
       539 um, as the floorplan script builds them.
     - Placement's spine repeater stage, which stops on a leg over 100 um.
     - No leg over 100 um on the early top.
   * - DR27
     - "About a third of every leg runs on M2" does not follow from the track
       counts: M4 and M6 hold 437 tracks, so only 76 bus nets need M2.
     - low
     - The specification gives the count. Layer assignment is the global
       router's.
     - Sign-off's electrical check on the next routed top.
     - To come.
   * - DR28
     - The plan's 123 um partition would give 564.84 x 298.08 um with the
       rounding rule, not 564 x 298.
     - low
     - The specification gives the rounded figure.
     - None needed.
     - Corrected.
   * - DR29
     - Top wires on M7 over a partition, and tree wires that the router may
       put there, are in neither level's extraction. The partition's views were
       made with nothing above its M6, the top is extracted over the partition's
       abstract, and flat timing reads each level's SPEF on its own. The
       partition signs off with +2.37 ps of setup and +9.7 ps of hold.
     - high
     - The specification (Top floorplan) and the integration notes say that
       these wires are not in the partition's views. No change to the flow yet.
     - The M7 wire length over each partition and the clock nets that cross one,
       counted on the routed top. A re-extraction of the most covered partition
       with the top's wires above it has not been run.
     - To come.
   * - DR30
     - The second ECO round's supply trim removed every supply via that a
       router fault touched, up to M7, and over a partition those include the
       V6 arrays that feed the partition's M6 supply pins. The partition's own
       ir check counts every pin as fed.
     - medium
     - ``flow/eco_supply_trim.tcl`` keeps every via inside a partition's outline
       and reports the fault as a kept partition feed.
     - A fault report with one M7 fault over ``u_part1`` and one M3 fault in
       the south margin, on route 12's global-route database.
     - The feed over the partition was kept and the rail stack in the margin
       was removed.
   * - DR31
     - Nothing checked that M8 stays free of signal wires, and the databases of
       the global-route and ECO repair stages record M8 as their top routing
       layer, so a database left with the global router's setting would reach
       sign-off unnoticed.
     - medium
     - ``scripts/check_top_floorplan.tcl`` fails unless the top routing layer is
       M7 and no signal wire shape stands above M7.
       ``make check-floorplan-top-faults`` runs it on the placed top and on two
       bad copies, and ``make signoff`` runs both targets.
     - ``make check-floorplan-top-faults`` on route 12.
     - The placed top passes. The global-route database fails on M8 as the top
       layer, and a copy with one signal wire on M8 fails on that wire.
   * - DR32
     - Only scan links get corner buffers. Any other net whose pins stand in
       different margins or channels is still buffered by the resizer along a
       straight line, and its buffers can land on opposite sides of a partition,
       where no horizontal layer is free.
     - medium
     - None yet. The global router takes such a net round the partition.
     - The five-round diagnostic route and the global-route stage.
     - Route 12: one such net of the dispatcher (234 overflowed edges after
       five rounds), routed without overflow by the stage's global route.
   * - DR33
     - The corner buffers are legalised after the tree is built, and between
       route 11 and route 12, on the same placement, the tree's hold buffers
       rose from 1,729 to 2,190, the partition class from 239 to 534.
     - medium
     - Every cell that existed before the corners is locked during their
       legalisation, so that only the corner buffers move.
     - Comparison of the two tree-stage databases, and the tree stage run again
       on route 12's placement with the lock (route 13).
     - No flop had moved, but 51 clock-tree inverters and buffers had, by up to
       2.16 um. With the lock the tree stage gave 1,726 hold buffers, 239 in the
       partition class and 148 on scan paths, as route 11 without corners.
       Route 12's routed databases were built before the lock.
   * - DR34
     - The specification said that a link may move north or south on M7 over a
       partition, but the corner rule plans such moves only in margins and
       channels, and a link from a stage flop at a crossing to the west margin
       runs along the spine beside the bus.
     - low
     - The specification (Scan) states the rule as the script applies it.
     - ``scripts/scan_shift.py`` on the corner-buffered netlist in
       ``make gatelevel``.
     - To come.
   * - DR35
     - With the island blockages, the spine holds 1,547 repeaters against
       1,118 on route 10b, and the psm estimate that chose three-cut stacks was
       made before the blockages, with its worst cells among the island
       repeaters.
     - medium
     - None. Four-cut stacks (1.35% in psm) stay the fallback.
     - Sign-off's ir check on the routed top.
     - To come.
   * - DR36
     - A top wire over a partition runs about 155 um with no row for a
       repeater, about 1.9 kohm and 23 fF at the platform's M7 figures. ASAP7
       has no antenna rules, so no check judges such a wire for antennas.
     - low
     - The integration notes state that the top routes signals on M7 over the
       partitions.
     - Sign-off's electrical check.
     - To come.
   * - DR37
     - The integration notes described the top's M7 over the partitions only
       as straps, and the design review had no row for this change.
     - low
     - The integration notes (Views) and these rows.
     - None needed.
     - Added.

The review did not check the passing-bus leg timing or the power ratios in
figures, for lack of cell data. The legs were first timed in top run 1, which
missed all three (specification, Timing). The power ratios have not been
measured at the top.
