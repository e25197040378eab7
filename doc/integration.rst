Plinth-MQE integration notes
============================

Plinth-MQE is delivered as one hard block, ``mqe``, in ASAP7, built with ``LANES`` = 3 (``IDENT`` reads
0x4D51_0003), in two speed grades and two revisions. It abuts the PCIe transaction layer on its west edge and
faces the back-end protocol engines across a channel on its east edge. Its register port, clocks, resets and scan
pins are on the south edge. What the ports carry and the rules of each interface are given in Plinth-MQE
interface, and the block's design in Plinth-MQE specification.

The outline is fixed. The core below is read from the routed database.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 334.04 x 224.14 um, long axis east-west
   * - core
     - 329.616 x 219.51 um, from (2.16, 2.16) to (331.776, 221.67)
   * - signal layers
     - M1 to M7
   * - supply layers
     - M8 and M9, with the block's supply pins on M9
   * - macros
     - 27 (14 ``fakeram_256x128``, 6 ``fakeram7_64x256``, 7 ``fakeram_256x64``)

The block uses every layer up to M9 over its whole area, so no chip signal or supply strap other than the
block's own can cross it.

Revisions
---------

Two revisions of the block ship. They have the same ports, pin positions, outline, macro placement, clock tree
and scan chains, with the same cells in the same places, and each has its own hand-off views (below):

.. list-table::
   :header-rows: 1

   * - Revision
     - Built by
     - Sign-off configuration
     - What differs
   * - base
     - ``make final``, from the RTL and flow scripts of the checkout
     - ``signoff/mqe.toml``
     - An element flagged end of list ends the walk only where the chain offset is 0, and the early-end bit
       (bit 33 of reply frame beat 0, bit 11 of the reply descriptor) is always 0.
   * - ECO
     - ``make eco-layout``: the patch in ``eco/`` on a copy of the RTL, its synthesis, and the ECO stage on the
       base's routed database, on metal layers only (in run s11 of the standard grade, 44 spare cells used, 20
       base cells disconnected, and no cell added, moved, resized or removed)
     - ``signoff/mqe_eco.toml``, with the base's frozen items
     - Such an element ends the walk at any chain offset and sets the sticky early-end bit of that request
       (Plinth-MQE specification, Functional ECO, and Plinth-MQE interface, Replies).

A driver that never builds a frame whose end-of-list element has a nonzero chain offset sees no difference at
the ports: on the sustained workload, which has no such frame, the port traces of both revisions are identical
(runs/traces.rst). Timing figures of both are given where they differ.

Speed grades
------------

Each revision is built in two speed grades, whose targets differ only in the core clock's period. Either grade
drops into the same place in the chip's floorplan: the RTL, the ports, the die, the pin positions and order,
the supply pins and the M8 and M9 mesh are the same, and so are ``reg_clk``, the shift mode and every port
budget.

.. list-table::
   :header-rows: 1

   * - Item
     - Standard grade
     - Fast grade
   * - ``clk`` in ``func`` at SS, 0.63 V, 100 C
     - 0.952 ns (1.05 GHz)
     - 0.833 ns (1.2 GHz)
   * - bound on crossings and the resets' paths
     - 0.952 ns
     - 0.833 ns
   * - built by
     - ``make final``, ``make eco-layout``
     - ``make final GRADE=fast``, ``make eco-layout GRADE=fast``
   * - build folder
     - ``build/``
     - ``build/fast/``
   * - sign-off configurations
     - ``signoff/mqe.toml``, ``signoff/mqe_eco.toml``
     - ``signoff/mqe_fast.toml``, ``signoff/mqe_fast_eco.toml``
   * - flow settings
     - ``flow/config.mk``
     - ``flow/config_fast.mk``, which includes ``flow/config.mk`` and adds a setup reserve for the ECO and the
       walk loop and keeps the reset pins' nets out of its repairs (Plinth-MQE specification, Speed grades)
   * - clock insertion delay at SS, mean of the registers
     - 263.1 ps
     - 258.9 ps
   * - worst hold slack inside the block at FF, base and ECO
     - +2.6 and +2.7 ps
     - +5.2 and +5.2 ps
   * - power on the sustained workload, base
     - 184.3 mW at 1.05 GHz
     - 201.1 mW at 1.2 GHz
   * - static IR drop, base
     - 1.31%
     - 1.69%
   * - SLVT cells, routed base
     - 3.2%
     - 5.5%

The figures come from the sign-off runs of ``make signoff-grade`` at 4f6a70f (runs/signoff_grades.rst), whose
layouts had no spare cells, and whose standard grade still had its own via stacks, keep-out, hold margins,
global-route reserves and port reference. Both grades now share those settings. In run s11 the ECO stage used 44
spare cells of the standard grade's base and 37 of the fast grade's, none of them for hold and none a buffer
(Plinth-MQE specification, Metal-only changes). Inside the block the two
grades are placed, clocked and routed separately, so their cells, wires and trees differ. At the chip level the
grade changes the period that the block's clock must have, the insertion delay that the chip's tree balances
against, and the timing views: each grade has its own Liberty models, SPEF and SDC, and a chip built with one
grade's views must not be timed with the other's. The power grid feeds both from the same M9 pins, and the fast
grade draws more current at its higher clock.

Throughput and latency are the same in cycles of each grade's clock. The testbench's host answers a chain fetch
in 1,280 cycles, as the requirements give the round trip. A host whose round trip is fixed in time takes more
cycles of the faster clock: 1,280 cycles at 0.952 ns are 1,219 ns, which is 1,463 cycles at 0.833 ns, and the
chained interval at 3 lanes then grows from 104.5 to about 121 cycles, above the 106.7 cycles that the
requirements allow. Chained requests are then taken at about the standard grade's rate in time (121 x 0.833 =
101 ns against 104.5 x 0.952 = 99 ns).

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

``rst_n`` and ``reg_rst_n`` are bounded to one core period (0.952 ns, or 0.833 ns in the fast grade) from the
pin to their first flops and have no hold check.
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
     - 1.05 GHz (0.952 ns), or 1.2 GHz (0.833 ns) in the fast grade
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

The block's own hold margin is thin: at the sign-off of release 1.1, before the spare cells, the worst hold slack
inside it at FF was +2.6 ps in the base and +2.7 ps in the ECO revision of the standard grade, and +5.2 ps in
both revisions of the fast grade, on top of the 8 ps uncertainty. The route check of run s11 read +6.1 ps at FF
in the base of each grade, and its sign-off +4.5 ps in the standard base and +4.3 ps in the fast base. Timed flat inside a chip, with the chip's
clock source and parasitics around it, hold inside a block can read a few ps worse than in the block alone.
No flat timing of a chip was run here, so the chip's timing should check the block's internal hold at FF, not
only its ports.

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
With ``test_mode`` at 1 each logic reset bypasses its synchronizer and acts at the next clock edge, while the
port flops keep their synchronized reset and clear at the third edge. The ports carry no traffic while
``test_mode`` is 1. Each ``scan_out`` passes an AND gate with ``test_mode`` and a buffer, so it reads 0 in
functional mode. The ECO revision adds no flop, and its chains are those of the base.

Hand-off views
--------------

The views of each revision are made from its routed database, ``6_final.odb``, and go to
``build/views/<revision>/``, or ``build/fast/views/<revision>/`` with ``GRADE=fast`` (``VIEWS_OUT`` moves
them):

.. code-block:: sh

   make views                                              # base revision, from build/flow
   make views VIEWS_REVISION=eco VIEWS_RESULTS=<results>   # ECO revision, from its results folder
   make views-compare                                      # Liberty views against the layout
   make views-all                                          # both revisions, views and comparison
   make views-all GRADE=fast                               # the same for the fast grade

.. list-table::
   :header-rows: 1

   * - File
     - View
     - How it is made
   * - ``mqe.odb``
     - routed database
     - copy of ``6_final.odb``
   * - ``mqe.gds``
     - GDS
     - copy of ``6_final.gds``, the flow's merge of the block with the cells' and macros' layouts
   * - ``mqe.lef``
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers``: the pins as routed, ``VDD`` and ``VSS`` on M9, and every
       layer from M1 to M9 blocked over the whole die
   * - ``mqe.v``
     - netlist
     - ``write_verilog``, without tap, filler and decap cells
   * - ``mqe_ss.spef``, ``mqe_tt.spef``, ``mqe_ff.spef``
     - parasitics
     - one extraction with the kit's rules. They hold a single, nominal model, so each corner's file carries
       the same nominal RC, as at sign-off.
   * - ``mqe_ss.lib``, ``mqe_tt.lib``, ``mqe_ff.lib``
     - Liberty timing models of the ``func`` mode
     - ``write_timing_model`` on the extracted parasitics, in a session with only that corner's cells, from
       the ``func`` constraints without ``set_driving_cell``, with the inputs of a gate that carry one
       signal timed one by one (``tools/views_timer.tcl``)
   * - ``mqe_func.sdc``, ``mqe_shift.sdc``
     - constraints of each mode
     - ``scripts/write_views_sdc.py`` from ``constraints/mqe_func.sdc`` and ``constraints/mqe_shift.sdc``

Each session of the model writer has one corner loaded, because with several corners a fast view can take the
slow corner's clock to output. The driving cell is left out because the model writer counts it into every
arc (25 ps at the clock pin). By default the layout tool's timer takes the inputs of a gate that carry one
signal as switching together and adds a delay for it, which the sign-off command's timer does not; the
setting in ``tools/views_timer.tcl`` turns that off for the models, so that they follow the timing that the
block was signed off with (runs/views.rst). The scripts are ``flow/views_layout.tcl``, ``flow/views_reference.tcl`` and
``flow/views_liberty.tcl``.

The hand-off SDC stands alone. The generator runs the mode's constraints with every SDC command recorded, and
writes each call out with its values and port lists, below the comments that give its reason. Where the
constraints use the sign-off command's procedure for the mean clock arrival, the SDC names a
``-reference_pin``: the register nearest the mean arrival of its clock at SS, TT and FF together, found by that
procedure on the extracted layout in the comparison's timer (below). The sign-off command picks its register
at one corner at a time, so its port slacks can differ from this SDC's. Read by OpenSTA at SS on the base
layout, each mode's SDC left the same endpoints unconstrained as the constraints did, and its port and hold
slacks lay within 1 ps of theirs.

The models' clock-to-output arcs carry no on-chip variation derate, while their setup and hold arcs already
hold the block's own 5% derates. The chip's timing must therefore apply its 5% cell-delay derate to the
``mqe`` instance, as to any cell, and no derate of checks. The writer leaves out path exceptions given with
``-to``, which in this block are only the bounds and hold exclusions between ``clk`` and ``reg_clk``. Every
port is taken into, or comes from, a flop of its own clock, so no port arc depends on them. The ``shift`` mode
has no model and is timed flat with ``mqe_shift.sdc``.

The SRAM macros have typical views only (0.7 V, 25 C), which stand in at SS and FF with a 10% derate. No port
arc of the models passes through a macro. The following figures involve the macros and are estimates: the
models' ``minimum_period`` of ``clk`` (895.6, 711.3 and 642.2 ps at SS, TT and FF in the base layout, at SS set
by a path into a tracking SRAM), the block's internal setup and hold slack, and every SS or FF figure of a path
into or out of an SRAM.

Comparison of the models with the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command does not judge a flat block's Liberty against its layout, so ``make views-compare`` does.
At each corner the block is timed twice, in the same timer and with the same ``func`` constraints: as its
netlist with the extracted parasitics, and as its Liberty model and abstract inside a wrapper with the same
ports (``flow/views_timing.tcl``, ``scripts/compare_views.py``). Each compared port gets a zero delay to its
clock at the block's clock pin, the clock uncertainty is set to 0, and a 30 ps slew drives every input and
both clock pins. The loads are the constraints' 10 fF, and 20 fF on the ``be_`` outputs. For each edge of each
port the comparison reads the input setup (period less setup slack) and hold (the hold slack negated), or the
late and early clock to output.

The ports compared are ``host_post_valid``, ``host_post_data[0]`` and ``[63]``, ``host_post_ready``,
``host_rd_ready``, ``host_rd_valid``, ``host_rd_req[0]`` and ``[127]``, ``host_cpl_valid``,
``host_cpl_data[0]`` and ``[255]``, ``host_cpl_tag[11]``, ``host_cpl_last``, ``host_cpl_ready``,
``host_wr_ready``, ``host_wr_valid``, ``host_wr_addr[0]``, ``host_wr_data[255]``, ``host_wr_strb[31]``,
``host_wr_last``, ``be_desc_ready``, ``be_desc_valid``, ``be_desc_data[0]`` and ``[255]``, ``be_cpl_valid``,
``be_cpl_data[0]`` and ``[127]``, ``be_cpl_ready``, ``reg_req``, ``reg_write``, ``reg_addr[0]``,
``reg_wdata[31]``, ``reg_ack`` and ``reg_rdata[31]``: 408 figures over the three corners.

A figure fails where view and layout differ by more than 2 ps. Both are timed alike, so only the model's
tables should part them. The bound is a quarter of the 8 ps hold uncertainty, the smallest margin at the
ports, and far below the faults that the comparison must catch: a driving cell counted into every arc
(25 ps), a missing derate (about 20 ps on the outputs at SS) or the slow clock to output in the fast view
(150 ps and more). ``make views-compare-bad`` gives it such a fast view, made by
``tests/cases/views_bad/slow_clock_to_output.py``, and passes only if every output figure of it fails.

Both sides are timed on the timer that ``tools/tools.mk`` names as ``TIMING_TOOL``, OpenSTA, the sign-off
command's timer. The run below (run v2 of runs/views.rst) was made at commit 8b8a85e by ``make views-all`` in
the project's build folder, from the routed layouts of both revisions that the clean build of ``make signoff``
at b5bbc34 gave (``6_final.def`` identical). It lists the largest difference of each interface in the base
revision, view less layout, in ps:

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, SS
     - Setup, TT
     - Setup, FF
     - Hold
     - Output, late
     - Output, early
   * - ``host_post_``
     - +0.26
     - -0.30
     - -0.20
     - +0.34
     - +0.33
     - -0.44
   * - ``host_rd_``
     - +0.28
     - +0.16
     - +0.06
     - -0.13
     - +0.33
     - -0.43
   * - ``host_cpl_``
     - +0.21
     - +0.09
     - +0.02
     - -0.16
     - +0.35
     - -0.42
   * - ``host_wr_``
     - -0.08
     - -0.15
     - -0.12
     - +0.21
     - +0.53
     - -0.93
   * - ``be_desc_``
     - +0.19
     - +0.03
     - +0.02
     - -0.04
     - -0.32
     - -0.47
   * - ``be_cpl_``
     - +0.21
     - +0.05
     - +0.07
     - -0.08
     - +0.25
     - -0.72
   * - ``reg_``
     - +0.20
     - +0.17
     - +0.13
     - -0.25
     - -0.24
     - -0.34

The hold and output columns give the largest difference over the three corners. All 408 figures lie within
the 2 ps bound (``VIEWS PASS: 408 figures within 2 ps``), and so do the ECO revision's, whose largest
differences are within 0.01 ps of the base's. The bad input failed as it must on both revisions, on 64 of 64
output figures.

Before the setting of ``tools/views_timer.tcl`` (run v1), the comparison failed on 4 of the 408 figures, all
the setup of ``host_rd_ready``: the model asked 112.35 ps where the layout needs 107.15 ps (falling input at
SS), 79.45 against 75.75 ps at TT and 62.25 against 59.52 ps at FF. On the worst path from that port, an
``AO33x2_ASAP7_75t_L`` gate takes the same signal on several inputs, and the layout tool's timer added 7.4 ps
for them switching together, where the sign-off timer adds nothing. Two earlier attempts had not found that
cause: models written by OpenSTA fail on 394 of 408 figures, because its model writer leaves the 5% derates
out of the setup and hold arcs and gives single values where the layout tool's models have tables over slew;
and timing both sides on the layout tool's own timer moved the failure to 18 other figures, by up to 2.8 ps.

Not checked here: the SPEF against the sign-off command's own extraction, the abstract's pins against the GDS,
the GDS beyond its copy, and the models at other slews and loads than the ones above.

Power
-----

The supply pins are ``VDD`` and ``VSS``, as M9 straps 1.2 um wide at a 10.8 um pitch across the whole block. M8
straps 0.5 um wide at the same pitch lie under them, and M5 straps at 5.4 um pitch feed the rails and the macros'
M4 supply stripes. The chip grid connects to the M9 pins over the whole block.

The sign-off IR check, with the supply fed at the block's M9 pins, measured 1.31% (9.1 mV at 0.70 V) on the base
layout of b5bbc34, at the sustained workload's power and the specification's 70.5 mW of macro power at 3 lanes. In
the fast grade, whose M5 to M8 via stacks then had two cuts a level where the standard grade's had three, it
measured 1.69% (11.8 mV) at 201.1 mW. Both grades now have two cuts, and these layouts had no spare cells. The
specification's limit of 3% per rail covers the chip's drop to those pins and the block's together, so the chip's
own drop must stay within the remaining share (1.69% with the standard grade, 1.31% with the fast one), or the
block be analysed again against the share that the chip gives it. The macro powers are the specification's, and the
figure is an estimate.

Spare cells and the metal-only revision
---------------------------------------

The base of each grade carries 63 clusters of 26 spare cells over the whole core, 1,638 cells and 171.8 um2 in
all, and the ECO revision is made on them by changes to metal and via shapes alone (Plinth-MQE specification,
Spare cells). Each cell, filler and decap of the base keeps its master and place in the ECO revision. For the
chip this has the following effects.

No pin moves. The ports, pin shapes, pin order and outline are frozen for the ECO, and its sign-off holds them.

The base's abstract stands for both revisions. The ECO's LEF has the same pins, supply pins and outline, and it
could differ from the base's only in routing obstructions on M1 to M7. The abstract blocks each layer from M1 to
M9 over the whole die, so even those are not expected to differ. A chip floorplan and route made with the base's
LEF need no change for the ECO revision. The chip team must refresh the views below when it takes the ECO:

.. list-table::
   :header-rows: 1

   * - View
     - In the ECO revision
   * - ``mqe.gds``
     - changed shapes on M1 to M7 and the vias between them, every other layer as in the base
   * - ``mqe.v``
     - the same instances, with the spares that the change uses and the base cells that it replaces on other nets
   * - ``mqe_ss.lib``, ``mqe_tt.lib``, ``mqe_ff.lib``
     - the ECO's own models
   * - ``mqe_ss.spef``, ``mqe_tt.spef``, ``mqe_ff.spef``
     - the ECO's own parasitics
   * - ``mqe_func.sdc``, ``mqe_shift.sdc``
     - the same constraints, with the reference register found again on the ECO's layout
   * - ``mqe.odb``
     - the ECO's routed database

The ECO's timing models and parasitics are made from its own routed database, and a chip that takes the ECO's
GDS must be timed with them, not with the base's.

A metal-only revision needs new masks only for the block's metal and via layers, at most M1 to M7 and the vias
between them. Every layer below M1, and M8, M9 and the vias V7 and V8, are those of the base. In run s11 the ECO
changed the wiring of 213 nets in the standard grade and 204 in the fast grade, on M1 to M7 and the vias V1
to V6.

The power grid and the supply pins are unchanged. In run s11 the spares of either grade leak 1.44 uW at TT and
14.5 uW at SS. The 63 spare flops hang below no clock gate, and their clock and internal power at TT is
112.3 uW at 1.05 GHz in the standard grade and 132.0 uW at 1.2 GHz in the fast grade, under 0.1% of the block's
power. The IR-drop figures in Power were measured on layouts without spares.

Each spare flop is a link of a scan chain in both revisions, and in capture it takes 0 in the base. The chains
therefore hold one flop more for each cluster than the function's flops alone, 61 more on chains 0 to 30 and 2 more
on chain 31, and patterns must be made from the routed netlist of the revision that is built. The spares' names
begin with ``spare_``, and the outputs of the spare gates are open in the base, so a chip check that reports open
outputs can separate them by that prefix.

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
