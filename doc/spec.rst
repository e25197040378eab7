Plinth-MQE specification
========================

Plinth-MQE is the message queue engine of a tri-mode RAID-on-chip adapter, placed behind the adapter's PCIe
Gen5 x8 host port. The host posts request descriptors, the engine reads each 128-byte request frame over PCIe,
walks the scatter-gather list in the frame and in any chained segments, and sends one 256-bit I/O descriptor
per element to the back-end protocol engines. For each back-end completion it writes a reply frame and a reply
descriptor into host memory.

The block is one flat level, ``mqe``, in ASAP7 at 1.05 GHz. Its size is set by the parameter ``LANES`` (3 to
10, built at 8). At 8 lanes it holds 37 SRAM macros and is estimated at about 80,000 placed cells, inside the
110,000 synthesized cells that one sign-off level takes on this kit. A flat level keeps the walk loop, which
crosses the frame pool and every lane, inside one timing run, and it makes the ECO a change to one database.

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
       ID, issues and re-issues frame reads, and stops them while too many landed frames wait
     - request FIFO
   * - ``mqe_landing``
     - checks every completion beat against the outstanding-read table, steers it by tag to the pool or a chain
       buffer, allocates a pool slot on a frame's first beat, decodes the header as it lands, assigns the walk,
       issues the segment read and keeps a segment's fault with its buffer half
     -
   * - ``mqe_pool``
     - frame pool and the arbitration of each bank between landing writes and lane reads
     - frame pool
   * - ``mqe_frame_walker`` (one per lane)
     - walks the embedded list of the lane's walks
     -
   * - ``mqe_chain_walker`` (one per lane)
     - walks the chained segments of the lane's walks and issues their next segment reads
     - one chain buffer
   * - ``mqe_dispatch``
     - merges the lanes' elements into descriptors and queues them for the back-end
     - dispatch FIFO
   * - ``mqe_track``
     - tracking table, one entry per message ID
     - tracking table
   * - ``mqe_reply``
     - back-end completions, reply-free cache, reply frames, reply descriptors and the arbitration of posted
       writes
     - reply frame buffer, reply-free cache, reply-post staging
   * - ``mqe_read_arbiter``
     - one read request a cycle from intake, landing and the chain walkers
     -
   * - ``mqe_regs``
     - the registers on ``reg_clk`` and their crossings to and from ``clk``
     -

Memories, clock gates and synchronizers stand behind the wrappers ``mqe_sram_256x128``, ``mqe_sram_64x256``,
``mqe_sram_256x64``, ``mqe_clock_gate``, ``mqe_sync`` and ``mqe_reset_sync``.

A request moves as follows. Intake takes a post, marks the message ID in use (an array of 1,024 flops), writes
the frame index into the ID's tracking entry and queues the ID. It then issues a 128-byte frame read whose tag is
the ID. The frame returns as four 256-bit beats, contiguous and in order. Landing allocates a pool slot on the
first beat, writes two 16-byte words a beat into the pool and decodes the header from the first beat. If a walk
slot is free, a chained frame is given its lane and walk at once, and landing issues the segment read on the
beat that carries the chain element. Otherwise the frame waits in the pool, and the segment read is issued when
a walk slot frees (see Throughput).

Once the last beat has passed its checks, the lane's frame walker reads one element a cycle. Each data element
goes through the lane's output queue to dispatch, which sends one descriptor a cycle. At the chain element the
frame walker hands the walk to the chain walker, which waits for the segment's last beat and then walks the
segment one element a cycle. The last descriptor of a request carries ``last``. A request without data sends
one descriptor flagged empty and last, and a request that fails at a chain element sends one flagged last,
aborted and empty (Plinth-MQE interface, Walk rules).

The back-end returns one completion per request. The reply engine reads the tracking entry, pops a reply-free
address, writes the two beats of the reply frame, and then posts the reply descriptor, which can share a beat
with up to three others. The ID is free once the beat that carries its reply descriptor has been taken.

The tracking entry holds the frame index (32 bits), the descriptor count (16 bits), the error bit and the
early-end bit, which the base revision always writes as 0. The rest of the 64 bits is unused. The walk's lane,
walk slot and pool slot stay with the frame in landing and the walkers, and the request's state (in use,
landed, walking) is held in flops.

Pipeline
--------

Every input is taken straight into a flop and every output comes straight from a flop, with no gate between a
ready flop and its pin. The port budgets then leave the following inside the block.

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

Buses that cross the die are registered about every 150 um, which at 0.6 ps/um costs about 90 ps and leaves the
rest of the cycle for the logic at each end. This applies to the completion data on its way east to the chain
buffers, to the posted-write data on its way west from the reply frame buffer, and to the descriptor path, whose
two wire stages are part of the latency in Latency below.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Words x bits
     - Count
     - At 8 lanes
     - Capacity
   * - frame pool
     - ``fakeram_256x128``
     - 256 x 128
     - 8
     - 8
     - 256 frames of 8 words (word ``w`` in bank ``w``)
   * - chain buffers
     - ``fakeram_256x128``
     - 256 x 128
     - 2 x LANES
     - 16
     - per lane 4 walk slots x 2 halves x 64 elements
   * - dispatch FIFO
     - ``fakeram7_64x256``
     - 64 x 256
     - 2
     - 2
     - 128 descriptors, even and odd entries
   * - tracking table
     - ``fakeram_256x64``
     - 256 x 64
     - 4
     - 4
     - 1,024 entries, one per message ID
   * - request FIFO
     - ``fakeram_256x64``
     - 256 x 64
     - 1
     - 1
     - 1,024 IDs, four 16-bit slots a word
   * - reply-free cache
     - ``fakeram_256x64``
     - 256 x 64
     - 1
     - 1
     - 256 reply frame addresses
   * - reply-post staging
     - ``fakeram_256x64``
     - 256 x 64
     - 1
     - 1
     - 256 reply descriptors
   * - reply frame buffer
     - ``fakeram7_64x256``
     - 64 x 256
     - 4
     - 4
     - 128 reply frames of two beats
   * - total
     -
     -
     - 21 + 2 x LANES
     - 37
     -

The request FIFO holds every ID at once and the reply-free cache holds the 256 addresses that the driver may
keep posted, so neither post channel waits for progress. A chain-buffer half is 32 words of each bank, which
holds one segment of up to 64 elements (1 KB, 32 beats).

The macro areas are 1,404.5 um2 (``fakeram_256x128``, 16.72 x 84.0 um), 1,556.1 um2 (``fakeram7_64x256``, 33.25
x 46.8 um) and 702.2 um2 (``fakeram_256x64``, 16.72 x 42.0 um). The macros therefore take 25,489 + 2,809 x LANES
um2, or 47,960 um2 at 8 lanes. All pins of each macro lie on one long edge on M4, and M1 to M4 are blocked over
it.

The platform gives each macro a typical view only (0.7 V, 25 C), with 218 ps from clock to read data and 50 ps
of setup and hold on address, enable and write enable. Sign-off derates these views by 10%, so every timing
figure below that involves a macro is an estimate. The views of ``fakeram_256x128`` and ``fakeram_256x64`` have
no setup or hold check on write data. Write data is therefore launched from the same flop stage as the address
and placed with it, so that the address check also covers it. Their delay does not grow with load either, so the
read data of every macro is buffered at its channel mouth.

The project writes its own simulation model of each macro, because the shipped model of ``fakeram7_64x256`` is
empty and those of the other two OR each write into the stored word. The models give read data one cycle after
the address is taken and unknown read data after a cycle without enable, so the RTL must use read data only in
the cycle after a read.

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

Two modes are timed. ``func`` holds ``scan_en`` and ``test_mode`` at 0. ``shift`` holds both at 1 and runs both
clocks at 100 MHz under the same names. Setup uncertainty is 30 ps and hold uncertainty 8 ps in both. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS, TT and FF, with 5% derates on cells and nets and 10% on the
macros.

Every crossing between the clocks is either a two-flop synchronizer (``mqe_sync``) on a level or toggle, or data
held stable while such a signal says it is ready. Each crossing path is bounded by the specification's longest
crossing delay of 0.952 ns, and its hold check is removed because the clocks are asynchronous.

Clock gating uses ``mqe_clock_gate``, which contains the kit's integrated clock gate with its test enable driven
by ``scan_en``. There is a gate for each lane and for each wide register group, and synthesis adds gates where an
enable allows. Each gate's enable includes its domain's reset, so that every flop behind a gate sees the edges
that clear it.

The tree of ``clk`` starts at the middle of the south edge. Its root buffer sits in the band above the pin,
reached over the south row on the upper layers. The SRAM clock pins are sinks of the same tree as the flops, not
of a separate macro tree. Every bank is then balanced against the lane flops that launch and capture the walk
loop, and the skew between banks stays within the 30 ps that the loop budget allows. With the macros turned
towards the band, every macro clock pin lies within 0.5 um of the edge that faces the logic, so a leaf buffer at
each channel mouth drives both macros of a pair. Clock-pin slew must stay within the kit's 60 ps at TT. The
``reg_clk`` tree is small and runs from its south-edge pin into ``mqe_regs``.

Full scan uses 32 chains, stitched by location after global placement. The ``reg_clk`` flops have chains of
their own, and no chain mixes clocks or ends on the first stage of a synchronizer. The kit's scan flop has only
an inverted output, so the chains invert. In ``shift`` and in scan capture, ``test_mode`` bypasses the reset
synchronizers so that each reset pin acts directly on its own domain.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain. Both are active low and
asynchronous to their clocks. Each passes a two-flop synchronizer on both edges and then one more stage, and no
flop has an asynchronous reset, because the kit's scan flops have none. The rules seen at the ports are those of
Plinth-MQE interface, Clocks and resets.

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
values. An access pending when the reset starts is not acknowledged. If ``reg_req`` is still high when the reset
ends, the access is performed then as a new one.

The minimum lengths cover everything that each reset must clear, for these reasons:

- Because the logic's reset starts four edges after the fall and ends four edges after the rise, a reset of the
  minimum length holds the logic for at least 15 edges of ``clk`` or 3 edges of ``reg_clk``.
- One edge clears every flop. Every flop that holds state has a synchronous reset, and every clock gate is held
  open while its domain is in reset.
- No memory is swept. Queues in macros are emptied by clearing their pointers, and all state that a reset must
  clear (IDs in use, outstanding reads, pool slots, buffer halves, walk slots and their credits) is held in
  flops. A macro read in flight returns its data into a flop that is still held in reset.
- The core's reset state is passed to the ``reg_clk`` domain through a two-flop synchronizer. It lasts at least
  15 ``clk`` cycles (14.3 ns), longer than three ``reg_clk`` periods (12 ns). At least three ``reg_clk`` edges
  fall inside it, so at least one of them samples it clear of both its transitions. The register port then
  completes a waiting access to a core register with read data 0. In the other direction, the register domain's
  reset state lasts at least 3 ``reg_clk`` cycles (12 ns), which is more than 12 ``clk`` cycles.
- The core's copies of ``CONTROL`` and ``RING_BASE`` are not cleared by ``rst_n``. They take the reset values
  while the core sees the register domain in reset, and a new value after each register write, through a
  toggle that shows the held value is stable. A transfer that either reset interrupts is sent again once both
  sides are out of reset.

Walk loop
---------

Each lane's next read address depends on the element that it has just read. In each cycle a frame walker
receives the element that its bank returned, decides whether the walk goes on, and requests the next bank, all
before the next edge. No stage may be added to this loop.

Only element bit 127 (end of list) enters the loop late. The chain element is found by its position, and the
walker knows one cycle ahead whether the next word is the chain element, the last word of the frame or a data
element. Both candidates for the next request (the same walk's next word, or the lane's next ready walk) are held
in flops as pre-decoded bank selects, so bit 127 only makes the final select. The read data mux of each lane is
set by a grant registered in the previous cycle. The wrapper keeps element bit 127 on ``rd_out[127]``, the read
data pin nearest the band.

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

The wire follows from the pool's pin geometry. A pair of pool macros is 40.5 um wide (two macros of 16.72 um and
a 7 um channel), so the four pool channels lie 40.5 um apart and the outer two 121 um apart. In the north row the
macros are mirrored so that address, enable and clock face the band. ``rd_out[127]`` then lies 47.4 um up the
channel from the band, and the address pins 3.6 to 5.6 um. The worst case is a lane whose logic sits at the mouth
of the westernmost channel, reading the easternmost bank and then requesting it again. That is 168 um for the
read data (47 um down the channel and 121 um along the band), 127 um for the request, and about 20 um inside the
lane and the arbiter, for about 315 um in all. The 342 ps left for logic allow about 12 levels at 28 ps.

The loop therefore needs all of the following:

- Every pool and chain buffer macro is turned so that its address, enable and clock pins face the band.
- Each bank's arbiter and address mux sit at the mouth of its channel, fed with pre-decoded requests.
- The frame walkers of all lanes form one cluster under the pool. Each chain walker sits at the mouth of its own
  buffer's channel. The two walkers of a lane are separate modules so that the placer can keep them apart.
- SLVT cells are used on the loop, within the 25% cap.
- Landing's write address and the other short paths join each bank's address mux through their own branch.
  The hold buffers that the macro's 50 ps hold time needs at FF (55 ps derated, 63 ps with uncertainty) go on
  that branch, and the loop's last net is kept free of hold repair.

The chain walker has the same loop against its own buffer, which it shares only with landing writes. Its wire is
about 73 um (47 um down the channel, 6 um back up and about 20 um at the mouth), or 46 ps with derate, which
leaves about 511 ps for logic. It is not the critical loop.

A trial placement of the pool and the walkers, timed at SS with all derates, must show the frame walker's loop
within the budget, with the 40 ps kept, before the RTL is frozen.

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
bank and holds the write in a small flop buffer. With the host answering every read 1,280
cycles after the request, about 1,280 / 4 = 320 frame reads are in flight, well within the 1,024 message IDs.

For chained requests the host answers every read 1,280 cycles after the request, counted to its last beat. A
segment of ``B`` beats therefore starts to land 1,281 - ``B`` cycles after its read. A walk slot is held from the
read to that first beat, when its credit returns, and then for the turnaround ``H`` until the slot's next read is
taken at the port. With 4 x LANES slots the interval is

    (1,281 - ``B`` + ``H``) / (4 x LANES) cycles,

which meets the specification's 1,280 / (4 x LANES) when ``B`` is larger than ``H``. The turnaround is budgeted at
8 cycles: the first beat into the input flop, the credit back to the lane, the choice of the next waiting frame,
two cycles to read its chain element from the pool, the read request and its arbitration, the output flop, and
one wire stage between the west strip and the lane. In the chained steady state, frames wait for slots, so this
path is the usual one.

The interval is also bounded by the back-end port at ``E`` + ``L`` descriptors (``E`` data elements in the frame,
``L`` in the segment) and by the completion channel at 4 + ``B`` beats. The chained workload therefore uses one
segment per request with ``E`` + ``L`` below 1,280 / (4 x LANES) and ``B`` = ``L`` / 2 above the turnaround. It
uses ``E`` = 2 and ``L`` = 24 (``B`` = 12), which fits every value of LANES:

.. list-table::
   :header-rows: 1

   * - LANES
     - Goal 1,280 / (4 x LANES)
     - Expected (1,277 / (4 x LANES))
     - ``be_desc_`` load (26 descriptors)
     - ``host_cpl_`` load (16 beats)
   * - 3
     - 106.7
     - 106.4
     - 24%
     - 15%
   * - 8
     - 40.0
     - 39.9
     - 65%
     - 40%
   * - 10
     - 32.0
     - 31.9
     - 81%
     - 50%

The margin is small by construction, (``B`` - 1 - ``H``) / 1,280 or 0.2% with these figures, because a slot can
save only the beats of its own segment. The measurement rules in Verification are set to suit it.

A walk slot owns 64 words of each bank of its lane's chain buffer, in two halves of 32. A walk's next segment is
read into the half that it has just finished walking, once that half's last beat has landed. The other half is
used only for the next request given to the slot. A half is free again once its walk has ended and the last beat
of its read has landed, so a walk that ends early never has its half reused under an outstanding read.

Landing never refuses a beat because the pool is full. A frame whose first beat finds no free slot is taken and
discarded, counted in ``DISCARDS``, and read again later from the frame index in its tracking entry. Intake stops
issuing frame reads while more than ``CONTROL[8:0]`` landed frames wait for a walk (Plinth-MQE interface,
Register port). The throttle counts landed frames only, so a burst of posts can still overfill the pool with
reads already in flight. The discards that follow use spare completion beats (24 of every 40 at 8 lanes in the
chained workload) and do not lower the interval.

Latency
-------

The specification's latency limit is 8 cycles from the last beat of a frame at the west port to its first
descriptor at the east port, without contention. It is counted as the number of ``clk`` edges from the edge at
which the frame's last beat is taken at ``host_cpl_`` to the edge at which its first descriptor is taken at
``be_desc_``, with ``be_desc_ready`` held at 1. The path is planned as follows, with the lane output queue and the
dispatch FIFO bypassed while they are empty.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register that takes the request
   * - 0
     - input flop, last beat taken
   * - 1
     - pool banks 6 and 7 written
   * - 2
     - read of ``w1`` taken by bank 1
   * - 3
     - element ``w1`` decoded into the lane's flop
   * - 4
     - dispatch merge
   * - 5
     - first wire stage towards the east edge
   * - 6
     - second wire stage, dispatch FIFO bypassed
   * - 7
     - ``be_desc_`` output flop
   * - 8
     - descriptor taken by the back-end

The wire stages split the path from the walker cluster to the east edge, about 350 um, into hops of under 120 um.
The path meets the limit with no cycle to spare, so no register can be added to it.

Floorplan
---------

The outline is a rectangle of aspect 3:2 with its long axis east-west. The first estimate is 47,960 um2 of macros
and about 12,000 um2 of cells (80,000 cells at about 0.15 um2). At the specification's starting utilization of
62%, which counts macros and cells over the core, that gives (47,960 + 12,000) / 0.62 = 96,700 um2, a core of
about 381 x 254 um. The cells then fill about a quarter of the area left between the macros, which leaves room
for the channels and the 256-bit buses. Trial synthesis replaces the cell estimate, and the outline is fixed at
RTL freeze.

Macros stand in facing pairs. The west macro of each pair is mirrored, so that the pins of both face a shared
channel of about 7 um. The pairs stand in a north row and a south row, each 84 um tall, with a band of 86 um for
the logic between them. A pair of ``fakeram_256x128`` is 40.5 um wide, and ``fakeram_256x64`` macros stand two
high to make pairs of the same size. At 8 lanes each row holds seven pairs (283 um). The ``fakeram7_64x256``
pairs (73.5 um wide) stand in an east column. The west strip, about 24 um wide, holds the host ports, intake and
landing, so that 24 + 283 + 74 = 381 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents, west to east
     - Orientation
   * - west strip
     - host port flops, intake, landing with the outstanding-read table, and the read arbiter
     -
   * - north row
     - frame pool (four pairs, banks 0 and 1 westmost), then the chain buffers of lanes 0 to 2
     - west macro R180, east macro MX
   * - south row
     - a stacked pair with the request FIFO, reply-post staging and reply-free cache (one place empty), a
       stacked pair with the tracking table, then the chain buffers of lanes 3 to 7
     - west macro MY, east macro R0
   * - band
     - the frame walkers of all lanes in one cluster under the pool, each chain walker at its pair's channel
       mouth, ``mqe_regs`` near the middle of its south side, the dispatch merge towards the east
     -
   * - east column
     - reply frame buffer banks 0 and 1 (north), the dispatch FIFO (middle), reply frame buffer banks 2 and 3
       (south), the reply engine and the back-end port flops in the gaps
     - north pair as the north row, the others as the south row

The chain pairs are shared between the rows so that both rows end alike. The scripts find macros and ports by
name pattern, so that a change of ``LANES`` moves them without edits.

Host interfaces are on the west edge and back-end interfaces on the east edge, on M4 and M6 and never in front
of a macro. The register port, the clocks, the resets, ``scan_en``, ``test_mode`` and the scan pins are on the
south edge on M5 and M7, with ``clk`` at the middle. Signals use M1 to M7. The 256-bit buses that cross the die
run on M5 to M7 over the macros and in the band.

Power grid and IR drop
----------------------

M8 and M9 carry power only. The grid has M1 and M2 rails, M5 and M6 straps at about 5.4 um pitch, and an M8 and
M9 mesh at about 32 um pitch whose M9 straps are the block's supply pins. The macros' supply pins are M4 stripes
across each macro, which the M5 straps cross and connect.

The specification's static IR-drop limit is 3% per rail. The block is one level, so all of it is the block's. It
is checked at the typical corner (0.70 V), which allows 21 mV on each of VDD and VSS, at the power of the
sustained workload. The analysis takes the specification's macro powers:

.. list-table::
   :header-rows: 1

   * - Macro
     - Power
     - Count at 8 lanes
     - Total
   * - ``fakeram_256x128``
     - 3 mW
     - 24
     - 72 mW
   * - ``fakeram7_64x256``
     - 3 mW
     - 6
     - 18 mW
   * - ``fakeram_256x64``
     - 1.5 mW
     - 7
     - 10.5 mW
   * - total
     -
     - 37
     - 100.5 mW (144 mA at 0.70 V)

The macros draw about 2.1 uW/um2 over their own area, which makes the rows the densest part of the die. The
cells' power comes from the workload's activity on the final netlist. Because the supply enters over the whole block
through its M9 pins, most of the drop is in the straps, the via stacks and the rails.

Threshold voltages
------------------

Cells are LVT. SLVT cells may make up at most 25% of the cells (about 20,000 at 80,000 cells), and timing
repair uses them on the walk loops and on port paths first.

Functional ECO
--------------

In the base revision, an element flagged end of list ends the walk only when the chain offset of its frame or
segment is 0. Otherwise the walk goes on to the chain element. The ECO revision ends the walk at that element
and sets the sticky early-end bit in the request's status. This is the spare bit of the tracking entry, which
appears as bit 33 of reply frame beat 0 and bit 11 of the reply descriptor (Plinth-MQE interface, Replies). The
change waits on a driver qualification, so the base revision keeps following the chain, and both revisions are
built and signed off.

The change is estimated at about 100 gates and one flop per lane. In each walker the end condition loses its
chain-offset term. A new flop per lane is set when a walk ends at an end-of-list element with a nonzero chain
offset, cleared when the lane starts a walk, and drives that lane's input of the spare bit at the tracking write.
Read as 100 gates in all, the change adds about 108 cells at 8 lanes and leaves about 290 cells for moves within
the 400 that may be added or moved. Read as 100 gates per lane, it would add 808 cells and break that limit, so
the first ECO trial must count its cells.

The base design prepares the change in three ways:

- The spare bit's column of the tracking write keeps one input per lane, tied low and kept through synthesis,
  so that the ECO only reconnects those inputs.
- Placement room is left beside each walker.
- The walk loop keeps 40 ps of slack at base sign-off. The change adds one load to the end-of-list net and
  removes one gate from the end condition, so 40 ps covers it.

The base already frees a half only when its walk has ended and its read's last beat has landed, and discards a
segment fault for a walk that has ended. Only the ECO revision exercises these rules, so the base's coverage
excludes them for that reason.

Frozen for the ECO are the macro placement, the clock tree and the pin positions. At most 400 cells may be added
or moved, and each new flop joins the clock leaf of its lane's walker and the scan chain that passes it. The ECO
is a script on the base's routed database. Its RTL and test changes are a patch that the build applies to a copy,
so that the base's RTL and scripts stay as they are. The ECO netlist is proved equivalent to the changed RTL, and
the ECO has its own sign-off configuration with the same limits, a table of frozen items and its own figures.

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
     - sustained unchained requests of 1 to 4 elements (2.5 on average), with one 2-cycle drop of
       ``be_desc_ready`` every 1,000 cycles
     - ``unchained_interval``
   * - ``+test=chained``
     - chained requests with ``E`` = 2 and ``L`` = 24, posted faster than the engine takes them, with a watchdog
       on ``host_cpl_ready`` low for 2,000 cycles and a check that every ID is replied to exactly once
     - ``chained_interval``
   * - ``+test=latency``
     - single unchained requests, each on an idle engine
     - ``idle_latency``
   * - ``+test=reset``
     - each reset alone and both together, at the minimum length, from a random start state, in mid-traffic, in
       every cycle of a register access that crosses the clocks and with every input valid held high, then an
       access in the first cycle after each reset ends and the same IDs posted again
     -
   * - ``+test=errors``
     - every fault of the interface's fault table, unknown tags, short and long reads
     -
   * - ``+test=directed``
     - no-data requests, a reused ID, 256 reply-free posts before a request, all 1,024 IDs posted at once,
       two-segment lists under back-end back-pressure, long segments, a ring wrap, the registers and counters
     -

Every run prints ``FIGURE lanes N``. Each of the other figures is printed by its own run only, and the locked
goals hold ``unchained_interval`` to at most 4.0, ``chained_interval`` x 4 x ``lanes`` / 1,280 to at most 1.0,
and ``idle_latency`` to at most 8. The workload run also gives the activity for the power and IR-drop analysis.

The models and figures follow these rules:

- The host model ends a segment read's last beat exactly 1,280 cycles after the read was taken, and answers a
  frame read no earlier than that, in the first gap on the completion channel. A segment that would overlap an
  earlier one follows it.
- The back-end model completes each request 32 cycles after its last descriptor, and holds ``be_desc_ready`` high
  except where a run drops it.
- An interval figure is the mean spacing of reply descriptors over the steady part of the run. It starts at
  the first reply after cycle 3,840 (three host round trips) and spans a whole number of rounds of 4 x LANES replies
  (at least eight), so that the slot pattern does not bias it.
- ``idle_latency`` is the largest latency over the requests of its run, counted as in Latency.

Each restructuring of the walk loop, in the RTL or the placement, must keep port behaviour cycle-exact. A
project script runs the sustained workload in the simulator with a recorder of every port in every cycle, on the
RTL and on the final netlist, and compares the trace with the one from before the change. The sign-off bench
writes no files, so this script stands outside it. It does not exist yet.

The machine's sign-off command (``signoff run`` on the block's configuration, and on the ECO's) is the project's
sign-off. It runs the testbench on the RTL and the netlists, coverage, mutants, equivalence, crossings, timing in
both modes at the slow and fast corners, the layout checks, static IR drop, DRC and LVS. The project's own
scripts cover the rest:

- a floorplan and scan rules check on the placed design and the flow's settings (utilization, outline aspect and
  axis, keep-outs, pin sides, macro orientation, chains, routing layers),
- a scan shift simulation through every chain,
- a short four-state simulation in which no control output is unknown after reset,
- the share of SLVT cells in the final netlist.

The block is flat, so no timing script across a hierarchy is needed. Three checks that this specification calls
for do not exist yet: the port trace comparison above, a check that write data into the two macro types without
write-data checks arrives no later than their address, and a run of the chained workload at LANES = 3, which
needs its own build because the sign-off bench may not override parameters.

RTL freeze
----------

The RTL is not frozen yet. It is frozen when the trial placement of the pool and the walkers shows the walk loop
within its budget with the ECO's 40 ps kept, and trial synthesis has given the cell area. The outline derived
from that area is then fixed and joins the locked limits.
