Plinth-MQE interface
====================

Plinth-MQE is the message queue engine of a RAID-on-chip adapter. It sits between the PCIe transaction layer
(west edge) and the back-end protocol engines (east edge). The host posts request descriptors, the engine reads
each 128-byte request frame from host memory, walks the scatter-gather list in the frame and in any chained
segments, and sends one 256-bit I/O descriptor per element to the back-end. For each back-end completion it
writes a 64-byte reply frame and a reply descriptor into host memory. This document gives everything that is
seen at the ports and registers. Where it and the implementation plan differ, this document is right.

The block is built with the parameter ``LANES`` (3 to 10, built at 3). Figures below that depend on it say so.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.05 GHz (0.952 ns), or 1.2 GHz (0.833 ns) in the fast grade. Every port but the register
       port is sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to ``clk``. Minimum length 16 ``clk`` cycles.
   * - ``reg_clk``
     - in
     - Register port clock, 250 MHz (4.0 ns), asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register port reset, active low, asynchronous to ``reg_clk``. Minimum length 4 ``reg_clk`` cycles.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional operation.
   * - ``test_mode``
     - in
     - Test mode. Held at 0 in functional operation. When 1, each logic reset bypasses its synchronizer and acts
       at the next clock edge, and the port flops keep their synchronized reset. The ports carry no traffic while
       ``test_mode`` is 1.
   * - ``scan_in[31:0]``
     - in
     - Scan chain inputs, one per chain. Not read in functional operation.
   * - ``scan_out[31:0]``
     - out
     - Scan chain outputs. Driven 0 in the RTL. The chains are stitched in the layout.

Each reset is synchronized on both edges in its own domain through two flip-flops, so an assertion takes
effect only at clock edges. For ``rst_n``, number the rising ``clk`` edges after the falling edge of ``rst_n``
as 1, 2, 3 and so on. The port flip-flops (every ``_ready`` and ``_valid`` output) are cleared at edge 3, and
the rest of the logic at edge 4. A transfer may still complete at edges 1 to 3 and is then handled as in
normal operation until the logic is cleared. No transfer completes from edge 4 until ``rst_n`` has risen
again. After ``rst_n`` rises, the logic leaves reset at the fourth rising edge and the ready outputs rise at
the earliest one cycle later. Each count can be one edge later when ``rst_n`` changes close to an edge. The
register port follows the same rule with ``reg_clk`` and ``reg_rst_n``.

A reset of one domain alone has these effects:

- ``rst_n`` alone: every request in flight is forgotten. All message IDs become free, the request FIFO, the
  reply-free cache, the frame pool, the chain buffers and the dispatch FIFO are emptied, and the reply ring
  index returns to 0. The status counters read 0. The registers of the ``reg_clk`` domain keep their values.
  A register access that is waiting for the core domain completes with read data 0.
- ``reg_rst_n`` alone: the registers return to their reset values. Core traffic goes on, using the reset
  values from then on. An access pending when the reset starts can still be acknowledged at edges 1 to 3, and
  the master holds it until edge 3. From edge 4 none is acknowledged. If ``reg_req`` is still high when the reset
  ends, the access is performed then as a new access, whose first edge is the one at which the logic leaves
  reset.

Function-level reset rule for both neighbours. When ``rst_n`` is asserted, the transaction layer and the
back-end must drop every response to a request that the engine issued before the reset, discard any posted
write burst that they have taken in part (a reply frame of which only the first beat was taken), and discard
any descriptor list of which they hold only part (descriptors without the one flagged last). After the reset
the host re-posts its reply-free addresses and reads the reply ring from index 0.

Valid/ready interfaces
----------------------

Every data interface has ``_valid`` and ``_ready``. A transfer completes at each rising ``clk`` edge at which
both are 1. A sender that raises ``_valid`` holds it and its payload unchanged until the transfer completes. A
receiver may raise or lower ``_ready`` at any time. Every engine input is taken straight into a flip-flop and
every engine output comes straight from a flip-flop. The exception is the ready input of each interface that
the engine drives (``host_rd_ready``, ``host_wr_ready``, ``be_desc_ready``), which also enables that
interface's output register through one gate, so that the engine can send a transfer in every cycle.

West edge, host side (PCIe transaction layer):

.. list-table::
   :header-rows: 1

   * - Interface
     - Direction
     - Payload
     - Use
   * - ``host_post_``
     - in
     - ``data[63:0]``
     - request posts: message ID and frame index
   * - ``host_free_``
     - in
     - ``data[63:0]``
     - reply-free posts: one reply frame address each
   * - ``host_rd_``
     - out
     - ``req[127:0]``
     - read requests for request frames and chained segments
   * - ``host_cpl_``
     - in
     - ``data[255:0]``, ``tag[11:0]``, ``last``, ``error``
     - completion beats of those reads
   * - ``host_wr_``
     - out
     - ``addr[63:0]``, ``data[255:0]``, ``strb[31:0]``, ``last``
     - posted writes of reply frames and reply descriptors

East edge, back-end side:

.. list-table::
   :header-rows: 1

   * - Interface
     - Direction
     - Payload
     - Use
   * - ``be_desc_``
     - out
     - ``data[255:0]``
     - I/O descriptors, one per element
   * - ``be_cpl_``
     - in
     - ``data[127:0]``
     - back-end completions, one per request

``host_post_ready`` and ``host_free_ready`` never wait for a request to make progress. The request FIFO holds
every message ID at once, and the driver keeps at most 256 reply-free addresses posted and unused, which is
the size of the reply-free cache. Either ready can still be low for a few cycles while a queue word is
written, and is low in reset.

Request posts
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[9:0]``
     - message ID (0 to 1,023)
   * - ``[31:10]``
     - reserved, written 0 and ignored
   * - ``[63:32]``
     - frame index. The request frame lies at host address frame index x 128.

A message ID is in use from the post that is accepted for it until the beat that carries its reply descriptor
has been taken by ``host_wr_``. A post taken at the same edge as the beat that carries its ID's reply descriptor
finds the ID free and is accepted. A post for an ID in use is taken, refused, counted in ``REFUSED`` and never
replied to. The request in use is not disturbed. The engine may read a request frame more than once (for
example after a full frame pool), so the host must keep the frame unchanged until the reply.

Reply-free posts carry a reply frame address in ``[63:0]``. It is 64-byte aligned, bits ``[5:0]`` are
ignored and bits ``[63:54]`` must be 0. Addresses are used in the order posted. A driver that posts more than
256 unused addresses sees ``host_free_ready`` stay low until a reply uses one.

Read requests and completions
-----------------------------

.. list-table::
   :header-rows: 1

   * - ``host_rd_req`` bits
     - Field
   * - ``[63:0]``
     - host byte address (frame: index x 128; segment: the chain element's address, 16-byte aligned)
   * - ``[79:64]``
     - byte count (128 for a frame, 16 x elements for a segment, at most 1,024)
   * - ``[91:80]``
     - tag
   * - ``[127:92]``
     - 0

.. list-table::
   :header-rows: 1

   * - Tag
     - Read
   * - ``{2'b00, id[9:0]}``
     - request frame of message ID ``id``
   * - ``{1'b1, 4'b0000, lane[3:0], walk[1:0], half}``
     - chained segment into half ``half`` of walk slot ``walk`` of lane ``lane``

A segment is read only once the walk reaches the chain element that names it. The transaction layer answers
each read with completion beats of 32 bytes. Beat ``k`` carries bytes ``32k`` to
``32k+31``, so element (16-byte word) ``2k`` lies in ``data[127:0]`` and word ``2k+1`` in ``data[255:128]``. A
read of ``n`` bytes takes ``ceil(n/32)`` beats. The upper word of the last beat of an odd-length segment is
ignored. ``tag`` is the read's tag on every beat and ``last`` marks the final beat. No other read's beat comes
between the beats of one read, and idle cycles may. Reads may complete in any order. ``error`` on any beat fails
the read. The transaction layer may end a failed read early, with ``last`` on the erroneous beat.

The engine takes a completion beat in every cycle (``host_cpl_ready`` is low only in reset). The transaction
layer never answers a read before ``host_rd_`` has taken it. The engine checks every beat against its table of
outstanding reads:

- A read whose tag is not outstanding is taken and discarded, up to its ``last`` beat, and counted in
  ``DROPPED``. This covers responses to reads from before a core reset.
- A read with ``error``, or with ``last`` before its expected beat count (short), or without ``last`` on its
  expected final beat (long, discarded up to ``last``), fails.
- A failed frame read ends its request with an error reply. A failed segment read is held with its walk and
  ends the request with an error only when the walk reaches the chain element that asked for it. If the walk
  has ended before then, the failure is ignored.

Request frame
-------------

A request frame is 128 bytes, eight words ``w0`` to ``w7`` of 16 bytes. ``w0`` is the header and ``w1`` to
``w7`` are elements.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - ``[7:0]``
     - chain offset: 0 for no chain, else the index (1 to 7) of the chain element in the frame
   * - ``[15:8]``
     - function code, copied into every descriptor of the request
   * - ``[16]``
     - no data: the request has no data element, and the elements are not read
   * - ``[127:17]``
     - reserved, ignored

.. list-table::
   :header-rows: 1

   * - Element bits
     - Data element
     - Chain element
   * - ``[63:0]``
     - buffer address
     - segment address (16-byte aligned)
   * - ``[95:64]``
     - byte count
     - ``[71:64]`` segment length in elements, ``[79:72]`` the next segment's chain offset, ``[95:80]`` ignored
   * - ``[125:96]``
     - reserved, passed to the back-end
     - ignored
   * - ``[126]``
     - reserved, passed to the back-end
     - ignored
   * - ``[127]``
     - end of list
     - ignored

The element at the chain offset of its frame or segment is the chain element, and every other element is a
data element. Element 0 of a segment is therefore always a data element.

A chained segment of ``L`` elements (1 to 64) is read in one read of ``16 x L`` bytes. Its chain offset is the
one given in the chain element that points to it, and must be 0 or lie in 1 to ``L - 1``.

Walk rules
----------

A walk starts at ``w1`` of the frame and goes through the elements in order. At each element:

1. At the chain element, the walk goes on at element 0 of the segment that it names. The chain element itself
   is not sent.
2. A data element is sent to the back-end as one descriptor.
3. A data element flagged end of list ends the walk if the chain offset of its frame or segment is 0. If the
   chain offset is not 0, the base revision goes on to the next element, and the ECO revision ends the walk
   and sets the early-end bit in the request's status.
4. The last element of the frame (``w7``) or of the segment (``L - 1``) ends the walk if it is a data element,
   whatever its flags.

Elements after the chain element are never walked. A request with the no-data bit set sends one descriptor
flagged empty and last, and no element is read. Its chain offset is ignored, except that one over 7 is a fault
found at landing, and no segment is read. A list must be finite and hold at most 65,535 descriptors, because the
engine does not detect a chain that loops.

The following end a request with an error:

.. list-table::
   :header-rows: 1

   * - Fault
     - Found
     - Outcome
   * - frame read failed, short or long
     - at landing
     - error reply, no descriptor
   * - header chain offset over 7
     - at landing
     - error reply, no descriptor
   * - chain element with segment length 0 or over 64, or next chain offset not below the length
     - when the walk reaches the chain element
     - aborted descriptor, then error reply
   * - segment read failed, short or long
     - when the walk reaches the chain element that asked for it
     - aborted descriptor, then error reply

A fault found when the walk reaches a chain element sends one more descriptor, flagged last and aborted (and
empty, as it carries no element), so that the back-end closes the request. The error reply is written only
after the back-end has completed the request. A fault found at landing, before any descriptor, is replied to
without a back-end completion once its entry has passed the request FIFO again, behind the requests queued
before it.

Descriptors
-----------

.. list-table::
   :header-rows: 1

   * - ``be_desc_data`` bits
     - Field
   * - ``[127:0]``
     - the data element as read from the frame or segment; 0 in an empty descriptor
   * - ``[137:128]``
     - message ID
   * - ``[143:138]``
     - 0
   * - ``[159:144]``
     - descriptor index within the request, from 0
   * - ``[167:160]``
     - function code
   * - ``[168]``
     - last: the request's final descriptor
   * - ``[169]``
     - empty: carries no element
   * - ``[170]``
     - aborted: the request failed
   * - ``[255:171]``
     - 0

The descriptors of one request leave in element order, each index once, and exactly one has ``last``. The
descriptors of different requests may interleave in any order.

Back-end completions
--------------------

.. list-table::
   :header-rows: 1

   * - ``be_cpl_data`` bits
     - Field
   * - ``[9:0]``
     - message ID
   * - ``[15:10]``
     - 0
   * - ``[23:16]``
     - back-end status, 0 for success
   * - ``[31:24]``
     - 0
   * - ``[63:32]``
     - bytes transferred
   * - ``[127:64]``
     - response information, copied into the reply frame

The back-end sends exactly one completion for each request, after it has taken the request's last descriptor.
Completions may come in any order. ``be_cpl_ready`` is low while the reply path is full, for example while the
reply-free cache is empty.

Replies
-------

For each request, the engine pops the next reply-free address ``A`` and writes a reply frame of two posted
beats, then the reply descriptor. The two beats of a reply frame are consecutive transfers on ``host_wr_``,
with no other beat taken between them. Every posted-write beat carries its own 32-byte aligned address in
``host_wr_addr``, byte enables in ``host_wr_strb`` and ``last`` on the final beat of a burst.

.. list-table::
   :header-rows: 1

   * - Reply frame beat 0 (at ``A``) bits
     - Field
   * - ``[15:0]``
     - message ID
   * - ``[31:16]``
     - descriptors sent for the request, the empty or aborted one included (0 for a fault found at landing)
   * - ``[32]``
     - error
   * - ``[33]``
     - early end (the spare status bit; always 0 in the base revision)
   * - ``[39:34]``
     - 0
   * - ``[47:40]``
     - back-end status
   * - ``[63:48]``
     - 0
   * - ``[95:64]``
     - bytes transferred
   * - ``[127:96]``
     - frame index
   * - ``[255:128]``
     - 0

Beat 1 (at ``A + 32``, ``last`` set) carries the response information in ``[63:0]`` and 0 above it. Both beats
have every strobe set. A reply for a fault found at landing has back-end status, byte count and response 0.

The reply descriptor is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[9:0]``
     - message ID
   * - ``[10]``
     - error
   * - ``[11]``
     - early end
   * - ``[12]``
     - back-end status not 0
   * - ``[15:13]``
     - 0
   * - ``[63:16]``
     - reply frame address bits ``[53:6]``

Reply descriptors fill a ring of 1,024 entries of 8 bytes at ``RING_BASE``. The ``p``-th reply since the core
reset goes to ``RING_BASE + 8 x (p mod 1024)``. A posted beat carries one to four descriptors that lie in the
same 32-byte block of the ring, with the strobes of their bytes and ``last`` set. Each reply descriptor is
written once, and always after both beats of its reply frame. A reply descriptor can wait while the frames of
replies already made are written, so that descriptors of the same 32-byte ring block share its beat. It never
waits for a reply not yet made. While ``host_wr_ready`` stays high after the last beat of a reply frame, the
first ring beat that follows is taken at most 4 cycles after that beat unless the frame of another reply comes
before it, and any further ring beat ahead of the next reply frame at most 6 cycles after it. The host must consume ring entries before the ring wraps onto them.

Register port
-------------

The register port runs on ``reg_clk``. An access completes at each rising ``reg_clk`` edge at which
``reg_req`` and ``reg_ack`` are both 1. The master holds ``reg_req``, ``reg_write``, ``reg_addr`` and
``reg_wdata`` unchanged until then, and may start the next access in the following cycle. ``reg_ack`` is high
for one cycle per access, and ``reg_rdata`` is valid in that cycle for a read. ``reg_addr[7:0]`` is a byte
address with bits ``[1:0]`` at 0. Reads of unmapped addresses return 0, and writes to them and to read-only
registers are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x00``
     - ``IDENT``
     - RO
     - ``0x4D51_0000 + LANES`` (``0x4D51_0003`` as built)
     - block identity and lane count
   * - ``0x04``
     - ``CONTROL``
     - RW
     - ``0x0000_0080``
     - ``[8:0]`` frame throttle: frame reads stop while more frames than this wait, each from its first beat
       until its lane takes it as its next walk, one frame ahead of the walk in progress. The engine may also
       hold frame reads back by its own rules.
   * - ``0x08``
     - ``RING_BASE_LO``
     - RW
     - 0
     - ``RING_BASE[31:0]``; bits ``[12:0]`` read 0
   * - ``0x0C``
     - ``RING_BASE_HI``
     - RW
     - 0
     - ``RING_BASE[63:32]``
   * - ``0x10``
     - ``SCRATCH``
     - RW
     - 0
     - free for software
   * - ``0x20``
     - ``REFUSED``
     - RO
     - 0
     - ``[15:0]`` posts refused for an ID in use, saturating
   * - ``0x24``
     - ``ERRORS``
     - RO
     - 0
     - ``[15:0]`` requests replied to with error, saturating
   * - ``0x28``
     - ``REPLIES``
     - RO
     - 0
     - ``[15:0]`` replies written, wrapping
   * - ``0x2C``
     - ``DISCARDS``
     - RO
     - 0
     - ``[15:0]`` frames discarded on landing and read again, saturating
   * - ``0x30``
     - ``DROPPED``
     - RO
     - 0
     - ``[15:0]`` completions discarded for a tag not outstanding, saturating

Bits ``[31:16]`` of the counters read 0. ``CONTROL``, ``RING_BASE_LO``, ``RING_BASE_HI`` and ``SCRATCH`` are in
the ``reg_clk`` domain and are reset by ``reg_rst_n``. ``RING_BASE`` must be written only while no request is
in use. A post taken after the acknowledge of the last ``RING_BASE`` write is replied to at the new value.
``reg_rst_n`` alone may come in mid-traffic. Requests in use go on and use the reset values from then on, so a
driver whose ring is not at 0 gives it only while no request is in use and writes ``RING_BASE`` again
afterwards. The core's copies of these registers survive ``rst_n`` alone. The counters at ``0x20`` to ``0x30``
are in the core domain, are reset by ``rst_n``, and are read through a handshake across the clocks.

An access to a register of the ``reg_clk`` domain completes at the third ``reg_clk`` edge after ``reg_req``
rises (or after the edge that completes the access before it), and a counter read at the sixth, or at the
fourth to sixth when a core reset comes first. A counter read returns the count at a ``clk`` edge between the
rise of ``reg_req`` and the acknowledge, or 0 if a core reset comes first.

Performance
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Bound
   * - unchained interval
     - cycles per request on a sustained stream of unchained requests of 1 to 4 data elements
     - at most 4.0
   * - chained interval
     - cycles per request on a sustained stream of requests with one chained segment, the host answering
       every read 1,280 cycles after it was taken, counted to its last beat
     - at most 1,280 / (4 x ``LANES``), 106.7 at the built 3 lanes and 40 at 8 lanes
   * - idle latency
     - ``clk`` edges from the edge at which a frame's last beat is taken at ``host_cpl_`` to the edge at which
       the request's first descriptor is taken at ``be_desc_``, with ``be_desc_ready`` at 1 and no other traffic
     - at most 8

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - two posts for one message ID
     - the second is refused while the first is in use
   * - descriptors of two requests at the back-end
     - any interleaving; each request's own descriptors in element order
   * - completions of two requests
     - any order; each reply uses the next reply-free address in the order of the replies
   * - reply frames and reply descriptors on ``host_wr_``
     - reply frames in the order the replies are made, descriptors in the same order, each after its own frame.
       A descriptor may follow the frames of later replies
   * - two reads in flight
     - complete in any order, with no beat of one between the beats of the other
   * - a post and a reply-free post in the same cycle
     - independent
   * - a register write and a core read of the same register
     - the core uses the old or the new value, never a mix of bits of the two within one field
