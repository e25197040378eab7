Plinth-MQE specification
========================

Plinth-MQE is the message queue engine of a tri-mode RAID-on-chip adapter, placed behind the adapter's PCIe
Gen5 x8 host port. The host posts request descriptors, the engine reads each 128-byte request frame over PCIe,
walks the scatter-gather list in the frame and in any chained segments, and sends one 256-bit I/O descriptor
per element to the back-end protocol engines. For each back-end completion it writes a reply frame and a reply
descriptor into host memory.

The block is one flat level, ``mqe``, in ASAP7 at 1.05 GHz. Its size is set by the parameter ``LANES``, which
the architecture allows from 3 to 10. The plan was 8 lanes, with 37 SRAM macros and about 80,000 placed cells.
Trial synthesis gave 108,798 cells at 8 lanes, 77,733 at 4 and 73,368 at 3, and placement adds about 12%
(Trial synthesis and the choice of LANES). Three lanes come nearest the planned 80,000 placed cells, so the
block is built at ``LANES`` = 3, the top's default, with 27 macros. Figures below are given in ``LANES`` where
they depend on it, with the values at 3 lanes as built and at 8 lanes as planned. A flat level keeps the walk
loop, which crosses the frame pool and every lane, inside one timing run, and it makes the ECO a change to one
database.
A derivative at 8 lanes is built from the same RTL in two levels (Eight-lane derivative).

Everything seen at the ports and registers is given in Plinth-MQE interface, which is cited below by section.
Where this document and that one differ, the interface is right. Limits called the specification's are the
customer's targets, held in the locked sign-off limits.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Memories
   * - ``mqe_intake``
     - takes request posts, refuses an ID in use, writes the frame index into the tracking entry, queues the
       ID, issues and re-issues frame reads under the frame-read throttle, and passes landing faults to the
       reply engine
     - request FIFO
   * - ``mqe_landing``
     - checks every completion beat against the outstanding-read table, steers it by tag to the pool or a chain
       buffer, allocates a pool slot and a lane on a frame's first beat, writes the internal header, and
       returns a walk slot's credit on its segment's first beat
     -
   * - ``mqe_pool``
     - frame pool and the arbitration of each bank between landing writes and lane reads
     - frame pool
   * - ``mqe_frame_walker`` (one per lane)
     - holds the lane queue of landed frames and walks their embedded lists
     -
   * - ``mqe_chain_walker`` (one per lane)
     - takes a walk slot when a walk reaches its frame's chain element, issues every segment read of its walks
       and walks the segments
     - one chain buffer
   * - ``mqe_dispatch``
     - merges the lanes' elements into descriptors, queues them for the back-end and writes each request's
       status into its tracking entry
     - dispatch FIFO
   * - ``mqe_track``
     - tracking table, one entry per message ID
     - tracking table
   * - ``mqe_reply``
     - back-end completions, reply-free cache, reply frames, reply descriptors and the arbitration of posted
       writes
     - reply frame buffer, reply-free cache, reply-post staging
   * - ``mqe_read_arbiter``
     - one read request a cycle from intake and the chain walkers, round robin
     -
   * - ``mqe_regs``
     - the registers on ``reg_clk`` and their crossings to and from ``clk``
     -

Memories, clock gates and synchronizers stand behind the wrappers ``mqe_sram_256x128``, ``mqe_sram_64x256``,
``mqe_sram_256x64``, ``mqe_clock_gate``, ``mqe_sync`` and ``mqe_reset_sync``.

A request moves as follows. Intake takes a post, checks the message ID against an array of 1,024 in-use flops,
writes the frame index into the ID's tracking entry and queues the ID in the request FIFO. When the ID leaves the
FIFO, intake reads the frame index back from the tracking table and issues a 128-byte frame read whose tag is the
ID. The frame returns as four 256-bit beats in order, with no other read's beat between them. On the first beat
landing allocates a pool slot and a lane, writes two 16-byte words a beat into the pool, and writes an internal
header in place of the frame's header word. Once the last beat has passed its checks, the frame joins its lane's
queue.

The lane's frame walker takes frames from its queue in order. It reads the internal header and then one
element a cycle, and each data element goes through the lane's output queue to dispatch, which sends one
descriptor a cycle. At the chain element the frame walker ends its walk, frees the pool slot, and hands the walk
with its chain element to the lane's chain walker. The chain walker takes one of its four walk slots, issues
the segment read, waits for the segment's last beat and walks the segment one element a cycle. A chain element
inside a segment makes it issue the next segment read into the same half. The last descriptor of a request
carries ``last``. A request without data sends one descriptor flagged empty and last, and a request that fails
at a chain element sends one flagged last, aborted and empty (Plinth-MQE interface, Walk rules).

The back-end returns one completion per request. The reply engine reads the tracking entry, pops a reply-free
address, writes the two beats of the reply frame, and then posts the reply descriptor, which can share a beat
with up to three others. The ID is free once the beat that carries its reply descriptor has been taken.

Internal formats
----------------

The tracking entry is 64 bits. The frame index is written at post time, and the descriptor count, error and
early end at the request's last descriptor, by a read-modify-write of dispatch's status update. A reply waits
until no status update is pending before it reads the entry.

.. list-table::
   :header-rows: 1

   * - Tracking entry bits
     - Field
   * - ``[31:0]``
     - frame index
   * - ``[47:32]``
     - descriptors sent, the empty or aborted one included
   * - ``[48]``
     - error (an aborted descriptor was sent)
   * - ``[49]``
     - early end, the spare bit that the ECO drives (always 0 in the base revision)
   * - ``[63:50]``
     - 0

The request FIFO holds 16-bit entries, four to a 64-bit word. Landing puts a frame back into the FIFO when it
discards the frame or when the frame fails, and such an entry goes in ahead of a post in the same cycle. An
entry with the fault flag goes from intake to the reply engine, which writes an error reply at once, and an
entry without it is read again. Each ID stands at most once in the FIFO, so its 1,024 entries are enough.

.. list-table::
   :header-rows: 1

   * - Request FIFO entry bits
     - Field
   * - ``[9:0]``
     - message ID
   * - ``[10]``
     - fault: the frame read failed, was short or long, or the header chain offset is over 7
   * - ``[15:11]``
     - 0

Word 0 of a pool slot holds an internal header, which landing writes from the first beat in place of the
frame's ``w0``. The frame walker reads it first on every walk, because the walk's ID, function code and flags
stay in the pool and not in flops.

.. list-table::
   :header-rows: 1

   * - Pool word 0 bits
     - Field
   * - ``[7:0]``
     - chain offset from the frame header
   * - ``[15:8]``
     - function code
   * - ``[16]``
     - no data
   * - ``[31:17]``
     - 0
   * - ``[41:32]``
     - message ID
   * - ``[42]``
     - chained: chain offset not 0 and no-data clear
   * - ``[127:43]``
     - 0

The walk's lane and pool slot stay with the frame in the lane queue, and its walk slot and buffer half with the
chain walker. The request's state (in use, outstanding read, waiting, walking) is held in flops.

Pipeline
--------

Every data and valid input is taken straight into a flop, and every output comes straight from a flop, with no
gate between a ready flop and its pin. The ready input of each output port (``host_rd_ready``,
``host_wr_ready`` and ``be_desc_ready``) also drives the load of its own port register, and the rest of the
logic sees it only through a flop. The port budgets then leave the following inside the block.

.. list-table::
   :header-rows: 1

   * - Side
     - External delay (ps)
     - Left inside: period - 30 - delay (ps)
     - Input, after about 20 ps of flop setup (ps)
     - Output, after about 90 ps of clock to output (ps)
   * - host, west edge
     - 380
     - 542
     - about 520
     - about 450
   * - back-end, east edge
     - 475
     - 447
     - about 425
     - about 355
   * - register port, south edge
     - 1,800 (period 4,000)
     - 2,170
     - about 2,150
     - about 2,080

The flop figures are those of an LVT flop at SS with the 5% derate. Port flops must also stay close to the
clock tree's mean arrival, since the port budgets count from it.

Buses that cross the die were planned with a register about every 150 um, which at 0.6 ps/um costs about 90 ps
and leaves the rest of the cycle for the logic at each end. As built, only the completion data on its way to
the chain buffers takes such a register (landing's store stage). The descriptor path and the posted-write path
have none, and the trial layout at 3 lanes met setup with them (Floorplan).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Words x bits
     - Count
     - At 3 lanes
     - At 8 lanes
     - Capacity
   * - frame pool
     - ``fakeram_256x128``
     - 256 x 128
     - 8
     - 8
     - 8
     - 256 frames of 8 words (word ``w`` in bank ``w``)
   * - chain buffers
     - ``fakeram_256x128``
     - 256 x 128
     - 2 x LANES
     - 6
     - 16
     - per lane 4 walk slots x 2 halves x 64 elements, even elements in one bank and odd in the other
   * - dispatch FIFO
     - ``fakeram7_64x256``
     - 64 x 256
     - 2
     - 2
     - 2
     - 128 descriptors, even and odd entries
   * - tracking table
     - ``fakeram_256x64``
     - 256 x 64
     - 4
     - 4
     - 4
     - 1,024 entries, bank ``id[1:0]``, row ``id[9:2]``
   * - request FIFO
     - ``fakeram_256x64``
     - 256 x 64
     - 1
     - 1
     - 1
     - 1,024 entries, four 16-bit entries a word
   * - reply-free cache
     - ``fakeram_256x64``
     - 256 x 64
     - 1
     - 1
     - 1
     - 256 reply frame addresses
   * - reply-post staging
     - ``fakeram_256x64``
     - 256 x 64
     - 1
     - 1
     - 1
     - 256 reply descriptors, by ring position
   * - reply frame buffer
     - ``fakeram7_64x256``
     - 64 x 256
     - 4
     - 4
     - 4
     - 128 reply frames of two beats
   * - total
     -
     -
     - 21 + 2 x LANES
     - 27
     - 37
     -

The request FIFO holds every ID at once and the reply-free cache holds the 256 addresses that the driver may
keep posted, so neither post channel waits for progress. A chain-buffer half is 32 rows of each bank, which
holds one segment of up to 64 elements (1 KB, 32 beats), and a landing beat writes one row of both banks. A
reply frame ``f`` keeps beat ``b`` in bank ``{f[0], b}`` at row ``f[6:1]``, and each stored beat carries its own
host address in bits ``[255:192]``, which the frame does not use.

The macro areas are 1,404.5 um2 (``fakeram_256x128``, 16.72 x 84.0 um), 1,556.1 um2 (``fakeram7_64x256``, 33.25
x 46.8 um) and 702.2 um2 (``fakeram_256x64``, 16.72 x 42.0 um). The macros therefore take 25,489 + 2,809 x LANES
um2, which is 33,915 um2 at 3 lanes and 47,960 um2 at 8. All pins of each macro lie on one long edge on M4, and
M1 to M4 are blocked over it.

The platform gives each macro a typical view only (0.7 V, 25 C), with 218 ps from clock to read data and 50 ps
of setup and hold on address, enable, write enable and write data. Sign-off derates these views by 10%, so every
timing figure below that involves a macro is an estimate. Write data is launched from the same flop stage as the
address and placed with it. The views' delay does not grow with load, so the read data of every macro is
buffered at its channel mouth.

The project writes its own simulation model of each macro, because the shipped model of ``fakeram7_64x256`` is
empty and those of the other two OR each write into the stored word. The models give read data one cycle after
the address is taken and unknown read data after a write and after a cycle without enable, so the RTL must use
read data only in the cycle after a read.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 0.952 ns (1.05 GHz)
     - 10 ns
     - everything but the register port
   * - ``reg_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - 10 ns
     - the register port and the registers of ``mqe_regs``

The table gives the standard grade. In the fast grade ``clk`` runs at 0.833 ns (1.2 GHz) in ``func``, and
everything else is the same (Speed grades).

Two modes are timed. ``func`` holds ``scan_en`` and ``test_mode`` at 0. ``shift`` holds both at 1 and runs both
clocks at 100 MHz under the same names. Setup uncertainty is 30 ps and hold uncertainty 8 ps in both. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS, TT and FF, with 5% derates on cells and nets and 10% on the
macros.

Every crossing between the clocks is either a two-flop synchronizer (``mqe_sync``) on a level or toggle, or data
held stable while such a signal says it is ready. Each crossing path is bounded by one core period (0.952 ns, or
0.833 ns in the fast grade), the block's own bound that each grade's limits set, and its hold check is removed
because the clocks are asynchronous.

Clock gating uses ``mqe_clock_gate``, which contains the kit's integrated clock gate ``ICGx1_ASAP7_75t_L`` with
its test enable driven by ``scan_en``. The gates drive only data registers: the beat and write registers of
landing, the lane queue and output queue of each frame walker, the output queue of each chain walker, and the
buffers and port registers of dispatch and the reply engine. Synthesis adds none. The valid bits, counts and
pointers that say whether a gated register holds data are on the ungated clock with a synchronous reset.

The clock tree, the scan chains and the timing repair are given with the floorplan, since they follow from it.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain. Both are active low and
asynchronous to their clocks. Each passes a two-flop synchronizer on both edges, which clears the port flops,
and then one more stage, which clears the logic behind them. No flop has an asynchronous reset, because the
kit's scan flops have none. The rules seen at the ports are those of Plinth-MQE interface, Clocks and resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Port flops cleared
     - Logic cleared
     - Leaves reset
   * - ``rst_n``
     - 16 ``clk`` cycles
     - edge 3 after the fall
     - edge 4 after the fall
     - logic at edge 4 after the rise, readies one cycle later at the earliest
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - edge 3 after the fall
     - edge 4 after the fall
     - as for ``rst_n``, on ``reg_clk``

Each count can be one edge later when the reset changes close to an edge. A transfer that completes at edges 1
to 3 is handled normally until the logic is cleared, and none completes from edge 4 until the reset has ended.

A reset of ``rst_n`` alone forgets every request in flight. All message IDs become free, the request FIFO, the
reply-free cache, the frame pool, the chain buffers and the dispatch FIFO are emptied, the reply ring index and
the status counters return to 0, and the registers of the ``reg_clk`` domain keep their values. A register
access that waits for the core domain completes with read data 0. Both neighbours drop every response to an
earlier request and discard any posted burst or descriptor list that they hold only in part.

A reset of ``reg_rst_n`` alone returns the registers to their reset values, and core traffic goes on with those
values. An access pending when the reset starts can still be acknowledged at edges 1 to 3, and the master holds
it until edge 3. From edge 4 none is acknowledged. If ``reg_req`` is still high when the reset ends, the access is
performed then as a new one.

The minimum lengths cover everything that each reset must clear, for these reasons:

- Because the logic's reset starts four edges after the fall and ends four edges after the rise, a reset of the
  minimum length holds the logic for at least 15 edges of ``clk`` or 3 edges of ``reg_clk``.
- One edge clears every flop that holds state, since each has a synchronous reset on the ungated clock.
- No memory is swept. Queues in macros are emptied by clearing their pointers, and all state that a reset must
  clear (IDs in use, outstanding reads, pool slots, lane queues, buffer halves, walk slots and their credits) is
  held in flops. A macro read in flight returns its data into a register whose valid flop is still held in
  reset.
- The core's reset state is passed to the ``reg_clk`` domain through a two-flop synchronizer. It lasts at least
  15 ``clk`` cycles (14.3 ns, or 12.5 ns in the fast grade), longer than three ``reg_clk`` periods (12 ns). At
  least three ``reg_clk`` edges fall inside it, so at least one of them samples it clear of both its transitions.
  The register port then completes a waiting access to a core register with read data 0. In the other direction,
  the register domain's reset state lasts at least 3 ``reg_clk`` cycles (12 ns), which is more than 12 ``clk``
  cycles.
- ``rst_n`` returns the core's copies of ``CONTROL`` and ``RING_BASE`` to their reset values, and the core
  takes the held copy in the ``reg_clk`` domain again at its first edge out of reset. Software therefore sees
  the registers survive ``rst_n`` alone. The held copy changes only after a register write or ``reg_rst_n``,
  through a toggle that shows it is stable, and only while the core is not taking it: the register side holds
  it from a toggle change until the core's settled toggle returns, and while the core's claim on it stands.
  The core makes that claim at the first edge of its reset, if a flag synchronized into the core domain shows
  the register domain running, and the claim passes a two-flop synchronizer of its own into the ``reg_clk``
  domain. It holds the copy from at most two ``reg_clk`` periods (8 ns) after it is made, and the core takes
  the copy at least 15 ``clk`` cycles (12.5 ns in the fast grade) after it, so the copy has been steady for
  at least 4.5 ns then. The core withdraws the claim when the flag shows the register domain in reset, and
  makes none later in the same reset; it then keeps its own reset values until the cleared copy comes. While
  the register domain runs, the core's settled toggle keeps its value through the core reset, so that a copy
  made in that reset is taken at the first edge out of it. A register reset that starts less than three
  ``clk`` edges before the core leaves reset finds the claim standing: the core takes the copy as written,
  and the reset values follow once the register domain leaves reset. ``reg_rst_n`` returns the toggle to 0
  only while the core is in reset. A change that either reset interrupts is passed again once both sides are
  out of reset.
- The core loads the held counter value only out of reset, so a core reset that clears the counter
  acknowledge leaves the value that the register side may still take unchanged.

Walk loop
---------

Each lane's next read address depends on the element that it has just read. In each cycle a frame walker
receives the element that its bank returned, decides whether the walk goes on, and requests the next bank, all
before the next edge. No stage may be added to this loop.

Only element bit 127 (end of list) enters the loop late. The chain element is found by its position, and the
walker knows one cycle ahead whether the next word is the chain element, the last word of the frame or a data
element. Both candidates for the next request (the same walk's next word, or word 0 of the lane's next frame)
are held in flops as one-hot bank selects, so bit 127 only makes the final select. The read data mux of each
lane is set by a grant registered in the previous cycle. The wrapper keeps element bit 127 on ``rd_out[127]``,
the read data pin nearest the band.

Frame slot ``s`` occupies address ``s`` of all eight banks, and word ``w`` lies in bank ``w``. A landing beat
writes banks ``2k`` and ``2k+1`` and always wins them. The other banks go round-robin to the frame walkers.

The budget at SS is as follows. It rests on the typical-only macro view, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
     - Left (ps)
   * - clock period
     - 952
     - 952
   * - setup uncertainty
     - -30
     - 922
   * - macro clock to read data, 218 ps with 10% derate
     - -240
     - 682
   * - macro address and enable setup, 50 ps with 10% derate
     - -55
     - 627
   * - clock skew between the launching and the capturing bank
     - -30
     - 597
   * - kept as slack at base sign-off for the ECO
     - -40
     - 557
   * - loop wire, about 315 um at 0.6 ps/um with 5% derate
     - -198
     - 359
   * - logic with 5% derate (342 ps at nominal delay)
     - -359
     - 0

The wire follows from the pool's pin geometry, which is the same at every value of LANES. A pair of pool
macros is 40.5 um wide (two macros of 16.72 um and a 7 um channel), so the four pool channels lie 40.5 um apart
and the outer two 121 um apart. In the north row the macros are mirrored so that address, enable and clock face
the band. ``rd_out[127]`` then lies 47.4 um up the channel from the band, and the address pins 3.6 to 5.6 um.
The worst case is a lane whose logic sits at the mouth of the westernmost channel, reading the easternmost bank
and then requesting it again. That is 168 um for the read data (47 um down the channel and 121 um along the
band), 127 um for the request, and about 20 um inside the lane and the arbiter, for about 315 um in all. The
342 ps left for logic allow about 12 levels at 28 ps.

The loop therefore needs all of the following:

- Every pool and chain buffer macro is turned so that its address, enable and clock pins face the band.
- Each bank's grant and address mux take pre-decoded requests, and landing's write address joins the mux on its
  own branch.
- SLVT cells are used on the loop, within the 25% cap.
- The hold buffers that the macro's 50 ps hold time needs at FF (55 ps derated, 63 ps with uncertainty) go on the
  short branches into the bank, and the loop's nets are kept free of hold repair.

The plan also placed the frame walkers in one cluster under the pool and each bank's arbiter at its channel
mouth. No region holds them there, and in the trial placement the frame walkers stand in the west strip. The
loop met its budget there all the same. The worst path, from a pool bank's ``rd_out[127]`` (239.8 ps with the
derate) through the lane's 8:1 read mux, the frame walker's late select and the bank's round-robin grant to
another bank's ``addr_in``, had +68.6 ps of slack at placement, +64.1 ps after the clock tree and +40.1 ps after
global routing (First placement at 3 and 4 lanes). The last figure is exactly the 40 ps that the ECO needs, and
it is not yet extracted.

The chain walker has the same loop against its own buffer, which it shares only with landing writes. Its wire is
about 73 um (47 um down the channel, 6 um back up and about 20 um at the mouth), or 46 ps with derate, which
leaves about 511 ps for logic. It is not the critical loop, and it had +119.8 ps after global routing.

Throughput
----------

An unchained request uses each channel as follows. The figures assume one request every 4 cycles and ``E`` data
elements per request.

.. list-table::
   :header-rows: 1

   * - Channel
     - Use per request
     - Load
   * - ``host_post_``
     - one post
     - 25%
   * - ``host_free_``
     - one reply-free address
     - 25%
   * - ``host_rd_``
     - one frame read
     - 25%
   * - ``host_cpl_``
     - 4 beats (128 bytes of 32)
     - 100%
   * - ``be_desc_``
     - ``E`` descriptors, one if there is no data
     - ``E`` / 4
   * - ``be_cpl_``
     - one completion
     - 25%
   * - ``host_wr_``
     - 2 reply frame beats and 1/4 to 1 descriptor beat
     - 56% to 75%

The completion channel binds at 4 cycles, so the engine takes a completion beat in every cycle, and the
specification's interval of 4 cycles leaves no cycle in which landing may stall. The back-end port also binds
when ``E`` is 4, where any lost cycle is never recovered. The sustained workload therefore uses 1 to 4 elements a
request (2.5 on average, a load of 62.5%), and the dispatch FIFO gives a read priority over a write to the same
bank and holds the write in a two-entry buffer. With the host answering every read 1,280 cycles after the
request, about 1,280 / 4 = 320 frame reads are in flight, well within the 1,024 message IDs.

Chained requests and walk slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A walk slot is taken by the lane's chain walker when the walk reaches its frame's chain element. The frame
walker hands the walk over there with the chain element, and the chain walker holds one such walk until a slot
of its lane is free, then issues the segment read in that cycle. A slot is free once no read of either half is
in flight and the half that the slot uses next is no longer busy. Its credit returns in the cycle after the
segment's first beat is taken. No walk takes a slot while a segment read waits in the chain walker's read
register, or in a cycle in which the walk in progress can request its chain element from the chain buffer,
since that element's segment read takes the read register in the next cycle.

For chained requests the host answers every read 1,280 cycles after the request, counted to its last beat. A
segment of ``B`` beats therefore starts to land 1,281 - ``B`` cycles after its read is taken. A walk slot is held
from the read to that first beat, and then for the turnaround ``H`` until the slot's next read is taken at the
port. With 4 x LANES slots the interval is

    (1,281 - ``B`` + ``H``) / (4 x LANES) cycles,

which meets the specification's 1,280 / (4 x LANES) when ``B`` is larger than ``H``. In the chained steady state a
walk always waits for the slot, and the turnaround is 4 edges: the first beat is taken into the input flop at
edge 0, the credit reaches the chain walker at edge 1, the slot's segment read request is registered at edge 2,
the read arbiter loads the ``host_rd_`` port register at edge 3, and the read is taken at edge 4. The plan
budgeted 8.

The plan gave a chained frame its walk slot at landing and issued the segment read on the beat that carried the
chain element. Under a host that posts faster than the engine takes requests, frames that found no slot were
discarded and read again, and the RTL built that way gave about 57 cycles a request against the goal of 40 at 8
lanes. As built, chained frames wait in the lane queues like the others, and landing discards a frame only for
lack of a pool slot or of lane-queue room.

Taking the slot at the chain element costs the following:

- A request's first segment read starts only once its frame has waited its turn in the lane queue and been
  walked up to the chain element. That lengthens each chained request's latency but not the interval while
  walks wait for slots.
- While the chain walker holds a walk that waits for a slot, the next chained frame of that lane stops the
  lane's frame walker at its chain element. The frames behind it in the lane queue, unchained ones included,
  wait until a slot of that lane frees, which can take up to a host round trip. No target covers a mix of
  chained and unchained requests.
- A segment read is issued only when the walk reaches the chain element that names it, so a walk never ends
  with a segment read outstanding, in either revision.

Landing gives chained and unchained frames a turn each over the lanes with queue room, and a frame takes the
next lane of its own kind's turn. A frame is chained when its header has a nonzero chain offset and the no-data
bit clear. With one turn for both kinds, traffic in which every third request is chained put the chained frames
of 3 lanes into one lane until its queue was full, and later into one or two lanes at a time, so that 4 or 8
walk slots served them instead of 12. The interleaved run measures that mix. With one turn it gave 45.54 cycles
a request (136.6 a chained request) on the RTL before the change, and with two it gives 35.00 on the RTL as
built (105.0 a chained request, against 104.5 in the chained run). The unchained turn follows unchained frames alone, so the port traces of the sustained workload
and of the chained run are unchanged. Apart from timing, the choice shows at the ports only in the lane field
of segment-read tags, whose value the interface leaves to the engine.

The interval is also bounded by the back-end port at ``E`` + ``L`` descriptors (``E`` data elements in the frame,
``L`` in the segment) and by the completion channel at 4 + ``B`` beats. The chained workload therefore uses one
segment per request with ``E`` + ``L`` below 1,280 / (4 x LANES) and ``B`` = ``L`` / 2 above the turnaround. It
uses ``E`` = 2 and ``L`` = 24 (``B`` = 12), which fits every value of LANES:

.. list-table::
   :header-rows: 1

   * - LANES
     - Goal 1,280 / (4 x LANES)
     - Expected 1,273 / (4 x LANES)
     - ``be_desc_`` load (26 descriptors)
     - ``host_cpl_`` load (16 beats)
   * - 3 (built)
     - 106.7
     - 106.1
     - 24%
     - 15%
   * - 8 (planned)
     - 40.0
     - 39.8
     - 65%
     - 40%
   * - 10
     - 32.0
     - 31.8
     - 81%
     - 50%

The margin is small by construction, (``B`` - 1 - ``H``) / 1,280 or 0.55% with these figures, because a slot can
save only the beats of its own segment. Any cycle that the host model adds beyond 1,280, for example a segment
that waits behind another read on the completion channel, comes out of it. The measurement rules in
Verification are set to suit it.

A walk slot owns 64 rows of its lane's chain buffer, in two halves of 32. A walk's next segment is read into the
half that it has just finished walking, once that half's last beat has landed. The other half is used only for
the next walk given to the slot. A half is free again once its walk has ended and the last beat of its read has
landed.

Frame-read throttle and discards
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame waits from its first beat, when it takes its pool slot and is counted in its lane queue, until its lane's
frame walker takes it as its next walk. Intake issues a frame read only while all of these hold:

- no more frames wait than ``CONTROL[8:0]`` (reset value 128),
- the frame reads outstanding plus twice the frames waiting stay below 400,
- the beat budget holds at least 4 beats,
- fewer than 32 frames wait, or 16 cycles have passed since the last frame read.

The waiting count reacts a whole host round trip late, so the second rule limits a burst of frame reads, but it
does not keep the pool from overfilling when a stream starts. With no frame waiting at first, the beat budget lets
about 320 frame reads go out in the first round trip. With every walk slot held, a lane keeps 8 frames out of the
count (four walks in its slots, one waiting for a slot, the frame whose chain element waits at the hand-over, the
frame stopped behind it and the next walk), or 9 when the walk of the frame behind the hand-over ends at ``w1``. Of
these, only the walk in progress and the next walk still hold a pool slot, so in the chained run at 3 lanes only 18
slots (6 a lane) are given back before the first segment lands, and frames that land while all 256 are held are
discarded. They are read again only once the waiting count has fallen below the throttle. The run discards 56
frames in all, which its summary shows as 920 reads for 432 requests of one segment each. The beat budget gains one
beat a cycle, up to 32, and loses 4 beats for each frame read and the beats of each segment read. Frame reads wait
for budget and segment reads never do, so frame reads cannot claim more of the completion channel than it returns.
A segment can still queue behind a frame at the host, because the host answers in order: a 12-beat segment read
taken one cycle after a frame read ends 11 cycles late. The chained workload's segment of 64 elements (32 beats) at
3 lanes leaves a slot 27 cycles of margin, which absorbs that. An unchained stream at the specification's interval
spends exactly the budget. Once 32 frames wait, frame reads are also spaced by 16 cycles, a quarter of the channel.

Intake checks the first three rules when it fetches a request's frame index, and the spacing at the head of
its four-deep read queue, where the read passes to the read arbiter. The 16 cycles count from the edge at which
the last frame read was taken at ``host_rd_``, so the rule also holds while the host holds ``host_rd_ready``
low. The arbiter reports each frame read taken at the port two cycles late. Once 32 frames wait, intake holds
the head of its queue while a frame read that it passed on is not yet reported, so at most one frame read
stands between the grant and the port, and reads fetched in the meantime leave the queue one at a time. A
granted read is taken one cycle after its grant at the earliest, so while ``host_rd_ready`` stays high the
reads are spaced exactly as they were when the count started at the grant. Frame reads granted while fewer
than 32 frames wait are not held back, and up to two of them, the one in the ``host_rd_`` port register
included, can still stand in the arbiter when the count reaches 32. Those two can leave the port fewer than 16
cycles apart.

Each lane queue holds 256 / LANES frames rounded up to a power of two (128 at 3 lanes, 32 at 8), so that the
lane queues together can hold every pool slot at any value of LANES and lane-queue room runs out only when the
pool does. At 3 lanes the queue costs 1,024 flops a lane.

Landing never refuses a beat. A frame whose first beat finds no free pool slot, or no lane with queue room, is
taken and discarded, counted in ``DISCARDS``, and put back into the request FIFO, from where it is read again with
the frame index in its tracking entry. The slot and lane candidates take three cycles to see an allocation, so a
frame whose first beat comes less than four cycles after the first beat of another frame that took a pool slot is
also discarded and read again. That happens only behind a frame read that ended short, and such a discard is
counted in ``DISCARDS`` too.

Latency
-------

The specification's latency limit is 8 cycles from the last beat of a frame at the west port to its first
descriptor at the east port, without contention. It is counted as the number of ``clk`` edges from the edge at
which the frame's last beat is taken at ``host_cpl_`` to the edge at which its first descriptor is taken at
``be_desc_``, with ``be_desc_ready`` held at 1. On an idle lane the path is as follows, with the lane queue and
the dispatch FIFO bypassed.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register that takes the request
   * - 0
     - input flops, last beat taken
   * - 1
     - beat register, with its row of the outstanding-read table
   * - 2
     - pool write of banks 6 and 7 issued, frame pushed to its lane
   * - 3
     - internal header read by bank 0, banks 6 and 7 written
   * - 4
     - element ``w1`` read by bank 1
   * - 5
     - element in the lane's output queue
   * - 6
     - ``be_desc_`` port register
   * - 7
     - descriptor taken by the back-end

The path meets the limit with one cycle to spare. The plan decoded the header into flops at landing and put two
wire stages on the descriptor path, and as built the header read takes one cycle and the wire stages are left
out. A register added to this path, for example a wire stage towards the east edge, would use the spare cycle.

Replies and counters
--------------------

A message ID is freed in the cycle after the edge at which the beat carrying its reply descriptor is taken. Each
post is checked against the in-use array exactly two cycles after it is taken, with the IDs freed in that cycle
masked out. A post taken at the same edge as the beat that frees its ID is therefore accepted, and a post taken
at any earlier edge is refused.

Reply descriptors are read from the reply-post staging in ring order, each once both beats of its reply frame
have been queued for ``host_wr_``. Descriptors that lie in one 32-byte block of the ring gather into one beat,
which is queued when the block's last entry has been gathered, when the next descriptor lies in another block, or
when no further descriptor is ready and no reply frame waits to be written. A descriptor can therefore wait
while the frames of later replies are written, so that their descriptors join its beat. The two beats of a
reply frame are consecutive transfers on ``host_wr_``, and no ring beat may be placed between them.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counted
     - Rule
   * - ``REFUSED``
     - at the ID check, for each post of an ID in use
     - 16 bits, saturating
   * - ``ERRORS``
     - for each reply descriptor with error, when its ring beat is taken
     - 16 bits, saturating
   * - ``REPLIES``
     - for each reply descriptor, when its ring beat is taken
     - 16 bits, wrapping
   * - ``DISCARDS``
     - for each frame discarded at landing and read again (no pool slot, no lane-queue room, or a first beat
       less than four cycles after the first beat of another frame that took a pool slot), not for a failed
       read
     - 16 bits, saturating
   * - ``DROPPED``
     - for each read whose tag is not outstanding, on its first beat
     - 16 bits, saturating

``CONTROL`` holds 9 bits, ``[8:0]``, with reset value 0x080, and reads 0 above them. ``RING_BASE_LO`` holds bits
``[31:13]``. The counters are in the core domain and are read through a request and acknowledge handshake across
the clocks, and the other registers are read in the ``reg_clk`` domain alone (Plinth-MQE interface, Register
port).

Floorplan
---------

The floorplan below is built by the flow's scripts at 3 lanes on the outline fixed at RTL freeze.

Outline
~~~~~~~

The outline has been fixed since RTL freeze. The die is 334.04 x 224.14 um (74,873 um2, aspect 1.49) with its
long axis east-west. The core runs from (2.16, 2.16) to (331.776, 221.67) um, 329.616 x 219.51 um (72,354 um2),
on whole sites and rows. It is the core of the last floorplan that was sized from utilization (62% of the
synthesized netlist's area, cells and macros together). The flow now sets die and core directly, so a later
netlist changes the utilization and not the outline. The 27 macros take 33,915 um2. The synthesized netlist starts at 62.1% of the core, and placement
raises that to about 65%.

The plan's estimate at 8 lanes was 47,960 um2 of macros and about 12,000 um2 of cells, for a core of
(47,960 + 12,000) / 0.62 = 96,700 um2, about 381 x 254 um.

Macro rows
~~~~~~~~~~

Macros stand in facing pairs. The west macro of each pair is mirrored, so that the pins of both face a shared
channel of 7.02 um. A pair of ``fakeram_256x128`` is 40.46 um wide, and ``fakeram_256x64`` macros stand two high to
make pairs of the same size. The pairs stand in a north row and a south row, each 84.0 um tall, with the band for
the logic between them. The ``fakeram7_64x256`` macros stand in an east column 77.30 um wide, whose reply frame
pairs share a channel of 10.8 um, and the rest of the width is the west strip. The macros keep a halo of 3.6 um
east and west and 0.54 um north and south, and each is moved by whole rows until its M4 pins lie on the routing
tracks.

The chain pairs are shared between the rows by count, not by the rows' width. The north row takes (LANES - 1) / 2
of them, rounded down, after the four pool pairs, and the south row the rest, after its two stacked pairs. At 3
lanes the north row holds five pairs and the south row four, at a pitch of 40.53 um, which keeps 0.072 um between
pairs. With all three chain pairs north, the north row would hold seven pairs (283.7 um). With the east column,
the 2 um kept beside it and the narrowest west strip that the scripts allow (14 um), that would need 377.0 um
against a core 329.616 um wide. As built the rows span 5 x 40.53 = 202.66 um, so the west strip is
329.616 - 77.30 - 202.66 - 2.0 = 47.66 um, which the site grid makes 47.68 um, to x 49.84 um. Over the core's
height of 219.51 um, the south row's stacked pairs (two macros of 42.0 um and a gap of 0.096 um) end at 86.26 um,
and the north row, set on the row grid and moved down until its pins lie on the tracks, starts at 137.16 um. The
band between them is 50.90 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Macros at 3 lanes, west to east
     - Orientation
   * - north row
     - frame pool (four pairs, banks 0 and 1 westmost), then the chain buffer of lane 0
     - west macro R180, east macro MX
   * - south row
     - a stacked pair with the request FIFO and reply-post staging west and the reply-free cache east (one place
       empty), a stacked pair with tracking banks 0 and 1 west and 2 and 3 east, then the chain buffers of lanes
       1 and 2
     - west macro MY, east macro R0
   * - east column
     - reply frame buffer banks 0 and 1 (north), the dispatch FIFO (middle), reply frame buffer banks 2 and 3
       (south)
     - north pair as the north row, the others as the south row

At 8 lanes the same rules put the chain buffers of lanes 0 to 2 in the north row and of lanes 3 to 7 in the
south row, seven pairs (283.7 um) in each, with a west strip of about 18 um. The scripts find macros and ports by
name pattern, so a change of ``LANES`` moves them without edits.

No region holds the logic. In the trial placement the frame walkers and landing stand in the west strip, the
chain walkers in the band, and intake, the reply engine and dispatch towards the east column.

Soft keep-outs take no cells in global placement. They cover the channels of the east column's reply frame pairs,
the slot between the two dispatch FIFOs, a strip of 14.04 um (``DISPATCH_FACE_KEEPOUT``) in front of each FIFO's
pins, and the rows left between the north row's macros and the core's edge. East of that strip, between the
column's frame pairs, global placement holds the density to 40% (``DISPATCH_OPEN_DENSITY``). This spreads the
dispatch logic, so that M3 keeps tracks for the FIFOs' 1,024 read and write data wires, which enter on every M4
track. Both grades use these values. With a strip of 7.02 um, which the standard grade had before the spare cells,
M3 ran one track over at the FIFO pin face in the fast grade.

Pins
~~~~

Host interfaces (889 pins) are on the west edge and back-end interfaces (388 pins) on the east edge, on M4 and M6.
The east column blocks M4 at the edge, so no east pin stands in front of its macros. The register port, the
clocks, the resets, ``scan_en``, ``test_mode`` and the 64 scan pins (145 pins in all) are on the south edge on M5
and M7, with ``clk`` within 4 um of the middle. Signals use M1 to M7, and the 256-bit buses that cross the die
run on M5 to M7 over the macros and in the band. Global routing keeps no M6 reserve over the macros
(``GRT_M6_ADJUSTMENT``), where no cell pin lies under M6, and 15% of M6 in the band
(``GRT_BAND_M6_ADJUSTMENT``), where 25% left two tracks of overflow. The band's regions start 0.6 um inside the
rows' edges (``GRT_BAND_INSET``), because M6 ran one track over at the tracking table's channel mouth. Both grades
use these values.

Clock tree
~~~~~~~~~~

The tree of ``clk`` starts at the middle of the south edge. The SRAM clock pins are sinks of the same tree as the
flops. The eight pool banks share one branch, with a root buffer at the middle of their clock pins and a leaf
buffer beside each bank's clock pin, so that the part of the tree above the root is common to the launch and the
capture of every walk-loop path. Each lane's two chain banks share a branch of their own, built the same way.
Clock tree synthesis builds the rest, and gives each other macro a leaf of the flop tree. Taking the SRAM clock
pins out of the tree and driving them from leaf nets afterwards was tried on an earlier RTL and dropped, because
it cost walk-loop slack and added hold cells, one of them on the loop. The ``reg_clk`` tree is small and runs
from its south-edge pin into ``mqe_regs``.

After the trial tree, with placement parasitics, the skew was 19.5 ps, the clock-pin slew at TT at most 52 ps
against the kit's 60 ps, and every port register lay within 10 ps of the mean arrival (First placement at 3 and
4 lanes).

Scan chains
~~~~~~~~~~~

Scan flops replace the plain flops after the floorplan, and 32 chains are stitched by location after global
placement, in a serpentine over stripes of 4 um. Chains 0 to 30 hold the ``clk`` flops (18,045 in run s10 of the
standard grade, spare flops included, 582 or 583 a chain), and chain 31 holds the 247 ``reg_clk`` flops, so no
chain mixes clocks. No chain ends on the first stage of a synchronizer. The kit's scan flop has only an inverted output, so each flop's inverted output
drives the next scan input and the chains invert. In ``shift`` and in scan capture, ``test_mode`` bypasses the
synchronizer of each logic reset, so that each reset pin clears the logic of its domain at the next clock edge.
The port flops take the synchronized reset in every mode and clear at edge 3.

The last flop of a chain has no reset, so its output is unknown after reset. Each ``scan_out`` is therefore
driven by an AND gate with ``test_mode``, added when the chains are stitched. In functional mode every
``scan_out`` is 0 from reset on, and in ``shift`` and scan capture it follows its chain's last flop one gate
later. The chains keep their lengths and order.

Timing repair
~~~~~~~~~~~~~

Setup is repaired from placement on, and hold after the clock tree and again after global routing. During hold
repair every net between a pool or chain bank's read data and the next bank's address or enable is set
``dont_touch``, so that the hold cells land on the short branches into the banks. A setup-only pass may then
size and buffer those nets. The hold margin is 6 ps (``HOLD_SLACK_MARGIN``), and macro input pins take 5 ps more
(``MACRO_HOLD_MARGIN``), in both grades. With a margin of 5 ps on every end, sign-off had read hold at FF of
1.1 ps on a FIFO write data pin and 2.6 ps on a back-end input. Repair on the routed database sets the port
delays again on the routed tree (``ROUTED_PORT_REFERENCE``), because against the reference of the clock tree
stage the route check read the back-end inputs' hold 4.8 ps below the margin.

.. list-table::
   :header-rows: 1

   * - Trial figure at 3 lanes
     - Placement
     - After the clock tree
     - After global route
   * - setup WNS at SS (ps)
     - +9.0
     - +32.3
     - +37.6
   * - hold WNS at FF (ps)
     - -0.1 (ideal clocks)
     - +5.6
     - +1.6
   * - hold into the pool's address and enable pins, FF (ps)
     - +20.1
     - +19.7
     - +14.6
   * - hold cells on the 200 worst loop paths
     - 0
     - 0
     - 0
   * - hold cells in the design
     - 315
     - 4,021
     - 8,029
   * - standard cells
     - 83,501
     - 88,298
     - 92,325

Global routing left an overflow of 1,021 tracks on 970 gcell edges, worst in the band under the pool (111%),
where the chain walkers and the pool's read data meet. Detailed routing, extraction and IR drop have not been
run (First placement at 3 and 4 lanes).

Power grid and IR drop
----------------------

M8 and M9 carry power only. The grid has M1 and M2 rails on every row, M5 straps 0.12 um wide at 5.4 um pitch, and
an M8 and M9 mesh at 10.8 um pitch (0.5 um and 1.2 um wide) whose M9 straps are the block's supply pins. M6 carries
no straps, because it is the only horizontal signal layer over the macro rows. Each M5 strap joins every M8 strap
it crosses by a via stack of two cuts a level (``PDN_STACK_ROWS``) in both grades. The full array under a 0.5 um
strap covered eight M6 tracks with its pad and a stack of three cuts four, and the global router's overflow under
the M8 straps fell to zero with three cuts. Two cuts leave M6 one more track under each M8 strap, where the reply
unit's wires across the south row ran one track over with three. The macros' supply pins are M4 stripes across each
macro, which the M5 straps cross and connect.

The specification's static IR-drop limit is 3% per rail. The block is one level, so all of it is the block's. It
is checked at the typical corner (0.70 V), which allows 21 mV on each of VDD and VSS, at the power of the
sustained workload. The analysis takes the specification's macro powers:

.. list-table::
   :header-rows: 1

   * - Macro
     - Power
     - Count at 3 lanes
     - Total at 3 lanes
     - Count at 8 lanes
     - Total at 8 lanes
   * - ``fakeram_256x128``
     - 3 mW
     - 14
     - 42 mW
     - 24
     - 72 mW
   * - ``fakeram7_64x256``
     - 3 mW
     - 6
     - 18 mW
     - 6
     - 18 mW
   * - ``fakeram_256x64``
     - 1.5 mW
     - 7
     - 10.5 mW
     - 7
     - 10.5 mW
   * - total
     -
     - 27
     - 70.5 mW (101 mA at 0.70 V)
     - 37
     - 100.5 mW (144 mA at 0.70 V)

The macros draw about 2.1 uW/um2 over their own area, which makes the rows the densest part of the die. The cells'
power comes from the workload's activity on the final netlist. Because the supply enters over the whole block
through its M9 pins, most of the drop is in the straps, the via stacks and the rails. The sign-off IR check
measured 1.22% (8.5 mV) on the layout of run r14, with three-cut stacks, against 1.17% with the full arrays. The
flow's own analysis, whose model of the supply differs from the sign-off check's, reads 3.14% on VDD and 2.83% on
VSS there, against 2.51% and 2.35% with the full arrays. It is not the sign-off figure. On the signed-off layouts
of release 1.1, which had no spare cells, the sign-off IR check measured 1.31% (9.1 mV) in the standard grade,
whose stacks then had three cuts, and 1.69% (11.8 mV) in the fast grade, with two cuts and cells that draw more at
1.2 GHz (201.1 mW against 184.3 mW in all).

Threshold voltages
------------------

Cells are LVT. SLVT cells may make up at most 25% of the cells, and timing repair uses them on the walk loops and
on port paths first. The trial layout had 4.8% SLVT after placement and 7.5% after global routing. The clock
gate cell is the LVT ``ICGx1_ASAP7_75t_L``, and no RVT cell is used. The fast grade's SLVT budget is given
with its timing plan (Speed grades).

Speed grades
------------

The block is built in two speed grades from the same RTL, with the same ports, die, pin positions, pin order and
supply pins, so that either drops into the chip's floorplan in place of the other. The standard grade runs
``clk`` at 0.952 ns (1.05 GHz) and the fast grade at 0.833 ns (1.2 GHz), both at SS, 0.63 V and 100 C. Every
other target is the same in both grades, and none is scaled: the setup and hold uncertainties, the derates,
hold at SS, TT and FF, the shift mode at 100 MHz, ``reg_clk`` at 250 MHz, the port budgets as absolute delays,
the SLVT share, the IR-drop limit, the signal layers and the throughput and latency in cycles. The block's own
bound on crossings and asynchronous inputs follows the core period, as the limits of each grade set it, so it
is 0.833 ns in the fast grade. Both revisions ship in both grades, and each ECO is applied to the routed base
of its own grade.

The requirements give the chain fetch round trip as 1,280 cycles, and the bench's host answers in 1,280 cycles of
the grade's own clock. A host whose round trip is fixed in time would take 1,280 x 0.952 / 0.833 = 1,463 cycles
at 0.833 ns, and the chained interval would grow with it, to about 121 cycles at 3 lanes against the 106.7 that
the requirements allow (Plinth-MQE integration notes, Speed grades).

The constraints take the core period from the grade in one place (``constraints/mqe_grade.sdc``). Both grades
share every flow setting but two, since ``flow/config_fast.mk`` includes ``flow/config.mk`` and adds only the
setup reserve and the held reset nets below, and synthesis, placement, the clock tree and routing are run
afresh for each at its own period. Macro rows, keep-outs, pin
positions, the power grid with its via stacks, the hold margins, the global-route reserves and the spare plan are
therefore the same in both grades. The via stacks of two cuts, the keep-out of 14.04 um at the dispatch FIFO
pins, the hold margins of 6 and 5 ps, the global-route reserves and the routed port reference were the fast
grade's own settings until the spare cells were added, and the standard grade has used them since.

The fast grade's base repairs setup with two reserves for the metal-only ECO (``flow/eco_reserve.tcl``). In
each setup repair, from placement to the repair after global routing, the clock pins of the registers whose
inputs the ECO's patch changes (the end-if flag and the first output-queue entries of each frame and chain
walker, ``ECO_RESERVE_REGISTERS``) take a setup uncertainty of 60 ps, and those of the walk loop's banks 70 ps,
in place of the constraints' 30 ps. The reserve is taken off after each repair, so every report and sign-off
times the constraints as written. On the fast grade's frame walkers the patch's LVT spares and their wires cost
about 30 ps more than the base's cells: on trial base s11a, built without the reserve, the patch missed setup
by 9.6 ps even after the stage's buffers, and on trial base s11b, with the registers' reserve alone, the walk
loop came out at 37.7 ps against the 40 ps that the ECO needs (runs/claim.rst). The standard grade keeps
neither reserve (0), since its loop has twice that margin.

Every port meets the logic through a buffer. Timing-driven global placement's own design repair can take a
port buffer away again, so before the first setup repair each input that reaches a logic gate directly takes a
buffer again (``flow/port_buffers.tcl``); clock inputs and ``test_mode`` and ``scan_en``, which sign-off holds
by case analysis, are left as they are. In the fast grade, where this happened to ``rst_n`` and hold repair
after the tree then moved the reset synchronizer's first flop back onto the port's net (run s11c), the nets of
``rst_n`` and ``reg_rst_n`` are also kept out of every repair (``PORT_NETS_HELD``). The standard grade had no
such port, and its flow does not change with either.

Budgets at 0.833 ns
~~~~~~~~~~~~~~~~~~~

The release sign-off of the standard grade gives each path class the slack below at SS. Taking away the 119 ps
by which the period shrinks gives what the same layout would read at 0.833 ns. The fast grade is synthesized
and repaired at its own period, so these figures show where the work lies, not the result.

.. list-table::
   :header-rows: 1

   * - Path class
     - Worst path at 0.952 ns
     - Slack at 0.952 ns (ps)
     - The same at 0.833 ns (ps)
     - Endpoints
   * - tracking table inputs
     - ``u_track/modify_write`` to tracking bank 0's write data
     - +78.4
     - -40.6
     - 240
   * - chain bank read data to the chain walker's flops
     - lane 2's even bank, bit 127, to ``next_length``
     - +84.9
     - -34.1
     - 2,295
   * - flop to flop
     - lane 1's frame walker count to dispatch
     - +86.6
     - -32.4
     - 33,055
   * - walk loop
     - pool bank 0's bit 127 to bank 7's address
     - +87.9
     - -31.1
     - 72
   * - pool read data to the frame walkers' flops
     - bank 7's bit 127 to lane 0's bank select
     - +88.4
     - -30.6
     - 326
   * - input ports
     - ``be_desc_ready`` to dispatch's port clock gate
     - +115.1
     - -3.9
     - 711
   * - read data of the other macros
     - reply frame buffer to the reply engine's output queue
     - +122.6
     - +3.6
     - 174
   * - output ports
     - reply port register to ``host_wr_data``
     - +147.0
     - +28.0
     - 777
   * - other macro inputs from flops
     - reply engine to the reply-free cache's address
     - +168.7
     - +49.7
     - 3,167
   * - chain loop
     - lane 1's odd bank, bit 127, to its even bank's address
     - +220.2
     - +101.2
     - 54

The tracking table's worst path was not short of logic. Its write enable drove the 256 write-data selects of
the four banks through a chain of 40 buffers, each with a few loads, which repair had built at the standard
period and had no reason to rebuild while the path met. At its own period repair drives them from a buffer
tree. The other classes need a faster cell on their worst paths, not another structure, and each had its
worst path in the walkers or at the pool, where the standard grade already used SLVT cells.

The budgets of the main classes at SS follow. Every figure of a macro rests on its typical-only view with the
10% derate, so it is an estimate. A flop is taken at about 90 ps from clock to output and 20 ps of setup with
the 5% derate, as in Pipeline, and a wire at 0.6 ps/um before the derate. An LVT gate takes about 28 ps and an
SLVT gate about 22 ps before the derate, 29 and 23 ps after it.

.. list-table::
   :header-rows: 1

   * - Item
     - Walk loop (ps)
     - Chain loop (ps)
     - Macro read data to flops (ps)
     - Flops to macro inputs (ps)
   * - clock period less setup uncertainty
     - 803
     - 803
     - 803
     - 803
   * - macro clock to read data, 218 ps with 10% derate
     - -240
     - -240
     - -240
     -
   * - flop clock to output
     -
     -
     -
     - -90
   * - macro setup of address, enable and write data, 50 ps with 10% derate, or flop setup
     - -55
     - -55
     - -20
     - -55
   * - clock skew between launch and capture
     - -30
     - -30
     - -30
     - -30
   * - wire (walk loop about 315 um, chain loop about 73 um, others as placed)
     - -198
     - -46
     -
     -
   * - kept for the ECO at base sign-off
     - -40
     - -40
     -
     -
   * - left for logic, wire and hold cells
     - 240
     - 392
     - 513
     - 628

Both grades keep 40 ps on the walk loop and the chain loop for the ECO. The fast grade's plan kept 15 ps, which the
change on spare cells exceeded on the first layouts with spares (Functional ECO). The walk loop's 240 ps hold about
10 SLVT levels of 23 ps, where the standard grade's 359 ps held 12 LVT levels of 29 ps, so the loop runs in SLVT
cells. The macro inputs must also meet the macros' 50 ps of hold at FF, and the hold cells in front of them count
against the 628 ps, up to about 125 ps for the slowest delay cell at SS.

The port budgets leave the following inside the block at 0.833 ns. The ready inputs that load a port register
reach the enable of that register's clock gate, whose own clock arrives ahead of the mean arrival at the
registers, and whose setup is 67 ps. In the fast grade's base the reply engine's port gate is clocked 166 ps
ahead and dispatch's 117 ps ahead, which leaves about 190 ps from ``host_wr_ready`` to its gate and 145 ps from
``be_desc_ready`` to its own.

.. list-table::
   :header-rows: 1

   * - Side
     - External delay (ps)
     - Left inside: period - 30 - delay (ps)
     - Input, after about 20 ps of flop setup (ps)
     - Output, after about 90 ps of clock to output (ps)
   * - host, west edge
     - 380
     - 423
     - about 403
     - about 333
   * - back-end, east edge
     - 475
     - 328
     - about 308
     - about 238
   * - register port, south edge
     - 1,800 (period 4,000)
     - 2,170
     - about 2,150
     - about 2,080

The 256-bit buses between the macro rows cross up to 300 um, about 190 ps of wire, and keep the registers that
the standard grade has.

SLVT budget
~~~~~~~~~~~

Synthesis and repair take LVT and SLVT cells alike and give a path SLVT cells only where it misses, so that no
cell is swapped to SLVT wholesale. SLVT cells are planned on the walk loops, on the read data of the pool and
the chain buffers, on the ready inputs into the port clock gates and in the repair's own buffers on those
paths, at most 10% of the cells in all, against the specification's 25%. The register port was not planned for
SLVT, yet holds 330 SLVT cells after layout where synthesis gave it 8. Its paths into the core domain are held
to the bound of one core period, and repair sped them up for the shorter bound, which is the likely cause; the
register port's own budgets at 4 ns do not need them. The routed base of the fast grade
has 5,196 SLVT cells of 93,683 (5.5%), against 2,930 of 92,160 (3.2%) at the standard grade. By unit
(``final_cells.txt`` of the final report):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - SLVT cells
   * - buffers and hold cells added by layout
     - 17,125
     - 3,079
   * - chain walkers
     - 13,836
     - 413
   * - register port (``u_regs``)
     - 1,078
     - 330
   * - frame walkers
     - 17,004
     - 269
   * - frame pool arbitration (``u_pool``)
     - 1,880
     - 246
   * - reply engine
     - 10,618
     - 222
   * - landing
     - 12,202
     - 214
   * - dispatch
     - 6,876
     - 199
   * - intake
     - 10,076
     - 138
   * - read arbiter, tracking table, reset synchronizers
     - 2,988
     - 86
   * - total
     - 93,683
     - 5,196

Results
~~~~~~~

The fast grade's routed base of release 1.1, which had no spare cells, gave these worst paths at SS at sign-off
(Fast grade run record). Each class met its budget, and the walk loop kept more than the 40 ps that both grades
now keep for the ECO.

.. list-table::
   :header-rows: 1

   * - Path class
     - Slack at 0.833 ns (ps)
   * - chain bank read data to the chain walker's flops
     - +55.2
   * - pool read data to the frame walkers' flops
     - +57.9
   * - walk loop
     - +70.4
   * - input ports (``be_desc_ready`` to dispatch's port clock gate)
     - +71.3
   * - read data of the other macros
     - +76.0
   * - flop to flop
     - +85.6
   * - output ports
     - +90.8
   * - other macro inputs from flops
     - +98.1
   * - tracking table inputs
     - +103.9
   * - chain loop
     - +128.4

No useful skew is used: the tree of the fast grade is built like the standard grade's, with the shared branches
of the walk-loop banks.

With the spare cells, the fast grade's detailed routing in run s9 started with 6 tracks of global-route overflow
on 6 gcell edges at the odd dispatch FIFO's pin face (x 285.6 to 291.8 um, y 127.1 to 129.4 um), each edge with
free tracks, and the router ended without violations. That overflow is open, while the standard grade's detailed
routing started without overflow.

Spare cells
-----------

The base layout of each grade carries spare cells, so that a late change can be made on the metal layers alone.
Such a change keeps each cell, filler and decap of the base with its master and place, and alters only metal and
via shapes. The spares stand in clusters of 26 LVT cells, which the flow places among the logic after global
placement (``flow/spares.tcl``). Both grades have the same plan, and the figures of this section come from run
s9 of both (Spare cells in both bases).

Cluster contents
~~~~~~~~~~~~~~~~

The contents follow from the all-layer ECO of release 1.1 (Functional ECO). Sign-off's frozen check of that ECO
lists 49 added cells in the standard grade and 58 in the fast grade, fill and decap aside. In each grade 41 of
them are logic cells, and the rest are tie cells, one for each tied pin, and hold buffers. They lie in the six
walkers (a frame walker and a chain walker in each of three lanes), on the walk loop's end condition and on the
early-end bit. No flop was added. A metal-only change cannot size a cell, so the spares have the masters that the
ECO chose, drive strength included, and like those they are LVT.

A cluster holds one walker's share of the larger grade's count of each kind, rounded up, so that the cluster
nearest a walker can serve it alone. Spread over the six walkers, the fast grade's 17 ``AO32x1`` give a walker
2.8, the standard grade's 8 ``AND3x1`` give it 1.3, and the fast grade's 7 ``AND4x1`` and 7 ``HB1xp67`` give it
1.2 each. A cluster therefore holds 3 ``AO32x1`` and 2 each of ``AND3x1``, ``AND4x1`` and ``HB1xp67``. Every
other kind of the ECO comes to less than one a walker and takes one cell. The remaining cells serve the repairs
that a metal-only change may need, and the changes that a block of this kind sees late: a status bit, a gating
term, a select fix, or a flop in a unit.

.. list-table::
   :header-rows: 1

   * - Cell (``_ASAP7_75t_L``)
     - In a cluster
     - All-layer ECO, standard
     - All-layer ECO, fast
     - Use
   * - ``AO32x1``
     - 3
     - 14
     - 17
     - the ECO's logic, its most used kind
   * - ``AND3x1``
     - 2
     - 8
     - 4
     - the ECO's logic
   * - ``AND4x1``
     - 2
     - 4
     - 7
     - the ECO's logic
   * - ``AO21x1``
     - 1
     - 5
     - 2
     - the ECO's logic
   * - ``OAI22x1``
     - 1
     - 3
     - 3
     - the ECO's logic
   * - ``AO33x2``
     - 1
     - 2
     - 0
     - the ECO's logic
   * - ``AO332x1``
     - 1
     - 0
     - 1
     - the ECO's logic
   * - ``AND2x2``
     - 1
     - 2
     - 2
     - the ECO's logic
   * - ``NOR2x1``
     - 1
     - 2
     - 0
     - the ECO's logic
   * - ``NAND2x1``
     - 1
     - 0
     - 0
     - a gating term
   * - ``OR2x2``
     - 1
     - 0
     - 0
     - a gating term
   * - ``XOR2x1``
     - 1
     - 0
     - 0
     - a status or parity bit
   * - ``AO22x1``
     - 1
     - 0
     - 0
     - a select fix (a 2:1 select with an ``INVx1``)
   * - ``INVx1``
     - 2
     - 1
     - 5
     - the ECO's logic, and inversion in a change
   * - ``BUFx2``
     - 2
     - 0
     - 0
     - buffering and slew in a change, and hold where no ``HB1xp67`` is left
   * - ``HB1xp67``
     - 2
     - 2
     - 7
     - the delay cell of hold repair
   * - ``SDFHx1``
     - 1
     - 0
     - 0
     - a late flop, as the scan flop that each register is mapped to
   * - ``TIELOx1``
     - 1
     - 6
     - 10
     - the cluster's low net, which ties the spares' inputs and takes a change's ties to 0
   * - ``TIEHIx1``
     - 1
     - 0
     - 0
     - the cluster's high net, for a change's ties to 1
   * - total
     - 26
     - 49
     - 58
     -

Placement of the clusters
~~~~~~~~~~~~~~~~~~~~~~~~~

The clusters stand on a grid of boxes over the whole core. The grid has a pitch of 20 um (``SPARE_BAND_PITCH``)
in the two regions where the walkers stand, and of 40 um (``SPARE_PITCH``) elsewhere. The fine regions are the
band between the macro rows, from 86.26 to 137.16 um, west of the first macro that reaches into it (the dispatch
FIFOs, from x 253.48 um), and the west strip, west of every macro (to x 49.84 um), over the core's whole height.
The frame walkers stand in the west strip and the chain walkers in the band. The band is found from the macros,
as the global-route settings find it. Each region takes the whole number of columns and rows nearest its pitch,
which gives the boxes below. The spare check reports the boxes of each run.

.. list-table::
   :header-rows: 1

   * - Region
     - Pitch (um)
     - Columns x rows
     - Box (um)
     - Distance bound (um)
   * - band, west of the dispatch FIFOs
     - 20
     - 13 x 3
     - 19.33 x 16.97
     - 44.3
   * - west strip, south and north of the band
     - 20
     - 2 x 4 on each side
     - 23.84 x 21.03 and 21.13
     - 52.9 and 53.0
   * - south and north of the band, east of the west strip
     - 40
     - 7 x 2 on each side
     - 40.28 x 42.05 and 42.26
     - 90.3 and 90.5
   * - band, east of the dispatch FIFOs
     - 40
     - 2 x 1
     - 39.15 x 50.90
     - 98.0

Each box that holds cells of a unit gets one cluster, placed at the unit cell nearest the box's centre. Only a
cell that lies on a row at global placement, outside the floorplan's soft keep-outs (Macro rows) and at least
6 um (``SPARE_MACRO_CLEARANCE``) from every macro, can anchor a cluster. Global placement leaves some cells over
the macros and their halos, where no row lies, and the legaliser would carry a whole cluster from there tens of
um away. The keep-outs, the channels between the macros and the channels' mouths are kept for wires, and first
layouts with clusters at a mouth of the south row and in the east column's channel ended global routing with a
track of overflow there. The clearance is more than half the widest channel (10.8 um, in the east column), so no
cluster stands in a channel or at its mouth. The detailed placer then legalises the clusters with the rest of the
logic.

The fine grid of the band ends at the dispatch FIFOs. The floorplan keeps the dispatch logic in front of the FIFO
pins sparse for the FIFOs' wires (Macro rows), and a layout of the fast grade with the band's pitch up to the FIFO
face (run s3) ended global routing with 8 tracks of overflow there. East of the FIFOs' west edge the coarse grid
therefore holds.

Connections
~~~~~~~~~~~

Each signal input of a spare other than ``CLK``, ``SE`` and ``SI`` is on its cluster's low net, which the
cluster's ``TIELOx1`` drives. No spare gate switches, and each draws only leakage. The cluster's ``TIEHIx1``
drives the high net, which has no load in the base. The outputs of the spare gates are left open, so they load
no net of the base.

The spare flop is a sink of the built clock tree. Before the tree is built, its ``CLK`` pin is put on the port
net of its clock, never behind a clock gate, so the tree builder makes it a sink on a leaf of that clock. Its
``SE`` is on ``scan_en`` and its ``D`` on the low net. The chains are stitched after the spares are created and
order all scan flops by location, so each spare flop is a link of the chain that passes it. In shift ``SE``
selects ``SI`` and a spare flop shifts like any other link, and in capture it takes 0. A change that uses a spare
flop connects its ``D`` and adds loads to the net of ``QN``, which keeps the next link's scan input. Its clock
leaf and its chain link stay, so neither the tree nor the chain order changes.

A cluster's flop takes the clock of the nearest function flop. A clock that gets fewer than two spare flops that
way takes the flops of the clusters nearest the middle of its registers until it has two. Only ``reg_clk``, whose registers
are few, needs that rule. In each grade 61 spare flops are on ``clk`` and 2 on ``reg_clk``, and the two join
chain 31 with the other ``reg_clk`` flops.

Names
~~~~~

Each spare instance's name begins with ``spare_``, and the spare check fails on any other cell so named. Cluster
``NNN`` holds ``spare_NNN_<kind>_<k>``, ``spare_NNN_tielo`` and ``spare_NNN_tiehi``, and its tie nets are
``spare_NNN_low`` and ``spare_NNN_high``. Any report can separate the spares by this prefix. The spare check and
the cost report count them by it, the ECO stage finds free spares by it, and the cone comparison of a change leaves
``spare_`` registers out of those that the change removes. A spare keeps its name when a change uses it, and the
ECO stage lists each spare that it used, with the cell of the patch that it stands for, in ``spare_use.tsv``.

Protection in the flow
~~~~~~~~~~~~~~~~~~~~~~

Each spare and its cluster's tie nets are ``dont_touch`` from their creation to the end of the flow, so no
repair sizes, buffers or removes them. The spare flops take the attribute once the chains are stitched. They are
freed while the clock tree is built, because the tree builder stops on a ``dont_touch`` sink, and take it again
after the tree (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``).

The spare check (``scripts/check_spares.py``, ``make spares-check``) holds the plan on the placed and on the final
layout, in CI and in ``make signoff``. It fails where a cluster's count of a kind differs from the table above, so
a resized or removed spare fails. It also checks the clusters of each region against the grid, the distance bounds,
the ties and the open outputs, and the clock, ``SE``, ``D`` and chain link of each spare flop. A cell is at most
its box's width plus height from the cluster in the same box, and the legaliser moves a cluster's cells up to
about 8 um, so the check bounds each function cell's distance to the nearest spare of each kind by its box's width
plus height plus 8 um (the table above).

The walk loop needs a closer bound. A gate of the loop that a change moves onto a spare adds the wire out to the
spare and back, at 0.63 ps/um with the derate, and an LVT spare in place of an SLVT gate adds about 6 ps (Speed
grades). Within the 40 ps that the base keeps on the loop, a spare may therefore stand at most
(40 - 6) / (2 x 0.63) = 27 um from the walker cell that it joins. The check holds every walker cell on the fine
grid to 27 um from a spare of each logic kind. Walker cells on the coarse grid stand in the macro rows' channels,
where no cluster may stand, and the check reports their distance without bounding it. In run s9 the largest was
37.2 um in the standard grade, which would cost about 53 ps, more than the 40 ps kept, so a change on such a cell
can miss setup and stop the ECO stage.

``make spares-check-bad`` gives the check a placed layout with one spare removed, one resized, one input taken off
its tie, one flop clocked behind a clock gate, every spare of one kind removed and one cluster moved 30 um off
its anchor, and passes only if the kinds, regions, both distance, ties and flops items fail.

Cost
~~~~

The cost of the spares in the final databases of run s9 (``make spare-report`` and the spare check) is as
follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard grade
     - Fast grade
   * - clusters
     - 63
     - 63
   * - spare cells, ties included
     - 1,638
     - 1,638
   * - area of the spares
     - 171.8 um2, 0.24% of the core
     - 171.8 um2, 0.24% of the core
   * - utilization of the core by cells and macros, final layout, taps and fill aside
     - 65.82% with the spares, 65.58% without
     - 66.20% with the spares, 65.96% without
   * - utilization at placement, taps included (spare check)
     - 65.39% with the spares, 65.15% without
     - 65.64% with the spares, 65.40% without
   * - leakage of the spares
     - 1.44 uW at TT, 14.5 uW at SS
     - 1.44 uW at TT, 14.5 uW at SS
   * - clock and internal power of the 63 spare flops at TT
     - 115.6 uW at 1.05 GHz
     - 130.4 uW at 1.2 GHz
   * - largest distance from a function cell to the nearest spare of a kind, fine and coarse grid
     - 23.9 um and 77.2 um
     - 24.1 um and 77.3 um
   * - largest distance from a walker cell on the fine grid to the nearest spare of a logic kind
     - 23.1 um
     - 22.9 um

The spare flops hang below no clock gate, so their clocks toggle in each cycle and they take most of the spares'
power, which stays well under 0.1% of the block's. On the standard base of run s2, with the first plan's clusters of 22
cells, sign-off's logic and layout checks passed with the spares present.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change is made by the ECO stage (``flow/eco_metal.tcl`` with ``flow/eco_spares.tcl``) on the
base's routed database, ``6_final.odb``. The patch is found as for the all-layer ECO (``scripts/eco_cones.py``).
The cones of the changed netlist and of the base are compared by simulation, a pin whose register the change no
longer reads is tied, a net whose function changes takes a new driver, and each endpoint left takes a copy of
its cone. The stage works by these rules:

- Patch cells on nets of the walk loop are mapped first, so that the spares nearest the loop serve it.
- Each new cell takes the nearest free spare of its master, measured to the middle of the drivers of the base
  nets that it reads and the loads of the base net that it drives, so that the spare stands on the path
  through it. A cell with only new nets follows its new neighbours. A master that no cluster holds takes the
  LVT spare of its kind, an ``OAI22x1`` with ``B2`` on the low net for an ``OAI21x1``, or an ``AO332x1`` with
  ``C2`` on the high net for an ``AO331x1``.
- A new flop takes only a spare flop whose clock pin reaches the same clock port as its register's sinks,
  through buffers and inverters alone.
- A tie goes to the low or high net of the nearest cluster.
- A base cell that drives nothing after the change stays in place, with each pin disconnected and its inputs on
  the nearest low net.
- The wires of the changed nets are removed, and global and detailed routing route those nets again
  incrementally.
- Hold is repaired only at ends in the fan-out of the changed nets. Each such end below the margin of 6 ps at FF
  (``HOLD_SLACK_MARGIN``) takes the nearest free ``HB1xp67`` spare, or a ``BUFx2`` where none is left, in front
  of its pin, in up to three rounds. No macro pin takes a hold cell, so none lands on a bank pin of the walk
  loop, whose setup it would cost. A miss left after the rounds is reported.
- Where a base driver misses setup after the change and spares take its net, the spares' pins on that net
  move behind the free ``BUFx2`` spare nearest the driver, in up to two rounds, so that the wire out to the
  spares no longer loads the base path. Pins that carry the driver's worst path, or whose own slack is within
  40 ps of it, stay, since the buffer would only delay them, and no buffer goes in front of another.
- Where setup still misses, each base driver with six or more loads on the worst path hands the loads that
  have more than 60 ps to spare to the free ``BUFx2`` spare nearest them, in up to two rounds, so that the
  driver sees less load. Setup is not otherwise repaired in the stage, and a setup miss left stops it with its
  five worst paths in ``6_0_eco_setup.rpt``.

After routing, the stage checks that each cell of the base has kept its master, place and orientation, and stops
otherwise. The base's final report and GDS merge then write the results. Sign-off's frozen check compares the
final layout with the base's routed DEF. It keeps the ports, pins, pin order, outline and clock tree, and the base
layers, which hold the same cells in the same places, fill included. The ECO's goal ``eco_base_cells_changed``
allows 0 cells added, moved, resized and removed, beside the specification's limit of 400 cells added or moved.

Limits
~~~~~~

These limits of the plan remain:

- A patch cell whose master has no spare of its kind and no substitute in the stage's table, or of which no
  free spare is left, stops the stage with the master named, before any net of the base is rewired. The patch
  comes from a new synthesis, which can choose such a master, and synthesis of the patch onto the spare kinds
  alone is not built. The table holds the LVT twin of each kind, ``OAI21x1`` as ``OAI22x1`` and ``AO331x1`` as
  ``AO332x1``, the substitutes that the syntheses of the patch have needed so far. An LVT spare in place of an SLVT gate is slower, by about
  6 ps a gate.
- A change with a flop needs a register map with polarity for its equivalence proof, because a used spare flop
  keeps its ``spare_`` name and holds the register on its ``QN``. That map is open, since this ECO adds no flop.
  The clock match finds no port behind a clock gate, and the stage then takes the nearest spare flop of either
  clock. A register of a gated group also needs its enable as logic in front of ``D``, because the spare flops
  stand on ungated leaves.

Functional ECO
--------------

In the base revision, an element flagged end of list ends the walk only when the chain offset of its frame or
segment is 0. Otherwise the walk goes on to the chain element. The ECO revision ends the walk at that element
and sets the sticky early-end bit in the request's status. This is the spare bit of the tracking entry, which
appears as bit 33 of reply frame beat 0 and bit 11 of the reply descriptor (Plinth-MQE interface, Replies). The
change waits on a driver qualification, so the base revision keeps following the chain, and both revisions are
built and signed off.

The requirements estimate the change at about 100 gates and one flop per lane. As built it needs no flop. In
each walker the end condition loses its chain-offset term, and the walker's own descriptor entry, which already
carries an early-end bit, sets it where the end-of-list flag ends a walk that the base would have continued.
The bit therefore travels with each walker's descriptors, so that a frame walker's early end never marks a
chained request that the chain walker of the same lane walks to its end (review finding V4). The element that
sets it is the request's last descriptor, and dispatch writes the bit into the tracking entry once, where it
stays until the reply. At the first trial synthesis the patched RTL gave 78,719 cells against the base's 78,723
and the same 18,225 registers; synthesis optimizes the whole netlist again, so that difference is noise of a
few hundred cells a unit.

The ECO revision of each grade is made on metal layers only, on the spare cells of that grade's base (Spare
cells). Each cell, filler and decap of the base keeps its master and place, the patch lands on spares, and the
gates that it replaces stay in place, disconnected. No cell is added, moved, resized or removed, against the
specification's limit of 400 cells added or moved.

The base design prepares the change in three ways:

- Each walker's descriptor entry carries an early-end bit, tied low in the base. Dispatch passes it with the
  request's last descriptor into bit 49 of the tracking entry, and the reply engine copies that bit into the
  reply. The registers on that path are kept by name through synthesis, so the ECO only drives the bits.
- The walk loop keeps 40 ps of slack at base sign-off in both grades (Speed grades), and the route check of each
  base fails below it. The change adds one load to the end-of-list net and removes one gate from the end
  condition. The all-layer ECO, whose cells stood beside the logic, took 10.4 ps of the loop's slack in the
  standard grade. On the first layouts with spares the change took 22.1 ps in the standard grade and 21.1 ps in
  the fast grade, which then kept only 15 ps, so both grades now keep 40 ps.
- The base carries spare clusters over the whole core, on the fine grid in the band and the west strip where the
  walkers stand (Spare cells), so the patch finds spares of each master that it needs near each walker.

Because a segment read is issued only when the walk reaches the chain element that names it, an ECO walk that
ends early has no segment read outstanding. The rule that frees a half only once its walk has ended and its
read has landed is kept, although no revision exercises it, and an assertion checks that a half is written
only while its walk waits for that read. A segment fault always finds its walk waiting at the chain element,
so the chain walker has no rule that discards the fault of a walk that has ended.

Frozen for the ECO are the macro placement, the clock tree and the pin positions. At most 400 cells may be added
or moved, and each new flop joins an existing clock leaf and scan chain. The metal-only revision holds more than
that, since the base layers stay as they are. A flop that a change needs is a spare flop, which is already a sink
on a leaf of the clock tree and a link of a scan chain. The ECO is a script on the base's routed database. Its
RTL and test changes are a patch that the build applies to a copy, so that the base's RTL and scripts stay as
they are. The ECO netlist is proved equivalent to the changed RTL, and the ECO has its own sign-off configuration
with the same limits, a table of frozen items that includes the base layers, and its own figures.

The ECO stage gave these figures in run s10 (Rebuild after the RTL mends). The slacks come from the route check
of the base and from the stage's own timing after the change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard grade
     - Fast grade
   * - patch cells, of them on walk-loop nets
     - 38, 4
     - 44, 4
   * - patch cells on a spare of another master
     - 1 (an SLVT ``AO21x1`` on an LVT one)
     - 3 (SLVT ``AO22x1``, ``AO21x1`` and ``NOR2x1`` on LVT ones)
   * - spares used, of them for hold, as buffers in front of spares
     - 38, 0, 0
     - 45, 0, 1
   * - base cells left disconnected
     - 20
     - 22
   * - pins tied to a cluster's low or high net
     - 8
     - 15
   * - nets routed again by the stage
     - 180
     - 181
   * - nets whose wiring differs from the base's, of them new
     - 212, 33
     - 226, 40
   * - router violations, base and ECO
     - 0, 0
     - 0, 0
   * - walk loop at SS, base and ECO (ps)
     - +83.2 and +54.1
     - +58.5 and +42.0
   * - walk-loop slack taken by the change (ps)
     - 29.1
     - 16.5
   * - worst setup slack at SS, base and ECO (ps)
     - +62.6 and +40.5
     - +38.4 and +25.8
   * - worst hold slack of the base at FF and SS (ps)
     - +6.1 and +13.0
     - +6.1 and +11.1

The changed wiring lies on M1 to M7 and the vias V1 to V6 between them, and M8 and M9 are as in the base (``make
eco-layers``). More nets differ than the stage routed again, because the detailed router also moves some wires of
neighbouring nets and the outputs of the disconnected cells lose their wires. In run s10 ``make signoff-grade`` of
each grade signed off all four layouts. In both ECO revisions sign-off's frozen check held all six items (ports,
pins, pin order, outline, clock tree and base layers) with 0 changes, and counted 0 cells added, removed, resized
and moved, and 212 and 226 nets rerouted. Setup at SS was +41.4 ps in the standard ECO revision and +36.6 ps in the
fast one, and hold at FF +5.3 and +4.7 ps.

The all-layer ECO of earlier releases placed new cells on the base without spares, 49 in the standard grade and 58
in the fast grade, and removed 21 in each (Sign-off of both grades from a clean checkout). It remains buildable at
release 1.1's commit (a4b130f), with ``make eco-layout`` and ``make eco-layout GRADE=fast`` in a checkout of that
commit.

Verification
------------

A reference model in Python gives the outcome of every request from the rules of Plinth-MQE interface, for both
revisions: descriptors, read requests, reply frames, reply descriptors, ring positions, counters and the effect
of each reset. Its case generator writes the test inputs and their expected results into the project's test
cases, each file naming its generator. The model and this specification come before the RTL.

The self-checking testbench is written from this specification and the interface by someone other than the RTL's
author. It drives the design through its ports only, with a host model and a back-end model that keep to the
interface's rules, and compares every transaction with the model. Its runs are named by their plusargs:

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - Figure
   * - ``+test=workload``
     - 2,000 unchained requests of 1 to 4 elements over the 1,024 IDs, requests 400, 1,100 and 1,800 of one
       element, and one 2-cycle drop of ``be_desc_ready`` after request 1,450's descriptor
     - ``unchained_interval``
   * - ``+test=chained``
     - 432 chained requests with ``E`` = 2 and ``L`` = 192 / ``LANES`` (64 at 3 lanes, 24 at 8), posted as fast
       as the engine takes posts, far faster than it completes them
     - ``chained_interval``
   * - ``+test=interleaved``
     - 1,008 requests, every third chained as in the chained run and the rest unchained as in the workload, posted
       as fast as the engine takes posts
     - ``interleaved_interval``
   * - ``+test=credits``
     - with ``CONTROL`` at 0, four frame reads that fail after their first beat, each followed by one request
       that must be replied to within 5,000 cycles, then four 64-element walks for every walk slot of each lane
       under a back-end ready in 20% of cycles and two more walks a lane whose segments land while those go on
     -
   * - ``+test=pool``
     - 700 requests, every third chained, with ``CONTROL`` at 0x1FF and ``be_desc_ready`` low until 1,680
       completion beats have landed or cycle 8,000, so that the pool fills and frames are discarded and read again
     -
   * - ``+test=capacity``
     - frames of 6 data elements and a chain element, with the host holding every segment read so that every
       walk slot stays taken: two pool fills separated by a full drain, then a burst of frame reads with 37
       frames waiting
     -
   * - ``+test=latency``
     - 24 single requests, each on an idle engine: unchained of 1 to 7 elements, one chained and one without data
     - ``idle_latency``
   * - ``+test=registers``
     - reset values, every register written and read back, writes to read-only and unmapped addresses,
       back-to-back accesses, and the counters after a refused post, a header fault, a bad chain element, a
       back-end status and two unknown tags
     -
   * - ``+test=errors``
     - every fault of the interface's fault table: failed, error-ended, short and long frame reads and segment
       reads (first and second segment), header chain offsets 8, 9 and 255, chain elements of length 0, 65 and
       200 or with a next offset past the segment's end, a bad chain element in a second segment, a reused ID
       and five unknown tags
     -
   * - ``+test=flow``
     - the walk rules (end of list before a chain element, in a segment, behind a failed segment read, no-data
       requests, chain offsets 1 and 7, segment lengths 1, 63 and 64), 48 two-segment chains that reuse slots
       and halves, six two-segment chains under a 1,500-cycle stall of ``be_desc_ready``, one request after 300
       reply-free posts, and 1,400 posts over the 1,024 IDs with the request FIFO full while replies go on
     -
   * - ``+test=resets``
     - each reset alone and both together at the minimum length in mid-traffic, a core reset between the beats
       of a reply frame and between two descriptors, a core reset with every input valid held, each reset and
       both together in every ``reg_clk`` cycle of a counter read, the register reset in every cycle of a
       register write, both resets with ``test_mode`` set, and the same IDs posted again after each
     -
   * - ``+test=mixed``
     - 900 requests of every kind with random back-pressure on ``host_rd_``, ``host_wr_`` and ``be_desc_``, random
       back-end delays, long stalls and random ``CONTROL`` writes
     -

Every run starts with both resets and prints ``FIGURE lanes N`` from ``IDENT``. Each of the other figures is
printed by its own run only, and the locked goals hold ``unchained_interval`` to at most 4.0,
``chained_interval`` x 4 x ``lanes`` / 1,280 to at most 1.0, and ``idle_latency`` to at most 8. The sign-off
bench runs the default ``LANES`` = 3 only. The workload run also gives the activity for the power and IR-drop
analysis. Every run fails on any of these:

- a transfer from the fourth edge into a reset to the fourth edge after it,
- an unknown valid or ready output after reset,
- ``host_cpl_ready`` low outside reset, or a completion beat held for 2,000 cycles,
- ``host_post_ready`` low for more than 16 cycles,
- ``host_free_ready`` low for more than 16 cycles with fewer than 256 addresses unused,
- ``reg_ack`` without ``reg_req``, or high in two cycles in a row,
- no reply for 20,000 cycles while requests are in use.

The models and figures follow these rules:

- The host model answers reads in the order taken, each so that its last beat is taken 1,280 cycles after the
  read was taken, or later when the completion channel is busy.
- The back-end model completes each request 8 cycles after its last descriptor, except where a run sets other
  delays, and holds ``be_desc_ready`` high except where a run drops it.
- The unchained figure is the worse of the spacings between the only descriptors of the single-element
  requests 400 and 1,100 and of 1,100 and 1,800, so that it does not depend on the element counts at the
  window ends.
- The chained figure is the mean spacing of last descriptors, in the order they are taken, from the 48th to the
  408th request at 3 lanes. Both numbers are whole rounds of 4 x ``LANES`` requests (4 rounds of warm-up and
  30 rounds), so that the slot pattern does not bias the figure.
- The interleaved figure is the mean spacing of last descriptors, in the order they are taken, from the 432nd to
  the 792nd request at 3 lanes, 10 rounds of 3 x 4 x ``LANES`` requests after 12 rounds of warm-up. Up to 128
  frames can wait, all chained where one lane takes them, so the warm-up covers 128 chained requests, and the
  window ends 6 rounds before the last post, ahead of the drain in which only chained requests complete. No
  target covers this figure.
- ``idle_latency`` is the largest latency over the requests of its run, counted as in Latency.

The capacity run relies on these rules of the design, which the interface leaves open:

- A frame holds its pool slot from its first beat until its walk has passed its last data element or its chain
  element. The bench counts a slot as given back 8 cycles after the frame's last data descriptor is taken.
- While every walk slot of a lane waits for its segment, a chained frame with data elements passes its chain
  element only after all its data descriptors are taken, and each lane holds at most one started frame that
  still has a slot.
- A frame is discarded only when all 256 pool slots are held, or when its first beat comes less than four
  cycles after the first beat of another frame that took a pool slot.
- Dispatch serves its 2 x ``LANES`` walker queues in turn, so while a lane's walker has an element ready, at
  most 2 x ``LANES`` - 1 descriptors of other walkers are taken before one of its own.
- Once 37 frames wait, each of 16 frame reads is taken at least 16 cycles after the frame read before it,
  with ``host_rd_ready`` high in half the cycles (Frame-read throttle and discards). The bench prints 40,
  because it also counts the next walk of each of the 3 lanes as waiting.

The credits run relies on one more such rule. The chain walker starts one walk at a time, and when a walk ends
it starts, of the walks whose segments have landed, the one whose buffer half comes next after the ended walk's
half, counting halves by the low three bits of the segment-read tag from 0 to 7 and round to 0. The bench counts
a segment as landed for this rule only once it has landed 160 descriptors before the ended walk's last
descriptor is taken, which covers the 128 entries of the dispatch FIFO, the stages around it and the turns of
dispatch.

The ECO revision is tested with its own copy of the testbench, on which every run above must pass. Under
``+eco`` each run reads cases written under the ECO's end-of-list rule, in which the model also names no segment
read behind an early end. The bench holds at most twelve runs, so the ECO's own groups follow the flow run's
phases in ``+eco +test=flow``. The groups compare the error and early-end bits of every reply frame and reply
descriptor with the model, and fail when a segment read follows a stale chain element (one that an early end
leaves unwalked) while its request is in use, or when a group that no reset interrupts has fewer checked replies
than it posted. The checks that a bit is absent cannot fail on the base revision, which never sets it.

.. list-table::
   :header-rows: 1

   * - Run or group
     - Traffic
     - Checks that fail on the base revision
   * - every run above, under ``+eco``
     - as above, on the ECO cases
     - errors, flow and mixed, whose cases hold an end of list ahead of a chain element
   * - flow, finding S4
     - six frames with chain offset 7 and end of list at ``w4``, whose ``w7`` is a chain element of length 0 or
       of 8 elements at an unmapped address that the host answers with an error, then ordinary requests on the
       same six IDs
     - error and early-end bits, the count of 4 descriptors, the segment read and ``ERRORS``
   * - flow, segments alone
     - six walks of two and three segments, posted one at a time, whose later segments start in the buffer half
       of the one before with another chain offset and end at an end of list with chain offset 0, then a frame
       read that fails after its first beat
     - none
   * - flow, wrapped halves
     - four walks of 64 elements in the walk slots of every lane, then two walks a lane with chain offsets 10 and
       0, whose segments the host holds and lets go while the last long walk of the lane goes on under a
       back-end that is ready in 20% of cycles, so that the chain walker wraps round to the lower of two ready
       buffer halves
     - none
   * - flow, finding V4
     - one chained request a lane with a 64-element segment and, once those segments are read, one frame a lane
       that ends early at ``w3``. The run checks that the chained frames take one lane each and that every early
       end falls between the landing of the last segment and the first last descriptor of a chained request, so
       that in each lane the frame walker ends its walk while the chain walker walks. Only the early-ending
       requests carry the bit.
     - early-end bit and segment reads of the early-ending requests
   * - flow, early end in a segment
     - six requests that end at an end-of-list element of a first, second or 64-element segment whose chain
       offset is not 0, one next to its chain element and one ahead of a chain element at an unmapped address,
       then twelve requests without the bit: end of list with chain offset 0, end-of-list flags behind the chain
       element only, and no data
     - early-end bit, error bit and segment reads
   * - flow, held bit
     - three early ends and twelve other requests on IDs of one tracking bank, with a back-end delay of 1,500
       cycles so that each status waits in the tracking table while the others are written, then the same IDs
       without an early end
     - early-end bit, error bit and segment reads
   * - flow, core reset
     - nine early-ending requests posted one at a time, each with ``rst_n`` asserted 0 to 8 cycles after the
       last beat of the read that its walk waits for, the same ID posted again as the reset ends and a
       ``REPLIES`` read at that time, then twelve requests reset after their last descriptors and before their
       replies, and their IDs again
     - early-end bit and segment reads of the requests after the resets
   * - flow, register reset
     - ``reg_rst_n`` during a burst of twelve early-ending walks, with ``RING_BASE`` at 0 and ``CONTROL`` at its
       reset value so that the core's settings stay as they are, and an ``IDENT`` read in the first cycle after
       it
     - early-end bit and segment reads
   * - flow, both resets
     - as for the core reset, with both resets, on six requests at 0 to 5 cycles
     - early-end bit and segment reads of the requests after the resets

Each restructuring of the walk loop, in the RTL or the placement, must keep port behaviour cycle-exact. The
testbench prints every port transfer with its cycle under ``+trace``, and a project script compares two such
traces and fails on an empty one. ``make trace-compare TRACE_BASE=REV`` runs the sustained workload on the RTL
of a revision and on the working tree and compares the two. It has run on the RTL only, not on a netlist. The
sign-off bench writes no files, so this comparison stands outside it.

The machine's sign-off command (``signoff run`` on the block's configuration, and on the ECO's) is the project's
sign-off. It runs the testbench on the RTL and the netlists, coverage, mutants, equivalence, crossings, timing in
both modes at the slow and fast corners, the layout checks, static IR drop, DRC and LVS. The project's own
scripts cover the rest:

- a floorplan and scan rules check on the placed design and the flow's settings (utilization, outline aspect and
  axis, keep-outs, pin sides, macro orientation, chains, routing layers and the share of SLVT cells), which
  exists and runs in CI,
- a scan shift simulation through all 32 chains of the placed netlist at once (``make scan-check``), in CI,
- a short four-state simulation of the RTL from an unknown start in which no valid, ready or acknowledge
  output is unknown after reset (``make xcheck``), in CI,
- the equivalence of the last netlist of the flow to the RTL (``make equiv-check``), in CI,
- the same four-state simulation on the final netlist (``make xcheck-netlist``), in ``make signoff``. Each
  ``scan_out`` passes a gate with ``test_mode``, so it is known in functional mode although each chain ends
  on a data flop without reset,
- a bench of the register port alone (``make regs-check``, ``tests/regs``) with its logic resets driven
  directly, at five ``reg_clk`` phases and at the core periods of both grades: a core reset 2 to 9 ``clk``
  edges after a counter acknowledge, in which the held count must not change in the ``reg_clk`` cycle that
  takes it, a register reset that starts in a core reset and outlasts it, after which the core must hold the
  reset values of ``CONTROL`` and ``RING_BASE``, ``CONTROL`` writes around core resets of 15 to 22 edges, a
  write of ``CONTROL``, ``RING_BASE_LO`` or ``RING_BASE_HI`` whose copy is made as the core's claim arrives,
  or before, with a register reset whose logic reset starts at the ``reg_clk`` edge before the core leaves
  reset, and 400 random rounds of both resets around a write, after which the core must hold what the
  registers hold. Throughout, the held copy must not change in the ``clk`` cycle in which the core takes it.
  In CI and ``make signoff``.

Among the assertions in the RTL, which every simulation of the bench checks, five hold a segment read in the chain
walker's read register until the arbiter takes it (``a_read_held``), the held count steady in the ``reg_clk`` cycle
that takes it (``a_counter_hold_steady``), the counter select steady in the ``clk`` cycle in which the core loads
the count (``a_select_steady``), the held ``CONTROL`` and ``RING_BASE`` copy steady in the ``clk`` cycle that takes
it (``a_shadow_steady``), and the core's take of that copy on leaving reset to times when the register side ran
(``a_retake_running``). The mutants check mutates the RTL without them.

Write data into the macros needs no check of its own, since every macro view has setup and hold checks on it,
which sign-off times.

The block is flat, so no timing script across a hierarchy is needed.

RTL freeze
----------

The RTL is frozen at revision fb8ba0f. The routed and extracted layout of that RTL shows the walk loop at
+124.1 ps at SS, so the 40 ps kept for the ECO stands with room, and the whole sign-off passed every timing,
layout and function check on it but the reset structure of the port flops and the record of its figures.

The outline is fixed with it. The synthesized netlist of the frozen RTL has 78,820 cells, and with the 27 macros
(33,915 um2) it takes 44,960 um2. At 62% utilization and an aspect of 3:2 that gives a core of 329.67 x 219.78 um
(72,455 um2) and, with 2.16 um of margin on each side, a die of 334.04 x 224.14 um, long axis east-west. Routing
raised the utilization to 66%.

After the freeze an RTL change needs a reason from a report, a review or a failing test, and is shown
cycle-exact at the ports by the trace comparison unless it is meant to change them. The first such change came from the sign-off's crossing check: synthesis built the test-mode mux of the port
reset with a consensus term that kept ``rst_n`` on the port flops' path, so the port reset lost its bypass at
048ed91, and only the logic reset keeps it for scan.

The later changes, each with its reason and each cycle-exact on the sustained workload's port trace:

.. list-table::
   :header-rows: 1

   * - Revision
     - Change
     - Reason
   * - c1d7a9a
     - chain walker: the fault drop for ended walks removed, assertions of a half's writes added
     - review findings V10 and R3
   * - 3ed16b5
     - intake and read arbiter: frame reads spaced where they are taken at ``host_rd_``
     - the capacity run under ``+strict_spacing`` failed
   * - 6153608
     - landing: a lane turn for chained frames of its own
     - review finding V6, and the interleaved run
   * - 31bbc42
     - chain walker: assertions checked only after a reset has been seen
     - an assertion fired at time 0 from a random start state

The flow's die and core were fixed to the frozen figures afterwards, since a later netlist had already moved
the derived outline. The core became 329.616 x 219.51 um, the core of the last floorplan sized from
utilization, on whole sites and rows.

Eight-lane derivative
---------------------

The derivative is the engine at the planned 8 lanes, with all 37 macros, for the adapter's larger product. It is
built from the same RTL with ``MQE_LANES`` = 8, in the standard grade only. Synthesized flat, ``mqe`` at 8 lanes
gives 112,389 cells, more than the 110,000 that one sign-off level takes, so the chain walker is hardened as a block
of its own, ``mqe_chain_walker``, and the top ``mqe8`` places it 8 times. The frame walkers stay at the top beside
the pool, because the walk loop runs through the pool's lane arbitration and must stay in one timing run. The chain
loop, from a bank's read data to the next bank address, lies wholly inside the block.

The block is instantiated without a parameter override, so it does not know its lane. It passes the address, length
and buffer half of each segment read to the top, which builds the 128-bit read request and puts the lane into tag
bits 6:3. Its RTL carries the scan ports that its layout has. At 3 lanes the synthesized netlists of both grades and
of the ECO revision are those of release 1.2 byte for byte, and the port traces of the changed RTL match those of
the released RTL (Testbench at eight lanes). The runs named below (d5, d9 and d10) are recorded in Eight-lane
derivative, first full pass, and the faults L1 to L11 in Plinth-MQE design review, Review of the eight-lane
derivative.

Levels
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Macros
     - Cells
     - Registers
   * - ``mqe8``
     - ``mqe`` at 8 lanes: intake, landing, pool, the 8 frame walkers, read arbiter, dispatch, tracking table,
       reply engine, registers and reset synchronizers, and 8 copies of ``mqe_chain_walker``
     - 21: frame pool 8, dispatch FIFO 2, reply frame buffer 4, ``fakeram_256x64`` 7
     - 76,238
     - 16,716
   * - ``mqe_chain_walker``
     - one lane's chain walker with its chain-buffer banks ``u_even`` and ``u_odd``
     - 2 ``fakeram_256x128``
     - 4,303
     - 1,055
   * - both levels
     -
     - 37
     - 110,662
     - 25,156

The counts come from the synthesis of each level that run d10 laid out (``build/mqe8/top/synth`` with the block's
slow model, and ``build/mqe8/chain_walker/synth``). The top is synthesized against the fast grade's period of
0.833 ns (``TOP8_SYNTH_GRADE``), which took each pool bank's eight-lane address mux off a chain of four gates
(Plinth-MQE design review, L1), and is laid out and signed off at 0.952 ns. The registers of the two levels add up to those of
the flat synthesis, and the cells to 1.5% fewer. The top's cells take 10,136 um2 and the block's 559 um2 (3,368 um2
with its banks).

The top's locked limits are the released block's, with IR drop 1.5%, and the block's are ``clk`` at 0.952 ns,
``shift`` at 10 ns and IR drop 1.5%. The block's port budgets are the project's own
(``constraints/mqe_chain_walker_budgets.sdc`` and its sign-off configuration).

Block ports
~~~~~~~~~~~

The block has 639 signal pins. The table gives them by interface, with the unit at the top that drives or takes
them.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports (width)
     - Unit at the top
     - Inside the block
   * - chain-buffer writes
     - in: ``write_valid`` (1), ``write_address`` (8), ``write_data`` (256)
     - landing's store stage
     - straight to both banks' enable, address and write data, and ``write_valid`` into the walker's request
   * - segment reports
     - in: ``started_valid`` (1), ``started_context`` (3), ``landed_valid`` (1), ``landed_context`` (3),
       ``landed_failed`` (1)
     - landing
     - decoded into the walk slots' credits and the contexts' flags
   * - handoff
     - in: ``handoff_valid`` (1), ``handoff_element`` (80), ``handoff_id`` (10), ``handoff_function`` (8),
       ``handoff_index`` (16); out: ``handoff_ready`` (1)
     - the lane's frame walker
     - data into the pending register, ``handoff_valid`` into its load select, ``handoff_ready`` from the pending
       flag's inverted output
   * - segment reads
     - out: ``read_valid`` (1), ``read_address`` (60), ``read_length`` (7), ``read_context`` (3); in:
       ``read_ready`` (1)
     - read arbiter
     - outputs from their flops, ``read_ready`` through one gate into the flop of ``read_valid``
   * - elements
     - out: ``out_valid`` (1), ``out_entry`` (166); in: ``out_pop`` (1)
     - dispatch merge
     - ``out_entry`` from the output queue's head, ``out_valid`` one gate from its count, ``out_pop`` into the
       count, the queue's shift and its clock gate
   * - clock and reset
     - in: ``clk`` (1), ``reset_n`` (1)
     - clock tree, core reset synchronizer
     - ``reset_n`` is the synchronous reset of every flop
   * - scan
     - in: ``scan_en`` (1), ``scan_in`` (3); out: ``scan_out`` (3)
     - ``scan_en`` pin, the top's chains
     - ``scan_in`` to the first flop of each chain, ``scan_out`` from the last through a buffer

The handoff data, the segment-read outputs, ``out_entry``, ``handoff_ready`` and the chain ends are registered
inside the block. The chain-buffer writes go to the banks, whose clock pins lead the registers' by about 70 ps
(Clock tree of the levels), and the other inputs pass logic before a flop. The read arbiter answers ``read_valid``
with ``read_ready``, and the dispatch merge ``out_valid`` with ``out_pop``, in the same cycle through logic alone.
In the RTL ``scan_in`` has no load and ``scan_out`` is tied to 0 until the layout stitches the chains.

Port budgets of the block
~~~~~~~~~~~~~~~~~~~~~~~~~

Each budget counts from the mean clock arrival at the registers. For an input it is the time at which the top
delivers the signal at the block's pin, and for an output the time that the top needs after the pin. The block is
timed against them, and the top's share is estimated from the placed top with about 90 ps from a flop's clock to its
output with the derate (Speed grades), 0.63 ps/um of repeated wire on M5 to M7 with the derate, 29 ps for each LVT
gate, and 20 ps of setup at the capturing flop. The wire is the Manhattan length through the placed repeaters from
the block pin to the top's flop, and the gates are those of the worst such path. A path that leaves a block and
comes back into one through the top's logic must fit both budgets, so its top part may take at most the output
budget plus the input budget less 922 ps.

The budgets were set from the paths that ``scripts/cut_counts.py`` gives on the placed top of run d5 (setup -70.3
ps, walk loop -43.4 ps). The farthest pins are lane 7's for landing and the segment reads and lane 0's for the
others.

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst top path (run d5)
     - Top's share (ps)
     - Budget before (margin), and now (ps)
   * - ``write_*``
     - landing's store flop, 369 um (12 um to the nearest pin)
     - 90 + 232 = 322
     - 400 (+78)
   * - ``started_*``, ``landed_*``
     - landing's flops, 294 um
     - 90 + 185 = 275
     - 400 (+125)
   * - handoff inputs
     - the frame walker's queue head, 273 um, and for ``handoff_valid`` 2 gates and 226 um
     - 90 + 201 = 291
     - 350 (+59)
   * - ``handoff_ready``
     - 7 gates, 409 um, to the frame walker's queue
     - 461 + 20 = 481
     - 650 (+169)
   * - ``read_address``, ``read_length``, ``read_context``
     - 12 gates, 252 um, to intake's beat budget
     - 506 + 20 = 526
     - 700 (+174), now 740
   * - ``read_valid``
     - 21 gates, 170 um, through the arbiter's grant to intake's beat budget
     - 716 + 20 = 736
     - 700 (-36), now 740
   * - ``read_ready``
     - 8 gates, 275 um, from landing's count of waiting frames
     - 90 + 405 = 495
     - 600 (+105)
   * - ``read_valid`` to ``read_ready``
     - 7 gates, 305 um, through the read arbiter
     - 395
     - 378 (-17), now 740 + 600 - 922 = 418
   * - ``out_entry``
     - 8 gates, 500 um, to dispatch's output buffer
     - 547 + 20 = 567
     - 700 (+133), now 720
   * - ``out_valid``
     - 15 gates, 574 um, through the merge and its bypass to dispatch's output buffer
     - 796 + 20 = 816
     - 700 (-116), now 720
   * - ``out_pop``
     - 12 gates, 216 um, from a frame walker's queue through the merge
     - 90 + 484 = 574
     - 650 (+76)
   * - ``out_valid`` to ``out_pop``
     - 9 gates, 292 um, through the dispatch merge
     - 445
     - 428 (-17), now 720 + 650 - 922 = 448
   * - ``reset_n``
     - the core reset synchronizer, 1 gate, 477 um
     - 90 + 329 = 419
     - 400 (-19), now 450
   * - ``scan_in``, ``scan_out`` (``shift``)
     - from and to the top's scan pins, 528 and 532 um
     - 3,000 + 364 = 3,364
     - 3,000 (-364), now 4,000 and 9,000

Every other port keeps its budget. The changed ones follow from the paths:

- The segment-read outputs have 740 ps, for ``read_valid``'s path through the arbiter's grant.
- The element outputs have 720 ps, for the loop through the dispatch merge. ``out_valid`` itself needs 816 ps,
  through the 16-way merge and its bypass from lane 0 to the east column. At its sign-off the block drives the pin
  with 47.8 ps to spare at SS, about 154 ps after the mean arrival, which leaves the top 768 ps. No budget holds
  this path, so the merge's route from lane 0 must get shorter or ``out_valid`` must come straight from a flop
  (Plinth-MQE design review, L2, open).
- ``reset_n`` has 450 ps, which holds the estimate of 419 ps for a branch of the reset tree of its own to the
  blocks. In run d5 the tree reached lane 0's pin through 11 buffers that also drive the top's flops, about 620 ps
  after the clock, and in run d10 the estimate gives 405 ps.
- In ``shift`` every port has 5.0 ns, half of the period, except ``scan_out`` with 9.0 ns and ``scan_in`` with 4.0
  ns, because a block's ``scan_out`` may feed the next block's ``scan_in`` directly. That link then keeps
  9.0 + 4.0 - 9.97 = 3.03 ns (Plinth-MQE design review, L8). In ``func`` the scan ports have 380 ps.

The block meets all these budgets at its sign-off. On the placed top of run d10 the same estimate keeps the other
ports within their budgets and gives ``out_valid`` 772 ps (503 um, 15 gates), ``read_valid`` 757 ps (295 um, 19
gates) and the loop through the arbiter 441 ps (424 um, 6 gates). The budgets carry no skew between the levels,
while the two loops keep only 23 and 3 ps (Plinth-MQE design review, L4, open). Flat timing of both levels is the
check of the budgets, and they are to be set again from its figures.

Clock tree of the levels
~~~~~~~~~~~~~~~~~~~~~~~~

After the block's clock tree (``build/mqe8/chain_walker/flow``) the registers' clock arrives 147.9 to 150.9 ps after
the pin at SS, with the 5% derate, and the banks' clock pins 78.3 to 80.1 ps after it. At the block's sign-off its
clock latency is 136.9 ps and its skew 7.4 ps. Its Liberty models carry the insertion delay on ``clk`` as
``max_clock_tree_path``, at SS 122.2 ps for an ideal input slew, 127.4 ps at 20 ps and 131.2 ps at 40 ps (rising
edge), 92.4 to 99.1 ps at TT and 75.4 to 80.1 ps at FF, and as ``min_clock_tree_path``, 50.1 to 60.2 ps at SS. The
top's tree takes each block's ``clk`` pin as a sink with that latency, so that the block's registers are clocked
with the top's. The top's own skew counts only its registers, so the skew between the levels is seen only in flat
timing. The insertion delay moves by 9 ps over input slews of 0 to 40 ps, which the budgets do not carry either
(Plinth-MQE design review, L4).

Scan chains of the levels
~~~~~~~~~~~~~~~~~~~~~~~~~

The block is stitched by location after global placement into 3 chains (``SCAN_CHAINS``, and ``CHAIN_SCAN_CHAINS``
in the RTL package) of 354, 354 and 355 flops with its 8 spare flops. It has no ``test_mode``, so each chain's last
flop drives ``scan_out`` through a buffer, and the AND gate with ``test_mode`` stays at the end of the top's chains.

The top keeps the released 32 chains, 0 to 30 on ``clk`` and 31 on ``reg_clk``. Each of the 24 block chains is a
segment of one ``clk`` chain, placed in the serpentine at its ``scan_in`` pin, and counts as its length from the
block's chain report when the chains are cut (``flow/scan_stitch.tcl``). The blocks' scan pins lie in one stripe of
the serpentine, so the cuts fall between segments. In run d10 the 11 chains that hold segments have 481 to 1,063
flops and the other 20 ``clk`` chains 806 or 807. The three chains of three segments set the shift at 1,063 cycles,
32% more than equal chains would need (Plinth-MQE design review, L9, open).

Power grid of the levels
~~~~~~~~~~~~~~~~~~~~~~~~

The block's grid has M1 and M2 rails on every row, M5 straps 0.12 um wide at 5.4 um pitch, and M8 straps 0.5 um wide
at 10.8 um pitch for each net across its whole width, 12 of VDD and 12 of VSS, which are its supply pins. The M5
straps join them by stacks of two cuts a level. M7 carries no straps, because the block's wires from the banks'
channel to its north edge run over the banks on it, and M6 none, because it is left to the top.

The top's grid is the released one: rails, M5 straps, and the M8 and M9 mesh at 10.8 um pitch whose M9 straps are
the supply pins. While it is built, obstructions on M1, M2, M5 and M8 over the blocks and on M5 to M7 over a 2.16 um
band above their north edges (``BLOCK_PIN_CLEARANCE``) hold it off the blocks and their pins
(``flow/mqe8/pdn.tcl``), and ``flow/mqe8/pdn_post.tcl`` removes them afterwards. The M9 straps cross the blocks and
join their M8 straps by vias wherever they cross, which needs no alignment to the top's pitch. In run d10 each block
is crossed by 7 or 8 M9 straps and by nothing else of the grid, with 84 or 96 M8 to M9 via arrays.

The drops of the two levels add, so the locked limits give each level 1.5% of the specification's 3% (10.5 mV at
0.70 V), the block from its M8 pins to its cells and the top from its M9 pins to its own cells and the blocks' pins.
The block, with two of the densest macros (6 mW on 5,209 um2), drops 0.93% (6.5 mV) at its sign-off. Two faults are
open. Both levels share a stack of straps and vias that drops 1.55% at the standard grade's power, so the sign-off
figures of both levels decide whether a grid must be stiffer (Plinth-MQE design review, L7). The block's analysis
takes its sources along its whole M8 straps, so the M8 between the top's via arrays and a strap's end lies in
neither level's figure (Plinth-MQE design review, L11).

Floorplan of the block
~~~~~~~~~~~~~~~~~~~~~~

The block is one chain pair wide. Its die is 41.58 x 125.28 um (5,209 um2) and its core lies 0.54 um inside it. The
banks stand as a facing pair on the south edge, ``u_even`` mirrored (MY) on the west and ``u_odd`` (R0) on the east,
40.46 um wide with the 7.02 um channel between them, and their address, enable and clock pins at the channel's north
end. The north edge holds the strip of walker logic, 40.20 um deep (125.28 - 2 x 0.54 - 84.0), and every signal pin,
367 on M5 and 272 on M7, with ``clk`` in the middle (x 18.82 um). The block routes on M1 to M5 and M7 and leaves M6
to the top. The top places every copy as R0. At its sign-off the block's utilization is 72.3%, and its 800 um2 of
cells (the 559 um2 of synthesis with scan flops, buffers and spares) fill the strip's 1,628 um2 to 49%. Its routed
flow (``build/mqe8/chain_walker/flow``) closed at +19.8 ps of setup at SS and +6.1 ps of hold at FF after one repair
round on the routed database, with the chain loop at +172.4 ps at global routing and no router violation.

Floorplan of the top
~~~~~~~~~~~~~~~~~~~~

The outline is sized at 62% of the core from the first synthesis, as the released block's was, with each block
counted at its whole footprint (Plinth-MQE design review, L3). The top with the block as a black box takes 35,632
um2 (10,144 um2 of cells and 25,488 um2 of its 21 macros), and the 8 blocks 8 x 5,209 = 41,673 um2, so 77,305 um2 in
all. At 3:2 on whole sites and rows the core is 433.458 x 287.55 um (124,641 um2), which holds them at 62.0%. The
die lies 2.16 um outside the core on every side, 437.778 x 291.87 um, with an aspect of 1.500 and an area of 127,774
um2. This is the outline that joins the derivative's locked limits at its floorplan freeze, as ``die_area_um2`` of
127,774 um2 beside the aspect that they hold now. Placement in run d10 raises the core's utilization to 66% (81,850
um2) with scan flops, taps, spares and repair buffers.

The south row holds the 8 blocks side by side, lane 0 west, each R0 with its strip facing north. Every block stands
at a multiple of 0.192 um, the least common multiple of the M5 and M7 track pitches, which the floorplan finds from
the track grids, so that the blocks' pins lie on the top's tracks (Plinth-MQE design review, L5). The blocks follow
each other at 41.664 um, 0.084 um more than their width, from x 19.968 to 355.50 um. The clock channel of 2.16 um
between lanes 3 and 4 is rounded up to the grid, so these two stand 2.388 um apart, and a hard placement blockage
from x 186.624 to 188.928 um keeps cells out of it. ``clk`` enters from the south edge there, at x 188.56 um
(Plinth-MQE design review, L10). The west strip is 17.8 um wide, from the core's edge to lane 0.

The band runs from y 127.44 um, the blocks' north edge, to 204.12 um, the pool's south edge, 76.68 um in the placed
top. The floorplan's log gives 78.3 um, the core's height less a block and a pool bank, but the north row stands on
whole rows and on the M4 tracks of its macros' pins, 1.5 to 1.6 um below the core's top edge. The rows above it take
no cells in global placement. West to east the north row holds the stacked ``fakeram_256x64`` pairs (the request
FIFO and reply-post staging with the reply-free cache, then tracking banks 0 and 1 with 2 and 3) from x 19.97 to
101.01 um, and the four pool pairs from x 101.09 to 263.23 um, turned so that their address and clock pins face the
band. The open rows east of the pool take cells in global placement at 20% density at most
(``NORTH_CORNER_DENSITY``), because they drew the frame walkers and landing away from the pool. The east column is
that of the released block.

The host pins are on the west edge, with the posted writes beside the band, the back-end pins on the east edge, and
the register port, resets, scan pins and ``test_mode`` on the south edge east of the blocks. After global placement
each register of a ``host_`` or ``be_`` pin that stands more than 40 um from its pin (``PORT_REGISTER_REACH``) is
moved beside it with up to 24 inverters and buffers between them (``flow/mqe8/place_ports.tcl``), 649 in run d10.

The pool pairs keep the released pitch and orientation, but each bank's grant serves 8 frame walkers instead of 3.
The pool stands over the middle of the band, so that the frame walkers of every lane stand under it, and no region
holds them. In run d10 the walk loop is at -2.8 ps at placement and -28.6 ps after the clock tree, against the +40
ps that the base keeps for the ECO (Plinth-MQE design review, L1, open).

Wires across the rows
~~~~~~~~~~~~~~~~~~~~~

The wires that cross the south row east-west run in the band, over the north row, and on M6 over the blocks. The
block's global route takes no M6 (``flow/chain_walker/grt_pre.tcl``), and its abstract keeps the block's own M6
shapes, grown by one step so that they merge, which leaves M6 2.9% covered. Every other layer that the top routes
on, M2 to M5 and M7, and M1 under them, is one obstruction over the whole block (``scripts/abstract_pin_row.py``):
the top routes nothing across a block on those layers, since in the gaps between the block's own shapes its wires
broke the kit's spacing rules against the block's wires and touched wires that the abstract did not cover. On
M5 and M7, the layers of the block's pins, the obstruction ends at the pins' bottom edge, 84 nm (M5) and 69 nm
(M7) below the block's north edge, so it covers every wire of the block up to its pins, and the top reaches the
pins from the north. With every layer blocked, M6 too, run d9 had 74,627 tracks of overflow (Plinth-MQE design
review, L6).

``scripts/cut_counts.py`` counts, on the placed top, the nets with pins on both sides of each cut, and the tracks
that cross the cut's line and that a minimum wire can use beside the macros' obstructions and the supply shapes.
Over a block that the cut touches only M6 counts, each track by the share of the block's width along which the
block's shapes leave it free. These shapes are short, so that gives 1,822 of the 1,958 M6 tracks over a block,
though only 580 are free across its whole width. Vertical cuts lie at the block edges across the core's height, one
in each 0.084 um gap, and horizontal cuts at the band's edges across the core's width. Each block's north edge is
counted on M5 and M7, the layers of its pins. The table is the script's output for the placed top of run d10
(``build/mqe8/top/flow/results/asap7/mqe8/base/3_place.def``).

.. list-table::
   :header-rows: 1

   * - Cut
     - At (um)
     - Nets (share of the tracks)
     - Tracks
   * - west of lane 0
     - x 19.97
     - 992 (13%)
     - 1,746 M2, 1,629 M4, 4,358 M6
   * - lanes 0 and 1, 1 and 2, 2 and 3
     - x 61.59, 103.25, 144.92
     - 2,745, 2,724, 3,218 (35 to 42%)
     - 1,746 or 1,747 M2, 1,629 or 1,630 M4, 4,358 M6
   * - east of lane 3, west of lane 4, lanes 4 and 5
     - x 186.54, 188.93, 230.55
     - 3,687, 3,591, 3,585 (46 to 48%)
     - 1,747 M2, 1,630 M4, 4,358 M6
   * - lanes 5 and 6, 6 and 7
     - x 272.21, 313.88
     - 1,989, 1,859 (18% and 16%)
     - 3,607 M2, 3,381 M4, 4,358 M6
   * - east of lane 7
     - x 355.50
     - 989 (8%)
     - 4,023 M2, 3,381 M4, 4,358 M6
   * - band, south and north edges
     - y 127.44, 204.12
     - 6,357, 4,358 (24% and 16%)
     - 11,072 or 11,901 M3, 8,879 or 8,383 M5, 6,773 M7
   * - north edge of each block
     - y 127.44
     - 638 (42%)
     - 867 M5, 650 M7

Of the 4,358 M6 tracks at a vertical cut, 1,822 lie over the blocks, about 1,200 in the band and the rest over the
north row. The tight cuts lie from lane 3 to lane 5, with 3,585 to 3,687 nets. Without M2, which the band's own
cells use, these take 60 to 62% of the M4 and M6 tracks, where the count of run d5 with the blocks closed to the top
gave 93%. The global route of run d10 is the check. It ended with 537 tracks of overflow on 495 gcell edges, every
one with free tracks. Its tightest area, over pool bank 2 beside the channel to bank 3 (x 155.0 to 157.3 um, y 218.9
to 221.2 um), is at 114% of what detailed routing can fill, and 2.8% of the die is above 100%. Detailed routing
ended with no violation.

Spare cells of the levels
~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels carry the released cluster of 26 LVT cells (Spare cells), so that the derivative's ECO (``mqe8_eco``
with ``mqe_chain_walker_eco``) is a metal-only change at each level. The early-end change lands in the frame walkers
at the top and in the block's one master, whose new layout, abstract and models serve all 8 copies.

The block places its clusters on a 20 um grid over its whole core, anchored on any cell and 3 um from the banks, and
has 8 clusters and 208 spare cells, 4 clusters in the banks' channel and 4 in the strip. The top keeps the released
settings: 20 um in the band west of the east column and in the west strip, 40 um elsewhere, and 6 um from every
macro and block. The spare grid and the global route's band regions find the band's north edge from the macros
within a reach of the core's top edge, 1 um in the released grades. The north row's macros stand 1.5 to 2.1 um
below the core's top at 8 lanes, so with that reach run d10 took the band up to the core's edge (38 clusters and
988 spare cells, where run d5 had 82 and 2,132). The top sets the reach to 2.5 um (``ROW_EDGE_REACH``), and run
d12 finds the band from 127.44 to 204.12 um and places 90 clusters and 2,340 spare cells.

Throughput and latency at 8 lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With 32 walk slots at 8 lanes the specification's chained interval is at most 1,280 / 32 = 40 cycles (Chained
requests and walk slots), and the unchained interval and the latency keep their limits, because neither path crosses
a chain walker. The derivative's bench runs on the cases that the case generator sizes for 8 lanes
(tests/cases/lanes8, chosen by ``+cases=tests/cases/lanes8`` in each run of designs/mqe8.json): segments of 24
elements (192 / 8) and windows in rounds of 32 requests in the chained case, 32 long walks in the credits case, and
a held phase in the capacity case that keeps at least the 32 waiting frames that the spacing of frame reads needs.
At sign-off all twelve runs pass on them, and the top gives 4.000 cycles unchained, 39.767 cycles chained (ratio
0.994) and an idle latency of 7 (Sign-off of the derivative). The released grades' bench reads the 3-lane cases in
tests/cases.

Route of the top
~~~~~~~~~~~~~~~~

The released flow's repair after global routing did not converge on the top. It put the walk loop at -780 ps on
global-route parasitics, and its design repair stayed in its first round over 164,799 nets for 17 minutes. The
derivative's flow therefore has no repair after global routing (``flow/mqe8/grt_post.tcl``) and no rounds on the
routed database (``ROUTED_REPAIR_ROUNDS`` = 0), and routes the top as it stands after the clock tree and its hold
repair. In run d10 the stage reports (``build/mqe8/top/flow/reports/asap7/mqe8/base``) put setup at -30.1 ps at
placement, -125.7 ps after the clock tree and -246.6 ps on global-route parasitics, and the walk loop at -2.8, -28.6
and -122.0 ps, at SS. After extraction (``6_finish.rpt`` and the log of stage ``6_1_eco``) the routed top has setup
at -140.3 ps at SS, with a TNS of -11,800.8 ps, and hold at -8.8 ps at FF, and the router left no violation. The
worst setup path runs from the reply engine's address register into reply frame buffer bank 3 in the south-east
corner, and the worst hold path from ``reg_wdata[28]`` into the register port. The closure of the routed top, and of
the walk loop with it, is the next work (Eight-lane derivative, first full pass). In run d15, whose blocks are closed to the top on
every layer but M6 (Wires across the rows), the global route has 7,958 tracks of overflow, all on edges with free
tracks, and the routed top has setup at -105.4 ps at SS (TNS -5,032.7 ps) from the reply unit's frame SRAMs to the
host port's beat registers, hold at -12.9 ps at FF, and no router violation (route check,
``build/mqe8/checks/route/mqe8``).

Flat timing of the levels
~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing (``make flat-timing``, ``flow/flat_timing.tcl``) reads the top's final netlist and extraction, and the
block's in each of the 8 instances, and times ``func`` and ``shift`` at SS, TT and FF under
``constraints/mqe_func.sdc`` and ``constraints/mqe_shift.sdc``. ``scripts/check_flat_timing.py`` fails on a missing
summary, a driver without parasitics, an unconstrained end point, or a negative slack that ``signoff/pending`` does
not list. On the routed levels of run d10 (``build/mqe8/flat/flow``, a summary ``flat_MODE_CORNER.txt`` for each
session) every driver is annotated and no end point is unconstrained. In every session the worst setup path runs
into a block. The slacks, in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup into a block, out of a block
     - Hold, worst
     - Hold into a block, out of a block
   * - ``func`` SS
     - -233.6, -79.5
     - -1.8
     - +98.6, +59.6
   * - ``func`` TT
     - -49.0, +191.1
     - -5.4
     - +62.1, +36.7
   * - ``func`` FF
     - +58.1, +342.5
     - -8.7
     - +42.0, +24.3
   * - ``shift`` SS
     - +156.9, +6,204.7
     - -1.8
     - +98.6, +59.6
   * - ``shift`` TT
     - +372.3, +6,406.7
     - -5.4
     - +62.1, +36.7
   * - ``shift`` FF
     - +490.8, +6,518.9
     - -8.7
     - +42.0, +24.3

The worst path in ``func`` at SS and TT runs from a ``scan_in`` pin into the first scan flop of a block. The pin has
380 ps of port delay in the ``func`` constraints and none in the flow's, so the layout flow does not time this path.
The worst path out of a block is lane 1's ``out_valid`` into dispatch's back-end descriptor register, -79.5 ps at
SS, the miss of L2 above. The worst hold path is the register port's ``reg_wdata[28]`` input in every session, as
in the routed top. The check judges setup at SS and hold at every corner, and on these summaries it passes 40 items
and fails 16 (``check.txt``), which are the setup of ``func`` at SS and the hold of every session.

Sign-off of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` makes the ECO's patched sources and then runs three parts side by side: the standard grade, the
fast grade and the derivative (``signoff-levels``). The derivative's part starts from an empty ``build/mqe8`` and
runs these steps in order:

#. the block's layout to the final database and GDS (``block-final``), then its views: the abstract, blocked whole
   but on M6 and open over its pins, netlist, extraction and one Liberty model a corner (``block-views``),
#. the block's sign-off on ``signoff/mqe_chain_walker.toml`` at ``-j 4``,
#. the top's synthesis with the block's slow model and its layout to the final database and GDS (``top8-final``),
#. the top's sign-off on ``signoff/mqe8.toml`` at ``-j 8``, whose levels item needs the block's report to pass on
   the same GDS and RTL,
#. flat timing of both levels (``flat-timing``),
#. the project's own checks of each level (``levels-checks``): floorplan and scan rules of each placed layout, the
   scan shift through all 32 chains with the blocks' chains inside them, the four-state reset check at 8 lanes on
   the RTL and the hierarchical netlist, equivalence of each level's netlist with its RTL, and the port traces of
   the 8-lane RTL against those of the hierarchical netlist.

Once the block's views exist, a failing step does not stop the ones after it, and the part fails if any step failed.
Every step waits under ``scripts/memory_slot.py`` until its reservation fits in the machine's memory budget of 42.2
GB beside those already held (Memory of the sign-off runs). The flows and checks reserve 4 GB, the block's sign-off
6 GB (its run peaked at 3.41 GB) and the top's 30 GB, as the released block's, so the top's sign-off never runs
beside a grade's, and the sign-off runs of 30 GB follow one another.

The block's sign-off run of run b5 gives::

    SIGNOFF PASS mqe_chain_walker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup +19.2 ps at SS, hold +24.9, +12.5 and +6.5 ps at SS, TT and FF, and IR drop 0.93%
(``build/signoff/mqe_chain_walker``). Its bench is the released block's, where the block stands as lanes 0 to 2.
The top's whole sign-off run on the layouts of run d15 with the bench on the 8-lane cases (``build/signoff/mqe8``,
``-j 8``) ends in ``SIGNOFF OPEN``: every failing item is in signoff/pending. lvs, drc, routing, equiv and rtl (the
blocks' scan inputs held at 0 with ``scan_en``, signoff/mqe8.toml), macros, levels (on the block's run), bench (12
of 12 runs), coverage (99.8% of lines, 99.1% of branches), mutants (28 of 30, and 18 of 20 in control logic),
gatesim (the 12 runs on the synthesized and the final netlist), goals and the rest pass; open are slack (setup and
hold, Route of the top), IR drop (the rows under the grid's clearance over the blocks' pin edges) and crossings (the
logic reset's bypass).
