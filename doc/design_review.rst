Plinth-MQE design review
========================

The first review (R1 to R12) was made before any design work, by reviewers who had no part in the
architecture and were given only the requirements and the architecture. They worked concrete cases through it
and recomputed its budgets. A second review of the revised design and of Plinth-MQE interface gave S1 to S6.
Each finding below comes with its failing case. The fixes are now part of Plinth-MQE specification and
Plinth-MQE interface.

The fixes of R1 and R2 were changed after both reviews, when the RTL came to take walk slots at the chain
element instead of at landing (Plinth-MQE specification, Throughput). The rows give the fix as built. That
change has not had a review of its own.

Severity is high for a deadlock, lost or wrong data, or a missed target, medium for a fault with a narrower
trigger or a local fix, and low for a fit that the first layout shows. The last column names the testbench run
that covers the fix, by its plusargs as the sign-off bench names them, or the layout run record that shows it.
It says which run covers a fix, not whether that run passes. The sign-off bench builds the default
``LANES`` = 3 only. Parts that no run covers are named in the row.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - At 8 lanes with chained requests posted freely, 32 frames hold the 32 walk slots by about cycle 1,410 and
       the pool is full by about cycle 2,430. The next frame's first beat finds no slot, ``host_cpl_ready``
       falls, and the segment beats that would end the walks wait behind it on the same channel.
     - high
     - Landing never refuses a beat. A walk slot is taken by the lane's chain walker when the walk reaches the
       frame's chain element, so chained frames wait in the lane queues and none is discarded for want of a
       slot. Landing discards a frame, counts it and reads it again only when no pool slot or lane-queue room
       is free. Intake stops frame reads while more than ``CONTROL[8:0]`` frames wait, and on three further
       rules (Plinth-MQE specification, Throughput). Slots are not reserved when the read is sent, since that
       caps reads in flight at 256 against the 320 that one frame every 4 cycles needs.
     - ``+test=chained`` at 3 lanes: 400 chained requests posted far faster than the engine takes them. The host
       model fails on ``host_cpl_ready`` low in any cycle outside reset and on a beat held for 2,000 cycles,
       and the scoreboard on a second reply for one ID. ``+test=pool`` fills the pool, so frames are discarded
       and read again. At 8 lanes the derivative's sign-off runs both tests on the 8-lane cases
       (tests/cases/lanes8, 544 posts in the chained case), and both pass.
   * - R2
     - A walk slot held from its read to the last beat, plus about 17 cycles inside the block, gives
       1,297 / 32 = 40.5 cycles against the goal of 40.0 at 8 lanes.
     - high
     - The slot's credit returns at the first beat of its segment. The plan issued the segment read at landing,
       on the beat that carried the chain element, and under a flooding host it discarded and read again the
       frames that found no slot, for about 57 cycles a request at 8 lanes. As built, a walk waits for the slot
       at its chain element and the segment read follows the credit after a turnaround of 4 cycles. A slot is
       then held 1,281 - B + 4 cycles, which gives 106.1 at 3 lanes and 39.8 at 8 with B = 12.
     - ``+test=chained`` prints ``chained_interval``, which the locked goal holds to 1,280 / (4 x LANES). Its
       window of requests 100 to 360 is not a whole number of rounds of slots and can bias the figure by more
       than the margin (Plinth-MQE specification, Verification).
   * - R3
     - In the ECO revision, a frame has end of list at ``w3`` and its chain element at ``w5``. The walk ends at
       ``w3`` while the segment read is outstanding, the slot goes to the next request, and that request is given
       the first one's segment. In the base, the second segment of a two-segment list under long back-end
       back-pressure lands over elements of the first that are not yet walked.
     - high
     - A half is free only once its walk has ended and the last beat of its read has landed. The next segment of
       a walk goes into the half that it has just walked (S3). Since R1's change a segment read is issued only
       when the walk reaches its chain element, so the ECO case no longer arises. The rule is kept.
     - ``+test=flow``: 48 two-segment chains, more than the walk slots, so that slots and halves are reused, and
       six two-segment chains of 40 and 30 elements under a 1,500-cycle stall of ``be_desc_ready``. An assertion
       in the chain walker fails any run in which a half is written while its walk does not wait for that read.
       Not covered: the ECO revision's runs, which need the ECO patch and its cases.
   * - R4
     - End of list at ``w3`` with chain offset 9 in an 8-word frame makes the base walk go past ``w7`` into the
       next slot. A chain element that names 200 elements overruns its half.
     - high
     - Landing ends a request whose header chain offset is over 7 with an error reply. A chain element with
       length 0 or over 64, or a next offset not below its length, ends the request when the walk reaches it
       (S4). Every walker stops at the last element of its frame or segment.
     - ``+test=errors``: header chain offsets 8, 9 and 255, chain elements of length 0, 65 and 200, next offsets
       6 of 6, 9 of 4 and 255 of 2, and a length of 70 in a second segment, each ending in an error reply.
       ``+test=registers`` has offset 9 and length 0. Not covered: the RTL assertion that walker addresses stay
       inside their slot or half, which does not exist.
   * - R5
     - A frame read answered by one beat with ``error`` and ``last`` leaves words 2 to 7 of the slot's previous
       frame, which go out under the new ID. After a core reset alone, about 320 answers to earlier reads arrive
       and are taken as new. The host posts an ID that is still in use.
     - high
     - A table of outstanding reads in flops, one entry per message ID and per chain-buffer half and cleared by
       ``rst_n``, checks every beat. Unknown tags are dropped and counted, and failed, short and long reads end
       their request with an error. Both neighbours drop answers to reads from before ``rst_n``. A post for an
       ID in use is refused and counted.
     - ``+test=errors`` (failed, error-ended, short and long frame and segment reads, five unknown tags and a
       reused ID), ``+test=resets`` (core resets in mid-traffic, then the same IDs posted again) and
       ``+test=registers`` (a reused ID and two unknown tags, with the counters read back).
   * - R6
     - ``rst_n`` falls between edges while ``host_post_valid`` and ``host_post_ready`` are both 1. The ready
       flop clears only at the next edge, where the transaction layer sees a completed transfer that the engine
       then drops.
     - medium
     - The first fix (an AND of each ready with its synchronized reset) does not work and is replaced by S5.
     - ``+test=resets``
   * - R7
     - The worst lane and bank across the 160 um pool, with each macro's read data pins at one end of its pin
       edge and its address and clock pins 84 um away at the other, give 340 to 377 um of loop wire (about 210
       to 330 ps) and about 400 ps of logic against about 557 ps. The same orientation leaves north-row clock
       pins about 84 um from the band, for about 75 ps of slew against the kit's 60 ps.
     - high
     - Every macro turned so that address, enable and clock face the band, element bit 127 on the read data
       pin nearest the band, pre-decoded bank requests, SLVT on the loop, and the wire written into the loop
       budget. The planned cluster of frame walkers under the pool is not held by any region.
     - First placement at 3 and 4 lanes gives the walk loop +68.6 ps at placement, +64.1 ps after the clock
       tree and +40.1 ps after global routing against +40 ps, and clock-pin slew at TT of at most 52 ps after
       the trial tree. Detailed routing and extraction are not covered yet.
   * - R8
     - Unchained requests of 4 elements load ``be_desc_`` to 100%. After a 2-cycle stall the dispatch FIFO sits
       at an even occupancy where each push and pop meet in one single-port bank, and the lost cycles never
       return. A chained request with two full segments sends about 130 descriptors, over three times the
       40-cycle goal.
     - medium
     - The sustained workload uses 1 to 4 elements (2.5 on average). The dispatch FIFO gives a read priority
       and holds a colliding write in flops. The chained workload keeps E + L below the interval.
     - ``+test=workload``, whose ``unchained_interval`` is the worse of the windows before and across a 2-cycle
       drop of ``be_desc_ready``. Long segments (63, 64 and two of 64) run in ``+test=flow``, which measures no
       figure, so no run measures the port bound of long lists.
   * - R9
     - At FF, landing's write address reaches a pool ``addr_in`` through the shared address mux in about 55 ps
       against 63 ps of macro hold and uncertainty. Hold buffers placed after the mux lie on the walk loop, at
       about 30 ps each at SS.
     - medium
     - Short paths join each bank's address mux through their own branch, where the hold buffers go, and the
       loop's nets are kept free of hold repair.
     - First placement at 3 and 4 lanes gives hold into the pool's address and enable pins at FF of +20.1 ps,
       +19.7 ps and +14.6 ps at the three stages, and no hold cell on the 200 worst loop paths at any stage.
       Detailed routing and extraction are not covered yet.
   * - R10
     - On one in-order post channel, a driver posts 300 reply-free addresses and then a request. The 257th
       address waits for cache space that only replies free, and the request waits behind it. A full request
       FIFO holding back an address that a reply needs deadlocks the same way.
     - medium
     - Separate ``host_post_`` and ``host_free_`` channels. With S2, neither ready waits for progress.
     - ``+test=flow``: 300 reply-free posts and then one request, which must be replied to, and later 1,400
       posts over the 1,024 IDs while replies go on. Every run fails when ``host_free_ready`` stays low for more
       than 16 cycles with fewer than 256 addresses unused.
   * - R11
     - A frame with no data element sends no descriptor, so the back-end never completes the request and its
       ID never frees.
     - medium
     - Such a request sends one descriptor flagged empty and last.
     - ``+test=flow`` (no-data requests with and without a chain offset), ``+test=latency`` and ``+test=mixed``
   * - R12
     - A stack of two ``fakeram_256x64`` is 84 um tall, which with halos does not fit the 86 um band.
     - low
     - The 256x64 stacks stand in the south row and the 64x256 pairs in an east column, with channels of about
       7 um.
     - First placement at 3 and 4 lanes places every macro legally in the rows and the east column. Global
       routing left 1,021 tracks of overflow, worst in the band under the pool (111%), not at the stacks.
   * - S1
     - A walk fails at a chain element after some of its descriptors have gone out. The back-end holds a list
       without a last descriptor and never completes it. An error reply sent at once would free the ID while
       the back-end still holds its descriptors, and a later completion would meet the reused ID.
     - high
     - The request ends with one descriptor flagged last, aborted and empty, and its error reply waits for the
       back-end's completion. A fault found at landing, before any descriptor, is replied to once its entry
       has passed the request FIFO again.
     - ``+test=errors`` (bad chain elements, failed segment reads, and a bad chain element in a second segment
       after descriptors of two containers) and ``+test=mixed``
   * - S2
     - A request FIFO of whole 64-bit posts in one 256x64 macro holds 256 of the 1,024 IDs. Once it is full,
       ``host_post_ready`` waits for progress, and the reply-free posts behind it in the transaction layer's
       ordered posted writes wait too.
     - high
     - The FIFO holds message IDs only, four 16-bit slots a word, so all 1,024 fit, and the frame index goes into
       the tracking entry at post time. The driver keeps at most 256 unused reply-free addresses, the cache's
       size. Neither ready waits for progress.
     - ``+test=flow``: 1,400 posts over the 1,024 IDs with the request FIFO full while replies go on. Every run
       fails when ``host_post_ready`` stays low for more than 16 cycles.
   * - S3
     - Under R3's first fix a walk's next segment goes to the other half of its slot. Once the first segment's
       first beat has landed, that other half belongs to the next request given to the slot, and the walk's
       next segment overwrites it.
     - high
     - A walk's next segment is read into the half that it has just walked, once that half's last beat has
       landed. The other half serves only the next request given to the slot.
     - ``+test=flow``: 48 two-segment chains that reuse slots and halves, and six under a 1,500-cycle stall of
       ``be_desc_ready``. Not covered: the RTL assertion of R3, which does not exist.
   * - S4
     - In the ECO revision a frame ends its list at ``w3`` and has a chain element at ``w5`` with segment length
       0, or whose segment read fails. A check at landing ends the request with an error although the walk ends
       cleanly at ``w3``. In either revision an error reply issued at landing can also overtake descriptors
       already sent.
     - medium
     - Chain-element faults and segment-read faults are kept with the walk's buffer half, applied only when the
       walk reaches that chain element, and discarded if the walk has ended before it. As built the chain
       element is checked, and its segment read issued, only when the walk reaches it.
     - ``+test=errors``, and ``+test=flow`` with a failed segment read behind an end-of-list element, which the
       base revision reaches. Not covered: the ECO case, which must end with a normal reply and early end set,
       and needs the ECO patch and its cases.
   * - S5
     - R6's fix ANDs each ready with its synchronized reset. That reset changes only at clock edges, so the AND
       does not stop the transfers at the edges just after ``rst_n`` falls. It also puts a gate between the
       ready flop and its pin, against the registered-output rule and the port budget.
     - medium
     - Both edges of each reset pass a two-flop synchronizer. Port flops clear at the third edge after the fall
       and the logic behind them at the fourth, so a transfer at edges 1 to 3 is handled normally until the
       reset clears it. No gate sits on a ready output, and for scan ``test_mode`` bypasses the synchronizer of
       the logic reset alone.
     - ``+test=resets``: each reset at a random phase, in every ``reg_clk`` cycle of a counter read and with
       every input valid held. Every run fails on a transfer from the fourth edge into a reset to the fourth
       edge after it.
   * - S6
     - A core reset between the two beats of a reply frame leaves the transaction layer with half a burst, which
       the engine's first write after the reset would complete at the wrong address. The back-end likewise
       holds descriptors without the last one, to which descriptors of a reused ID would be added.
     - medium
     - An interface rule makes both neighbours discard, on ``rst_n``, every posted burst and descriptor list that
       they hold only in part (Plinth-MQE interface, Clocks and resets).
     - ``+test=resets``, with a core reset between the beats of a reply frame and one between two descriptors
       of a request, the testbench's models following the rule.

Review of the revised plan
--------------------------

The revision that moved walk slots to the chain element, added the frame-read throttle rules and chose three
lanes was reviewed in the same way, against the requirements, the specification and the interface alone. Its
findings are V1 to V12.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - V1
     - The unchained figure is taken between the last descriptors of two requests, so it moves with their
       element counts. With one element at the window's start and four at its end, a stream at exactly one
       request every 4 cycles reads 4 + 3/699 = 4.004.
     - high
     - The figure is to be measured on events that do not depend on the element counts at the window ends, with
       the 2-cycle stall inside the window. Open until the bench is changed.
     - ``+test=workload`` (3.999 on the current case file)
   * - V2
     - A window of 260 chained requests is 21.67 rounds of 12 walk slots, and 12-beat segments leave a slot 7
       cycles of margin. The bench read 107.22 against 106.7 while the engine ran at about 106.1.
     - high
     - The window spans whole rounds of 4 x ``LANES`` requests, and the segment is 192 / ``LANES`` elements (64
       at 3 lanes), so a slot has 27 cycles of margin.
     - ``+test=chained``: 104.44
   * - V3
     - At the start of a chained stream the beat budget lets about 320 frame reads out in the first round trip.
       At 3 lanes only 18 frames give their pool slot back before the first segment lands, and in the chained
       run 56 are discarded and read again much later.
     - high
     - No change to the design: the discarded frames are read again and every request completes. The window of
       the chained figure is counted in the order of completion, so the late requests do not enter it. The
       specification now states the effect.
     - ``+test=chained``, ``+test=pool``
   * - V4
     - In the ECO revision one early-end flop per lane would serve both of the lane's walks, so a walk that ends
       early in the frame walker marks the reply of a chained request walked to its end in the chain walker.
     - high
     - The early-end bit must travel with each walker's own descriptor entry and reach the request's last
       descriptor. To be built with the ECO.
     - not covered: the ECO is not built
   * - V5
     - A request's frame elements wait in the frame walker's queue under back-pressure while its segment lands,
       and the chain walker's queue could send later elements first.
     - medium
     - Already handled: the hand-over to the chain walker is itself an entry of the frame walker's output queue
       and takes effect only when every earlier element has left.
     - ``+test=mixed``, ``+test=flow`` (segments under a 1,500-cycle ``be_desc_ready`` stall)
   * - V6
     - Lanes are taken in turn whatever the frame, so with every third request chained at 3 lanes every chained
       frame goes to one lane, which has 4 walk slots instead of 12.
     - medium
     - Fixed. Chained and unchained frames take the lanes in a turn each, so chained frames spread over the
       lanes and unchained frames keep their order. With every third request chained the interval fell from
       45.54 to 35.00 cycles a request, and the sustained workload's port trace is unchanged. Mixed traffic has
       no target, so the figure is reported and not bounded.
     - ``+test=interleaved`` (figure ``interleaved_interval``, no bound)
   * - V7
     - The port flops leave reset at the third edge after ``rst_n`` rises, one edge before the logic, and a
       ready computed from the reset state could complete a transfer at the fourth edge.
     - medium
     - Already handled: the ready flops are held while either stage of the reset is asserted.
     - ``+test=resets``
   * - V8
     - A ``reg_rst_n`` alone during a counter read leaves the core's acknowledge high, and the next counter read
       could take that stale acknowledge and return the earlier register's value.
     - medium
     - Already handled: the register side raises a new counter request only once the synchronized acknowledge
       reads low.
     - ``+test=resets`` (a register reset in each ``reg_clk`` cycle of a counter read)
   * - V9
     - The host answers in order, so a segment read taken just after a frame read queues behind it, against the
       statement that segments never do.
     - medium
     - The specification is corrected, and the 64-element segment's margin of 27 cycles absorbs the delay.
     - ``+test=chained``
   * - V10
     - Since a segment is read only at its chain element, the rule that drops a segment fault of an ended walk
       can never act, in either revision.
     - medium
     - The rule is removed. Each half of the chain walker keeps one fault flag, set by a bad chain element or a
       failed segment read and cleared when the aborted descriptor is sent, and the abort no longer depends on
       whether the walk is still going on. An assertion in the chain walker fails a run in which a segment lands
       in a half whose walk is not waiting at its chain element.
     - ``+test=errors`` (bad chain elements and failed segment reads) and ``+test=flow`` (a failed segment read
       behind an end-of-list element), with the assertion in every run
   * - V11
     - The specification counted discards of a first beat within four cycles of another frame's in
       ``DISCARDS`` in one place and not in the counter table.
     - low
     - Corrected: the RTL counts them, and both places now say so.
     - ``+test=errors``
   * - V12
     - Floorplan figures: the core is 71,395 um2, the rows at 3 lanes are 202.3 and 161.8 um and do not end
       alike, and the west strip at 8 lanes is about 22 um.
     - low
     - Corrected in the specification.
     - first placement record

Review of the fast grade's timing plan
--------------------------------------

The timing plan of the 1.2 GHz grade (Plinth-MQE specification, Speed grades) was reviewed in the same way,
against the requirements and the specification alone, by recomputing its budgets. It was written after the
grade's first layouts, so its figures could be checked against them. The findings are G1 to G9. No
architecture changed with the grade, so the rest of the plan was not reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - G1
     - The plan left 328 - 190 - 73 = 65 ps from ``be_desc_ready`` to dispatch's port clock gate, below the
       +71.3 ps that sign-off read on that path, so one of the figures was wrong.
     - medium
     - The 190 ps was the reply engine's gate. Each gate's own early arrival is now given from the fast base:
       166 ps for the reply engine's and 117 ps for dispatch's, with 67 ps of setup, which leaves 190 and 145 ps.
     - sign-off of ``mqe_fast`` (input ports)
   * - G2
     - The flop's clock to output and setup (80 and 25 ps) differed from Pipeline's (90 and 20 ps), so the
       output budgets read 345 and 250 ps where Pipeline's figures give 333 and 238.
     - medium
     - Pipeline's figures are used, and the port and macro-input budgets recomputed.
     - sign-off of ``mqe_fast`` (output ports)
   * - G3
     - The tracking table's worst path ends at a bank's write data, which Memories said no view checks.
     - medium
     - Memories was wrong: every macro view has setup and hold checks on write data, and sign-off times them.
       Memories and Verification are corrected.
     - sign-off of both grades (slack)
   * - G4
     - With a host round trip fixed at 1,219 ns in place of 1,280 cycles, the fast grade needs 1,463 cycles and
       the chained interval at 3 lanes grows to about 121 cycles against 106.7.
     - medium
     - The requirements give the round trip in cycles, and the bench's host answers in cycles of the grade's
       clock. The plan and the integration notes now say what a host fixed in time gives.
     - ``+test=chained`` at 0.833 ns
   * - G5
     - Unit delays were given as derated in one place and as nominal in another, so the walk loop's levels of
       the two grades were compared on different bases.
     - low
     - Gate delays are given before and after the derate, wires before it.
     - none (plan figures)
   * - G6
     - Functional ECO kept 40 ps for the ECO without naming the grade, and the 10.4 ps that the ECO cost was not
       given there.
     - low
     - Both reserves and the ECO's measured cost are given.
     - route check of each grade's ECO (walk loop)
   * - G7
     - The plan said that no target is scaled, yet bounds crossings by 0.833 ns, and called that bound the
       specification's, which the requirements do not give.
     - low
     - It is the block's own bound, set by each grade's limits, and the text says so.
     - sign-off of ``mqe_fast`` (sdc, constrained)
   * - G8
     - The register port holds 330 SLVT cells, a use that the SLVT plan did not name.
     - low
     - Named in the plan with its likely cause, the shorter bound on its paths into the core domain. The
       block's share stays 5.5%.
     - floorplan check and the final cell report
   * - G9
     - Resets gave the core reset's least length as 14.3 ns, which holds at 0.952 ns only; at 0.833 ns it is
       12.5 ns against the 12 ns of three ``reg_clk`` periods.
     - low
     - The fast grade's figure is given. It still exceeds three ``reg_clk`` periods.
     - ``+test=resets`` at 0.833 ns

Review of the spare-cell plan
-----------------------------

The spare-cell plan and the metal-only ECO (Plinth-MQE specification, Spare cells and Functional ECO) were
reviewed by a reader who had no part in them and was given only the requirements and the specification. It
was made on the figures of the first layouts with spares, and worked four cases through the plan: the ECO's
cone placed on the spares near the walk loop, a spare flop in a chain under scan shift, repair after the spares
are placed, and equivalence and four-state simulation with the spares present. The findings are P1 to P13.
The reader found sound the cell totals against both grades' ECOs, the cost arithmetic, the standard grade's
walk-loop cost, the spare flops under shift and capture, their clock-tree sinks, the protection from repair,
the spares under equivalence and four-state simulation, and the rules that keep the change on metal only. The
rows give each fix as built for run s9 (Spare cells in both bases).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - P1
     - The fast base kept 15 ps of walk-loop slack for the change, and the metal-only change took 21.1 ps of
       it on the first layouts (+63.9 to +42.8 ps). A base that met exactly its 15 ps would end at -6.1 ps, and
       the stage does not repair setup.
     - high
     - Both grades' bases keep 40 ps on the walk loop for the change, and the route check of each base fails
       below it. In run s9 the bases had +111.5 and +42.2 ps.
     - route check of each base (walk loop), ``make route-check-bad``
   * - P2
     - The distance bound of the spare check (box width plus height plus 8 um, about 45 um on the band's grid)
       allowed about 63 ps of wire and cell on the walk loop, over the 40 ps kept, and the frame walkers in the
       west strip stood on the 40 um grid, where a walker cell was up to 64.5 um from a spare.
     - high
     - The west strip takes the band's 20 um pitch over its whole height. The spare check bounds every walker
       cell on the fine grid to 27 um from a spare of each logic kind, the distance that (40 - 6) ps allows out
       and back at 0.63 ps/um, where 6 ps is the cost of an LVT spare in place of an SLVT gate. Walker cells on
       the coarse grid, in the macro rows' channels where no cluster may stand, stay unbounded and are only
       reported. In run s9 the largest was 37.2 um (standard grade), about 53 ps with the spare's own cost, so
       this remains a weakness of the plan.
     - spare check of each base (spare distance at the walkers)
   * - P3
     - A walker's share of the larger ECO is 3 ``AO32x1`` and 2 each of ``AND3x1``, ``AND4x1`` and
       ``HB1xp67``, where a cluster held 2, 1, 1 and 1, and the nearest-spare mapping could give the near spare
       to a cell off the loop first.
     - medium
     - A cluster holds 3 ``AO32x1`` and 2 each of ``AND3x1``, ``AND4x1`` and ``HB1xp67``, 26 cells in all. The
       stage maps the patch cells on walk-loop nets first, 5 of 41 in the standard grade and 6 of 41 in the fast
       grade in run s9.
     - ECO stage of each grade (spares used, walk loop)
   * - P4
     - The patch comes from a new synthesis, which can choose a cell type that no cluster holds, and the change
       could then not be made on metal only.
     - medium
     - The stage stops with the missing master named before it rewires any net of the base, so such a patch is
       seen at once. Synthesis of the patch onto the spare kinds alone is not built. The ECO of this design uses
       only kinds that the clusters hold.
     - ECO stage of each grade
   * - P5
     - The stage's hold repair took any end under the margin, could put a delay cell on a bank's address pin
       of the walk loop, and said nothing of a miss left after its rounds.
     - medium
     - Only ends in the fan-out of the changed nets are repaired, and no macro pin takes a hold cell, the walk
       loop's bank pins included. A miss left after three rounds is reported. In run s9 no end needed a hold
       cell in either grade.
     - ECO stage of each grade, route check of each ECO (hold)
   * - P6
     - A spare flop was chosen by distance alone, so a ``reg_clk`` register could take a ``clk`` spare.
     - medium
     - A new flop takes only a spare whose clock pin reaches the same clock port as its register's sinks, through
       buffers and inverters alone. Spare flops stand on ungated leaves, so a register of a gated group needs its
       enable as logic in front of D. The match finds no port behind a clock gate, and for such a register the
       stage takes the nearest spare flop of either clock, which stays open with P7.
     - ECO stage (a patch with no flop in this design, so not run on one)
   * - P7
     - A used spare flop keeps its ``spare_`` name and holds the register through its QN, and no register map
       was given for the equivalence proof of a change with a flop.
     - medium
     - None in this revision, since the ECO adds no flop. A change with a flop needs a register map with
       polarity for the proof, which the specification lists as open (Spare cells).
     - open
   * - P8
     - ``BUFx2`` was said to serve setup repair, which the stage does not do.
     - low
     - The text gives ``BUFx2`` to buffering and slew, and to hold where no ``HB1xp67`` is left, and says that
       a setup miss stops the stage.
     - none (plan text)
   * - P9
     - Each cluster's low tie drives every spare input of the cluster (about 60 pins), and no fanout or
       capacitance figure was given against the limits.
     - low
     - The tie nets are short and within the cluster, whose 26 cells put 71 pins on the low net. Sign-off's
       electrical check judges every net's slew, capacitance and fanout on both bases.
     - sign-off of each base (electrical)
   * - P10
     - Long new wires into x1 inputs could break antenna rules, and the stock fix adds diodes, which a
       metal-only change may not.
     - low
     - The kit has no antenna rules, so sign-off's antenna check has nothing to judge on either grade. A kit
       with such rules would need layer changes only.
     - sign-off of each ECO (antenna not applicable)
   * - P11
     - The router also moves some wires of neighbouring nets, and nothing kept the clock nets' wires.
     - low
     - The frozen check compares the tree's cells, places and sinks, and sign-off times the ECO on its own
       extracted parasitics, so a moved clock wire shows as skew there.
     - sign-off of each ECO (frozen, slack, clocks)
   * - P12
     - The spare check's tie and open-output items would fail every used spare on the ECO's layout.
     - low
     - The spare check runs on the bases, and the ECO stage reports the spares used and left in each region.
     - spare check of each base, ECO stage report
   * - P13
     - Macro rows derived the band and strip from an older core, 327.2 x 218.2 um, where the outline and the
       spare grid use 329.6 x 219.5 um.
     - low
     - Macro rows gives the core as built, 329.616 x 219.51 um, with the band from 86.26 to 137.16 um
       (50.90 um) and the west strip to x 49.84 um.
     - spare check of each base (spare regions), which reports the band and the strip

Review of the eight-lane derivative
-----------------------------------

The section Eight-lane derivative of Plinth-MQE specification was given, with the requirements, to a reviewer
who had no part in it and saw no other notes of its making. The reviewer worked six cases through it (the walk
loop at 8 lanes through the pool's arbitration, a chain-bank write from landing to the farthest block, a chain
fetch's completion returning to its block, scan shift through a block's chain, IR drop at the farthest block, a
block in a mirrored orientation) and recomputed the outline, the cut counts and the port budgets. The chain-bank
write, the tags and steering of segment reads, the clocks of the chains and the reach of the top's grid were
found sound. L1 to L11 are the faults found. The fixes named are in the specification and the flow; a row marked
open is listed in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - L1
     - The walk loop at 8 lanes. With the frame walkers spread to 44 um east of the pool, a walker that reads word
       1 from bank 1 and asks for word 2 or word 0 of the next frame runs 405 to 446 um of loop wire, 255 to
       281 ps against the 198 ps that the walk-loop budget gives wire, and each bank's grant and address mux grow
       from 3 to 8 requesters, 2 to 3 more levels. The placed top read -43.4 ps, and +40 ps must be kept for the
       ECO.
     - high
     - Partly fixed: the pool stands over the middle of the band so that the walkers of every lane stand under it,
       and the top is synthesized against the fast grade's period, which took each bank's eight-lane address mux
       from a chain of four gates. Open: the loop meets at placement in run d12 (+41.4 ps) but misses on the
       routed top (-75.1 ps in flat timing, the worst path of d12); its closure, by holding the walkers at the
       pool's mouths or by a grant from registered state with the port traces kept, is the next work.
     - top placement and route check of the derivative (walk loop); runs/levels.rst
   * - L2
     - ``out_valid`` of a block reaches the dispatch merge over 574 um and 15 gates, 816 ps, where the block
       drives the pin at 171 ps and leaves the top 751 ps.
     - high
     - Open: the merge's route from lane 0 must fall under about 470 um, or ``out_valid`` must come straight
       from a flop; flat timing of both levels shows the figure (-71.0 ps at SS on run d12).
     - flat timing of both levels
   * - L3
     - The outline was sized at 62% of the die, so the core started at 63.6% against the specification's 62%,
       where the released block applies 62% to its core.
     - medium
     - Fixed: the core holds the first synthesis at 62.0% (each block at its footprint), 433.458 x 287.55 um, in
       a die of 437.778 x 291.87 um (aspect 1.500).
     - floorplan check of the derivative's top
   * - L4
     - The port budgets carry no skew between the levels, while the loops through the read arbiter and the
       dispatch merge keep 3 to 4 ps, and the block's insertion delay moves by 9.5 ps with its input slew.
     - medium
     - Open: flat timing of both levels measures the skew and the loops, and the budgets are to be derived again
       from its figures.
     - flat timing of both levels
   * - L5
     - Blocks at a pitch of 41.58 um put their M5 and M7 pins off the top's tracks by up to 36 and 56 nm, so the
       router finds no access to most of them.
     - medium
     - Fixed: every block stands at a multiple of both pitches (0.192 um), found from the track grids. The first
       global route had stopped on 2,168 pins without access (DRT-0073).
     - top's global and detailed route
   * - L6
     - At the cut between lanes 4 and 5, 3,765 nets cross 1,556 M4 and 2,480 M6 tracks in the band, 93% of them,
       97.5% with the band's M6 reserve.
     - medium
     - Fixed: the block leaves M6 to the top (the block's global route takes no M6, and its abstract keeps the
       block's shapes, grown to merge, in place of whole layers), so the top routes the band's east-west wires
       over the blocks on M6 as well. The global route with whole layers blocked ended with 74,627 tracks of
       overflow (run d9).
     - top's global route
   * - L7
     - Both levels share a stack of straps and vias that drops 1.55% at the standard grade's power, over the
       1.5% share of each level.
     - medium
     - Open: sign-off's ``ir`` at both levels gives the figures; a stiffer grid at either level is the fix if
       they miss.
     - sign-off of both levels (ir)
   * - L8
     - A block's ``scan_out`` may feed the next block's ``scan_in`` directly, and equal shift budgets of 3.5 ns
       on both leave that link -2.97 ns.
     - low
     - Fixed: ``scan_out`` has 9.0 ns and ``scan_in`` 4.0 ns in shift mode, so a link between two blocks keeps
       3.03 ns.
     - sign-off of the block (shift)
   * - L9
     - Chains with three block segments reach 1,063 flops against 809 if balanced, 31% more shift cycles.
     - low
     - Open: the chain cutter should close a chain before a segment carries it past its share.
     - scan shift check of the derivative
   * - L10
     - The clock pin's place at 8 lanes was not stated; the middle of the south edge lies inside lane 4.
     - low
     - Fixed: ``clk`` enters through the channel between lanes 3 and 4, and the specification gives its place.
     - floorplan check of the derivative's top
   * - L11
     - The block's drop is judged from its whole M8 straps and the top's ends at the via arrays, so the run of M8
       from an array to a strap's end lies in neither.
     - low
     - Open: the block's IR analysis should take its sources at the top's M9 crossings.
     - sign-off of the block (ir)
