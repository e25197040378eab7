Plinth-MQE integration notes
============================

Plinth-MQE is delivered as one hard block, ``mqe``, in ASAP7, built with ``LANES`` = 3 (``IDENT`` reads
0x4D51_0003). It abuts the PCIe transaction layer on its west edge and faces the back-end protocol engines across
a channel on its east edge. Its register port, clocks, resets and scan pins are on the south edge. What the
ports carry and the rules of each interface are given in Plinth-MQE interface, and the block's design in
Plinth-MQE specification.

The outline below is the trial floorplan's. It is fixed at RTL freeze, which has not happened, and the pin
positions can move until then.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 331.6 x 222.5 um, long axis east-west
   * - core
     - 327.2 x 218.2 um, 2.16 um inside the die on each side
   * - signal layers
     - M1 to M7
   * - supply layers
     - M8 and M9, with the block's supply pins on M9
   * - macros
     - 27 (14 ``fakeram_256x128``, 6 ``fakeram7_64x256``, 7 ``fakeram_256x64``)

The block uses every layer up to M9 over its whole area, so no chip signal or supply strap other than the
block's own can cross it.

Ports
-----

West edge, on M4 and M6, 889 pins, all on ``clk``:

.. list-table::
   :header-rows: 1

   * - Interface
     - Into the block
     - Out of the block
   * - ``host_post_``
     - ``valid``, ``data[63:0]``
     - ``ready``
   * - ``host_free_``
     - ``valid``, ``data[63:0]``
     - ``ready``
   * - ``host_rd_``
     - ``ready``
     - ``valid``, ``req[127:0]``
   * - ``host_cpl_``
     - ``valid``, ``data[255:0]``, ``tag[11:0]``, ``last``, ``error``
     - ``ready``
   * - ``host_wr_``
     - ``ready``
     - ``valid``, ``addr[63:0]``, ``data[255:0]``, ``strb[31:0]``, ``last``

East edge, on M4 and M6, 388 pins, all on ``clk``. The macros of the east column block M4 at the edge, so the
pins lie in the gaps between them:

.. list-table::
   :header-rows: 1

   * - Interface
     - Into the block
     - Out of the block
   * - ``be_desc_``
     - ``ready``
     - ``valid``, ``data[255:0]``
   * - ``be_cpl_``
     - ``valid``, ``data[127:0]``
     - ``ready``

South edge, on M5 and M7, 145 pins, with ``clk`` within 4 um of the middle of the edge:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
   * - ``clk``, ``reg_clk``
     - in
     -
   * - ``rst_n``, ``reg_rst_n``
     - in
     - asynchronous
   * - ``scan_en``, ``test_mode``
     - in
     - static in each mode
   * - ``scan_in[30:0]``, ``scan_out[30:0]``
     - in, out
     - ``clk``
   * - ``scan_in[31]``, ``scan_out[31]``
     - in, out
     - ``reg_clk``
   * - ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``
     - in
     - ``reg_clk``
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - ``reg_clk``

The reserved input bits ``host_post_data[31:10]``, ``be_cpl_data[15:10]`` and ``be_cpl_data[31:24]`` are not
read, and the senders write them 0.

Every input is taken into a flop at the edge, and every output comes from a flop. The block is timed with these
budgets, which count from the mean clock arrival at the block's port registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay, ``func``
     - External delay, ``shift``
     - Driver
     - Load
   * - ``host_*``
     - 380 ps
     - 3.0 ns
     - ``BUFx4_ASAP7_75t_L``
     - 10 fF
   * - ``be_*``
     - 475 ps
     - 3.0 ns
     - ``BUFx4_ASAP7_75t_L``
     - 20 fF on outputs
   * - ``reg_*``
     - 1.8 ns
     - 3.0 ns
     - ``BUFx4_ASAP7_75t_L``
     - 10 fF
   * - ``scan_in``, ``scan_out``
     - 380 ps
     - 3.0 ns
     - ``BUFx4_ASAP7_75t_L``
     - 10 fF

``rst_n`` and ``reg_rst_n`` are bounded to 0.952 ns from the pin to their first flops and have no hold check.
``scan_en`` and ``test_mode`` are constant in each timed mode.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - ``func``
     - ``shift``
     - Source
   * - ``clk``
     - 1.05 GHz (0.952 ns)
     - 100 MHz
     - the clock of the transaction layer's and the back-end fabric's interfaces, since every west and east
       port is sampled and driven on its rising edge
   * - ``reg_clk``
     - 250 MHz (4.0 ns)
     - 100 MHz
     - the register master's clock, asynchronous to ``clk``

The two clocks are asynchronous to each other and every crossing inside the block is synchronized. The tree of
``clk`` starts at its pin in the middle of the south edge and reaches every flop and macro of the core domain.
In the trial tree the skew was 19.5 ps and the port registers lay within 10 ps of the mean arrival. The
insertion delay, about 255 to 290 ps to most sinks at SS in the trial tree, is given with the final tree and
must be balanced against the neighbours' flops. Setup uncertainty is 30 ps and hold uncertainty 8 ps.

Resets
------

Both resets are active low and may be asserted and released at any time, since each is synchronized on both
edges inside the block. Either may be given alone.

.. list-table::
   :header-rows: 1

   * - Pin
     - Clears
     - Minimum length
   * - ``rst_n``
     - the ``clk`` domain: every request in flight, the queues, the ring index and the counters
     - 16 ``clk`` cycles
   * - ``reg_rst_n``
     - the ``reg_clk`` domain: ``CONTROL``, ``RING_BASE`` and ``SCRATCH`` return to their reset values
     - 4 ``reg_clk`` cycles

Counting the rising edges after a reset falls as 1, 2, 3 and so on, the port flops are cleared at edge 3 and the
logic at edge 4, and no transfer completes from edge 4 until the reset has ended. After the reset rises, the
logic leaves reset at the fourth edge and the readies rise one cycle later at the earliest. Each count can be one
edge later when the reset changes close to an edge.

At ``rst_n`` both neighbours must drop every response to a request that the block issued before the reset.
The transaction layer must also discard any posted write burst of which it has taken only part, and the
back-end any descriptor list of which it holds only part (Plinth-MQE interface, Clocks and resets).

Scan
----

The block has full scan with 32 chains, stitched by location in the layout. Chain ``k`` runs from
``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 30 hold the ``clk`` flops (548 or 549 each in the trial layout)
and chain 31 the ``reg_clk`` flops (244), so both clocks must pulse while the chains shift. The kit's scan flop
has only an inverted output, and each flop's inverted output drives the next scan input, so a bit is inverted
once for every flop that it passes. Patterns must be made from the routed netlist, whose chain order the layout
sets. In the RTL ``scan_out`` is driven 0.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - ``func`` frequencies
   * - shift
     - 1
     - 1
     - both at 100 MHz
   * - capture
     - 0
     - 1
     - as the pattern gives

``scan_en`` also drives the test enable of every clock gate, so the gated clocks run while the chains shift.
With ``test_mode`` at 1 the reset synchronizers are bypassed and each reset pin acts directly on its domain at
the next clock edge. The ECO revision adds one flop per lane to the existing chains.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Built by
     - State
   * - SDC, ``func`` and ``shift`` modes
     - kept in the repository's constraints
     - exists
   * - synthesized netlist, before scan
     - ``make synth``
     - exists as a build output, not a hand-off view
   * - routed netlist with scan and clock tree
     - ``make final``
     - not built, detailed routing has not been run
   * - GDS
     - ``make final``
     - not built
   * - SPEF
     - no make target yet
     - not built
   * - LEF abstract
     - no make target yet
     - not built
   * - Liberty timing model
     - no make target yet
     - not built

The constraints read the sign-off command's SDC procedures, which count the port budgets from the mean clock
arrival, so a timing run that reads them needs that installation. The macros' timing views are typical only
(0.7 V, 25 C), so every timing figure of the block that involves a macro is an estimate, and so will be its
Liberty model.

Power
-----

The supply pins are ``VDD`` and ``VSS``, as M9 straps 1.2 um wide at a 32.4 um pitch across the whole block. M8
straps 1.0 um wide at the same pitch lie under them, and M5 and M6 straps at 5.4 um pitch feed the rails and the
macros' M4 supply stripes. The chip grid connects to the M9 pins over the whole block.

The block's static IR drop has not been analysed yet. Its analysis takes the specification's whole limit of 3%
per rail (21 mV at 0.70 V) at the block's M9 pins, with 70.5 mW of macro power at 3 lanes. The chip's own drop
to those pins adds to it, so the chip and the block must share the 3% and the block be analysed again against
its share.

Software rules
--------------

- ``RING_BASE`` is 8 KB aligned (``RING_BASE_LO`` bits ``[12:0]`` read 0). It is written while no request is in
  use, before the first post, and again after ``reg_rst_n`` alone, which returns it to 0.
- The ring holds 1,024 reply descriptors of 8 bytes. The ``p``-th reply since the core reset goes to
  ``RING_BASE + 8 x (p mod 1024)``, and the host must consume each entry before the ring wraps onto it.
- The driver keeps at most 256 reply-free addresses posted and unused, the size of the reply-free cache. Each is
  64-byte aligned with bits ``[63:54]`` at 0, and they are used in the order posted.
- Message IDs are 0 to 1,023. A post for an ID in use is refused, counted in ``REFUSED`` and never replied to. An
  ID is free from the edge at which the beat carrying its reply descriptor is taken.
- A request frame must stay unchanged until its reply, because the block may read it more than once.
- A list holds at most 65,535 descriptors and must not loop, since the block does not detect a loop.
- ``CONTROL[8:0]`` limits the frames that wait for a walk, and its reset value is 128.
- After ``rst_n`` the host posts its reply-free addresses again and reads the ring from index 0. ``CONTROL``
  and ``RING_BASE`` keep their values.
