Plinth-MQE design review
========================

The first review (R1 to R12) was made before any design work, by reviewers who had no part in the
architecture and were given only the requirements and the architecture. They worked concrete cases through it
and recomputed its budgets. A second review of the revised design and of Plinth-MQE interface gave S1 to S6.
Each finding below comes with its failing case. The fixes are now part of Plinth-MQE specification and
Plinth-MQE interface.

Severity is high for a deadlock, lost or wrong data, or a missed target, medium for a fault with a narrower
trigger or a local fix, and low for a fit that the first layout shows. The last column names the testbench run,
by its plusargs, or the layout run that must show the fix. None of these runs has been run yet, and the
testbench and the trial layout are not complete. Where no run is planned that could show a fix, the row says so.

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
     - Landing never refuses a beat. A frame with no free slot is discarded, counted and read again, and intake
       stops frame reads while more than ``CONTROL[8:0]`` landed frames wait. Slots are not reserved when the read
       is sent, since that caps reads in flight at 256 against the 320 that one frame every 4 cycles needs.
     - ``+test=chained`` with the host posting faster than the engine takes, a watchdog on a completion beat
       held for 2,000 cycles, and one reply per ID. The same run at LANES = 3 needs a second build, which does
       not exist yet.
   * - R2
     - A walk slot held from its read to the last beat, plus about 17 cycles inside the block, gives
       1,297 / 32 = 40.5 cycles against the goal of 40.0 at 8 lanes.
     - high
     - The slot's credit returns at the first beat of its segment, and landing issues a frame's segment read on
       the beat that carries the chain element. A slot is then held 1,281 - B cycles plus a turnaround of at
       most 8.
     - ``+test=chained`` prints ``chained_interval``, which the locked goal holds to 1,280 / (4 x LANES).
   * - R3
     - In the ECO revision, a frame has end of list at ``w3`` and its chain element at ``w5``. The walk ends at
       ``w3`` while the segment read is outstanding, the slot goes to the next request, and that request is given
       the first one's segment. In the base, the second segment of a two-segment list under long back-end
       back-pressure lands over elements of the first that are not yet walked.
     - high
     - A half is free only once its walk has ended and the last beat of its read has landed. The next segment of
       a walk goes into the half that it has just walked (S3).
     - ``+test=directed`` (two-segment lists under back-pressure), the ECO revision's ``+test=errors``, and an
       RTL assertion that a half is written only while its walk waits for that read. The ECO runs need the ECO
       patch, which does not exist yet.
   * - R4
     - End of list at ``w3`` with chain offset 9 in an 8-word frame makes the base walk go past ``w7`` into the
       next slot. A chain element that names 200 elements overruns its half.
     - high
     - Landing ends a request whose header chain offset is over 7 with an error reply. A chain element with
       length 0 or over 64, or a next offset not below its length, ends the request when the walk reaches it
       (S4). Every walker stops at the last element of its frame or segment.
     - ``+test=errors`` with offsets 9 and 255, lengths 0, 65 and 200, and a next offset past the segment's end,
       each ending in an error reply, and an RTL assertion that walker addresses stay inside their slot or half.
   * - R5
     - A frame read answered by one beat with ``error`` and ``last`` leaves words 2 to 7 of the slot's previous
       frame, which go out under the new ID. After a core reset alone, about 320 answers to earlier reads arrive
       and are taken as new. The host posts an ID that is still in use.
     - high
     - A table of outstanding reads in flops, one entry per message ID and per chain-buffer half and cleared by
       ``rst_n``, checks every beat. Unknown tags are dropped and counted, and failed, short and long reads end
       their request with an error. Both neighbours drop answers to reads from before ``rst_n``. A post for an
       ID in use is refused and counted.
     - ``+test=errors`` (error, short and long frame and segment reads, unknown tags), ``+test=reset`` (core
       reset in mid-traffic, then the same IDs posted again) and ``+test=directed`` (a reused ID).
   * - R6
     - ``rst_n`` falls between edges while ``host_post_valid`` and ``host_post_ready`` are both 1. The ready
       flop clears only at the next edge, where the transaction layer sees a completed transfer that the engine
       then drops.
     - medium
     - The first fix (an AND of each ready with its synchronized reset) does not work and is replaced by S5.
     - ``+test=reset``
   * - R7
     - The worst lane and bank across the 160 um pool, with each macro's read data pins at one end of its pin
       edge and its address and clock pins 84 um away at the other, give 340 to 377 um of loop wire (about 210
       to 330 ps) and about 400 ps of logic against about 557 ps. The same orientation leaves north-row clock
       pins about 84 um from the band, for about 75 ps of slew against the kit's 60 ps.
     - high
     - Every macro turned so that address, enable and clock face the band, element bit 127 on the read data
       pin nearest the band, each bank's arbiter at its channel mouth, the frame walkers in one cluster under
       the pool, SLVT on the loop, and the wire written into the loop budget.
     - Trial floorplan and placement of the pool and walkers timed at SS with all derates, reporting the worst
       read-data-to-address path against +40 ps, and clock-pin slew at TT after a trial tree. Not run yet.
   * - R8
     - Unchained requests of 4 elements load ``be_desc_`` to 100%. After a 2-cycle stall the dispatch FIFO sits
       at an even occupancy where each push and pop meet in one single-port bank, and the lost cycles never
       return. A chained request with two full segments sends about 130 descriptors, over three times the
       40-cycle goal.
     - medium
     - The sustained workload uses 1 to 4 elements (2.5 on average). The dispatch FIFO gives a read priority
       and holds a colliding write in flops. The chained workload keeps E + L below the interval.
     - ``+test=workload`` with 2-cycle drops of ``be_desc_ready`` still reports at most 4.0, and
       ``+test=directed`` with long segments shows the port bound.
   * - R9
     - At FF, landing's write address reaches a pool ``addr_in`` through the shared address mux in about 55 ps
       against 63 ps of macro hold and uncertainty. Hold buffers placed after the mux lie on the walk loop, at
       about 30 ps each at SS.
     - medium
     - Short paths join each bank's address mux through their own branch, where the hold buffers go, and the
       loop's last net is kept free of hold repair.
     - Hold into the pool's address pins at FF on the trial placement, and a check after repair that no hold
       buffer lies on the loop at SS. Not run yet.
   * - R10
     - On one in-order post channel, a driver posts 300 reply-free addresses and then a request. The 257th
       address waits for cache space that only replies free, and the request waits behind it. A full request
       FIFO holding back an address that a reply needs deadlocks the same way.
     - medium
     - Separate ``host_post_`` and ``host_free_`` channels. With S2, neither ready waits for progress.
     - ``+test=directed`` with 256 reply-free posts before a request, which must be replied to, and all 1,024 IDs
       posted at once while replies go on. The first review's 300 posts would break the interface's limit of
       256 unused addresses.
   * - R11
     - A frame with no data element sends no descriptor, so the back-end never completes the request and its
       ID never frees.
     - medium
     - Such a request sends one descriptor flagged empty and last.
     - ``+test=directed`` with a no-data request that is replied to.
   * - R12
     - A stack of two ``fakeram_256x64`` is 84 um tall, which with halos does not fit the 86 um band.
     - low
     - The 256x64 stacks stand in the south row and the 64x256 pairs in an east column, with channels of about
       7 um.
     - Congestion map and layout picture of the first placement. Not run yet.
   * - S1
     - A walk fails at a chain element after some of its descriptors have gone out. The back-end holds a list
       without a last descriptor and never completes it. An error reply sent at once would free the ID while
       the back-end still holds its descriptors, and a later completion would meet the reused ID.
     - high
     - The request ends with one descriptor flagged last, aborted and empty, and its error reply waits for the
       back-end's completion. A fault found at landing, before any descriptor, is replied to at once.
     - ``+test=errors``
   * - S2
     - A request FIFO of whole 64-bit posts in one 256x64 macro holds 256 of the 1,024 IDs. Once it is full,
       ``host_post_ready`` waits for progress, and the reply-free posts behind it in the transaction layer's
       ordered posted writes wait too.
     - high
     - The FIFO holds message IDs only, four 16-bit slots a word, so all 1,024 fit, and the frame index goes into
       the tracking entry at post time. The driver keeps at most 256 unused reply-free addresses, the cache's
       size. Neither ready waits for progress.
     - ``+test=directed`` with all 1,024 IDs posted back to back followed by reply-free posts, checking that
       neither ready stays low for more than a few cycles.
   * - S3
     - Under R3's first fix a walk's next segment goes to the other half of its slot. Once the first segment's
       first beat has landed, that other half belongs to the next request given to the slot, and the walk's
       next segment overwrites it.
     - high
     - A walk's next segment is read into the half that it has just walked, once that half's last beat has
       landed. The other half serves only the next request given to the slot.
     - ``+test=directed`` with two-segment lists while the slot is reused, and the RTL assertion of R3.
   * - S4
     - In the ECO revision a frame ends its list at ``w3`` and has a chain element at ``w5`` with segment length
       0, or whose segment read fails. A check at landing ends the request with an error although the walk ends
       cleanly at ``w3``. In either revision an error reply issued at landing can also overtake descriptors
       already sent.
     - medium
     - Chain-element faults and segment-read faults are kept with the walk's buffer half, applied only when the
       walk reaches that chain element, and discarded if the walk has ended before it.
     - ``+test=errors`` in both revisions. The ECO case must end with a normal reply and early end set. The ECO
       revision's run needs the ECO patch, which does not exist yet.
   * - S5
     - R6's fix ANDs each ready with its synchronized reset. That reset changes only at clock edges, so the AND
       does not stop the transfers at the edges just after ``rst_n`` falls. It also puts a gate between the
       ready flop and its pin, against the registered-output rule and the port budget.
     - medium
     - Both edges of each reset pass a two-flop synchronizer. Port flops clear at the third edge after the fall
       and the logic behind them at the fourth, so a transfer at edges 1 to 3 is handled normally until the
       reset clears it. No gate sits on a ready output, and ``test_mode`` bypasses the synchronizers for scan.
     - ``+test=reset`` with each reset at every phase and in every cycle of a transfer, valids held high,
       checking that no transfer completes from the fourth edge to the release and that readies rise no earlier
       than one cycle after the logic leaves reset.
   * - S6
     - A core reset between the two beats of a reply frame leaves the transaction layer with half a burst, which
       the engine's first write after the reset would complete at the wrong address. The back-end likewise
       holds descriptors without the last one, to which descriptors of a reused ID would be added.
     - medium
     - An interface rule makes both neighbours discard, on ``rst_n``, every posted burst and descriptor list that
       they hold only in part (Plinth-MQE interface, Clocks and resets).
     - ``+test=reset`` with the reset between reply beats and inside a descriptor list, the testbench's models
       following the rule.
