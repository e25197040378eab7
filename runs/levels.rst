Eight-lane derivative, first full pass
======================================

The derivative ``mqe8`` is the engine at 8 lanes in two levels: the top, module ``mqe`` with ``MQE_LANES`` = 8,
and the hardened chain walker ``mqe_chain_walker``, placed 8 times (Plinth-MQE specification, Eight-lane
derivative). This record gives the runs of this first pass, in order, with what each decided. All ran in the
development build at the thread counts that the flow pins (block 4, top 8), while other jobs shared the machine.

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - Design
     - Cells
     - Registers
     - Area (um2), macros included
   * - ``mqe`` at 8 lanes, flat
     - 112,389
     - 25,156
     - 62,642
   * - top at 8 lanes, the block a black box
     - 77,184
     - 16,716
     - 35,632
   * - ``mqe_chain_walker`` alone
     - 4,421
     - 1,055
     - 3,373

The flat count is over the 110,000 cells that one sign-off level takes, which is why the chain walker is hardened.
The outline holds the top's 35,632 um2 and the blocks at their whole footprint (8 x 41.58 x 125.28 um) at 62%
of the core: core 433.458 x 287.55 um, die 437.778 x 291.87 um (aspect 1.500). The top is synthesized against the
fast grade's period since run d8 (below); it then has 76,238 cells with the block's slow model (run d10).

The block
---------

Run b1 placed and routed the block alone with its own budgets: setup +28.9 ps at SS and hold +6.2 ps at FF in
the flow, chain loop +157 ps at global route, no router violation. After the top's wire lengths set its budgets
(reads out 740 ps, elements out 720 ps, reset 450 ps, scan 9.0 ns out and 4.0 ns in shift mode) and it left M6
to the top (run b3, below), its sign-off run gave::

    SIGNOFF PASS mqe_chain_walker: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +22.1 ps at SS, hold +22.0, +11.8 and +5.8 ps at SS, TT and FF, shift setup +816.6 ps, clock
latency 136.9 ps, skew 7.4 ps, IR drop 0.93% (6.5 mV, its share is 1.5%), 13.4 mW on the workload, in 14.5
minutes and 3.4 GB at ``-j 4`` (build/signoff/mqe_chain_walker). The block's bench is the released block's,
where the block stands as lanes 0 to 2 and every run passes.

Placement of the top
--------------------

Each run below is the top placed from its floorplan; slacks are at SS with placement parasitics, from the stage
report (``place_summary.txt``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Walk loop (ps)
   * - d1
     - pool at the west end of the north row
     - -79.2
     - -6,760
     - -50.9
   * - d2
     - pool over the middle of the band, port registers in 12 um strips along the edges
     - -174.8
     - -56,733
     - -143.6
   * - d3, d4
     - inclusive regions for the loop's cells, landing and intake
     - -2,827
     - -10,184,132
     - -940.6
   * - d5
     - no regions, a density cap of 20% in the open corner east of the north row
     - -70.3
     - -7,337
     - -43.4
   * - d6
     - port registers farther than 40 um moved beside their pins
     - -96.6
     - -17,342
     - -71.9
   * - d7
     - outline at 62% of the core, block budgets from d5's wire lengths, no scan port delay in the flow
     - -105.4
     - -6,712
     - -70.3
   * - d8
     - posted-write pins beside the band, top synthesized at 0.833 ns
     - -63.0
     - -3,463
     - -60.6
   * - d9
     - blocks on the M5 and M7 pin grid
     - -108.0
     - -4,350
     - -53.4
   * - d10
     - the block leaves M6 to the top, abstract of grown shapes, pin row opened
     - -30.1
     - -77
     - -2.8
   * - d11
     - setup and slew repair after hold repair without delay cells, scan inputs timed in the flow
     - -27.7
     - -107
     - -7.4
   * - d12
     - the band's edges found from macros within 2.5 um of the core's edge
     - +37.0
     - 0
     - +41.4

Run d2 showed the open corner east of the north row, 92 x 84 um that no macro fills at 8 lanes, drawing the pool's
logic and the walkers 100 um from the western banks. In d3 and d4 the layout tool's legaliser kept every cell
that was not a member out of an inclusive region, so the repair buffers of the regions' own nets stood outside
them and the paths crossed the die (d4 also failed legalisation, DPL-0036, in its first form); regions were
dropped. The port move of d6 found only 176 of the registers, since timing-driven placement had already put
buffer chains between a register and its pin; from d7 the move follows up to 24 buffers and moved 560.

Global route of the top
-----------------------

Run d9 reached global routing. With the blocks' abstracts blocking every layer they use, the band carried all
east-west wires between the rows, as the cut count of the specification had put at 93% of its M4 and M6 tracks
between lanes 4 and 5, and the global route ended with 74,627 tracks of overflow on 52,188 edges, the worst in
the band around x = 200 to 235 um, where the dispatch merge's nets run east. Its slack at global route was
-1,189 ps. In the same run the router found no access to 2,168 of the blocks' pins, which stood off the top's
M5 and M7 tracks; from then on the blocks stand on a 0.192 um grid.

For run d10 the block takes no M6 in its global route, its abstract keeps its own shapes grown by one step in
place of whole layers (M6 is then 2.9% covered, against 100%), and ``scripts/abstract_pin_row.py`` opens the row
of its pins, which the merged shapes had closed (440 and then 160 pins without access in two trial routes). The
top's grid is held off the blocks and their pin edges while it is built. The global route then ended with 537
tracks of overflow on 495 edges, every one with free tracks, and the tightest area in a pool channel at 114% of
what detailed routing can fill.

The released flow's repair after global routing did not converge on this top: it reported the walk loop at
-780 ps on global-route parasitics, and its design repair stayed in its first round over 164,799 nets for 17
minutes before the run was stopped. The derivative's flow therefore routes the top as it stands after the tree,
with no repair after global routing and no rounds on the routed database, until its placement closes.

Routed top and its checks
-------------------------

Run d10 routed the top to GDS with the blocks' GDS merged: 0 router violations, setup -140.3 ps at SS and hold
-8.8 ps at FF on the flow's extraction (``6_1_eco.log``: ``routed: setup -140.3 ps at the slow corner, hold -8.8
ps at the fast corner``), TNS -11,800.8 ps. The flow took 11.5 minutes from the synthesized netlist to GDS at 8
threads, 5 of them in detailed routing.

Flat timing of both levels (``make flat-timing``: run d10's netlist and extraction with those of block run b3
for each of the 8 copies, one corner and mode a session, build/mqe8/flat/flow) gives:

.. list-table::
   :header-rows: 1

   * - Check
     - Mode and corner
     - Slack (ps)
     - Path
   * - setup
     - func, SS
     - -233.6 (TNS -12,320.4)
     - ``scan_in[9]`` to the first scan flop of a block's chain
   * - setup out of a block
     - func, SS
     - -79.5
     - ``g_lane[1].u_chain`` ``out_count[1]`` to ``u_dispatch/be_desc_data[15]`` (``out_valid``, design review L2)
   * - hold
     - func, SS, TT, FF
     - -1.8, -5.4, -8.7
     - ``reg_wdata[28]`` to ``u_regs/wdata_q[28]``
   * - hold into and out of a block
     - func, FF
     - +42.0 and +24.3
     - handoff data into ``pending``, and ``pending`` into intake's scan input

Every block copy has its parasitics, no end point is unconstrained, and the figures stand in signoff/pending
under keys of the project's own. The func constraints give the scan pins 380 ps of port delay, where the
derivative's chains start at the blocks, about 300 um from the scan pins east of them on the south edge; the
flow's constraints give the scan pins none (constraints/mqe8_flow.sdc), so its repair never saw the path. The
chains are to start beside their pins.

The checks of both levels (``make levels-checks``, build/mqe8/checks) pass on runs b3 and d10: the floorplan and
scan rules of the block (11 of 11 items) and of the top (12 of 12: die 437.78 x 291.87 um as configured, 62.5%
at the floorplan, 8 blocks R0 in the south row, 32 chains with the 24 segments), scan shift through all 32
chains with each block copy shifting its own 3 chains (lengths 246 to 1,063), four-state runs of the RTL at 8
lanes (seeds 1 to 3) and of the hierarchical netlist, equivalence of the block's netlist with its RTL and of
the top's netlist with its RTL with the blocks as black boxes (29 boxes), and the port traces of the 8-lane RTL
and the hierarchical netlist on the sustained workload (26,153 transfers identical). Each check fails on its
bad input (``make levels-checks-bad``).

Sign-off of the top
-------------------

The released grades' ``make signoff`` held the machine's memory slot for sign-off runs through this part of
the session, so the top had partial runs only, at ``-j 2`` under a reservation of 12 GB. The first
(build/signoff/mqe8, stopped after 30 minutes in the routing check's first tile) gave::

    PASS  lock         3 of 3 items passed
    FAIL  design       13 of 14 items passed
            fail macros: 1 macros of the RTL are missing from "macros": mqe_chain_walker
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    FAIL  crossings    6 of 7 items passed
            fail reset/rst_n: rst_n reaches g_lane[0].u_chain.reset_n, which is no flip-flop, ... and 3213 more

The design file now lists the block among its macros (``design`` passes, build/signoff/mqe8-design). The second
partial run (build/signoff/mqe8-part, ``--only`` lock, design, macros, levels, corners, parasitics, slack, clocks,
electrical, power, ir and goals) gave::

    PASS  design       14 of 14 items passed
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    PASS  macros       19 of 19 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst load_slew42865/A 0.329 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        30 of 36 items passed
            fail setup/func/SS: -0.21528 ns (at least 0), scan_in[9] to g_lane[1].u_chain/scan_in[0]; 358 of 39300 endpoints miss
            fail setup/func/TT: -0.027238 ns (at least 0), scan_in[11] to g_lane[0].u_chain/scan_in[2]
            fail hold/func/FF: -0.008413 ns (at least 0), reg_wdata[11] to u_regs/wdata_q[11]$_DFF_P_/D
    PASS  corners      11 of 11 items passed
    PASS  clocks       16 of 16 items passed
    ERROR levels       0 of 1 items passed
            macro.report: build/signoff/mqe_chain_walker is empty or is not a file
    ERROR goals        0 of 4 items passed

The clocks check gives port skew 14.9 ps at SS on clk (at most 47.6 ps, 1,264 port registers) and clock pin slew
27.3 ps at TT (at most 60 ps). The macro's report now names the block run's report.json, and the levels check
alone then passes on the block's run (``PASS  levels  1 of 1 items passed``, build/signoff/mqe8-levels). The goals
need the bench's figures, which ``--only`` left out. Power and IR drop could not run, because their activity comes from the gate-level runs that ``--only`` left out,
so the top's IR drop is not measured. Sign-off times the top with the blocks' models and agrees with flat timing
on the worst paths (the scan inputs into the blocks' chains, hold on the register port's write data). The reset
crossing fails because the top's synthesis built the logic reset's test-mode bypass as an OA222 whose consensus
term keeps ``rst_n`` on the path in functional mode; it stands in signoff/pending. The early runs of both levels
on their placed layouts give ``SIGNOFF PARTIAL`` with every check passed (lock, placement and taps, sdc,
constrained, exceptions).

Run d11: buffers after hold repair, scan inputs timed
------------------------------------------------------

Run d10 lost 95.6 ps of setup between placement (-30.1 ps) and the tree (-125.7 ps), and its worst paths then and
after routing ran from the reply unit's address registers, at x = 56 um and y = 262 um beside the host pins, to
the write data of its frame SRAMs in the east column at x = 395 um and y = 37 um, about 565 um of wire
(``cts_setup.rpt``, ``6_finish.rpt``). The repair after the tree had buffered that net partly with the weak delay
cells that hold repair may use: two HB1xp67 cells took 141.8 and 147.7 ps of the routed -140.3 ps path, where a
BUFx2 takes about 45 ps. The repair of the shared hook frees those cells for hold repair and then runs its setup
and slew repairs with them still free; the routed d10 top held 165 of them as slew buffers. With
``DELAY_CELLS_AFTER_HOLD = 0`` (flow/mqe8/config.mk) they are barred again once hold is repaired; the released
grades leave it unset, so their layouts do not change. The same run gives the scan inputs the functional mode's
380 ps of port delay in the flow's constraints, which had given them none, so that repair sees the paths into
the blocks' chains (-215.3 ps at sign-off on d10).

The synthesized netlist is byte for byte d10's. Stage reports (``*_summary.txt``) and the flow's log:

.. list-table::
   :header-rows: 1

   * - Stage
     - d10 setup WNS / TNS (ps)
     - d11 setup WNS / TNS (ps)
     - d11 other
   * - placement
     - -30.1 / -77
     - -27.7 / -107
     - walk loop -7.4 ps
   * - tree
     - -125.7 / -3,955
     - -67.9 / -1,296
     - walk loop -49.1 ps, hold +6.1 ps at FF, 3,128 hold cells
   * - global route
     - -246.6 / -70,438
     - -159.6 / -66,421
     - walk loop -122.6 ps, 511 tracks of overflow on 478 edges, none short of tracks
   * - routed (extracted)
     - -140.3 / -11,801
     - -81.4 / -7,059
     - hold -8.2 ps at FF, 0 router violations

The flow took 13.4 minutes from the synthesized netlist to GDS at 8 threads, on a machine shared with a sign-off
run. Its worst paths after the tree are now the host port's ``host_wr_ready`` into the clock gate of the reply
unit's port registers (-67.9 ps: the gate's clock arrives 181 ps before the registers' mean, from which the port
delay counts) and, routed, the frame SRAMs' read data to the reply unit's port registers by the host pins (-81.4
ps; the SRAM's access takes 240 ps). Both come from the frame SRAMs standing in the east column at 8 lanes,
across the die from the host port that they serve; the next floorplan is to put them by the host pins. After
global routing the blocks' ``out_valid`` paths to the dispatch merge (design review, L2) come first.

Flat timing of run d11 with block run b3 (``make flat-timing``, build/mqe8/flat/flow):

.. list-table::
   :header-rows: 1

   * - Check
     - Mode and corner
     - d10 (ps)
     - d11 (ps)
     - d11 path
   * - setup
     - func, SS
     - -233.6 (TNS -12,320.4)
     - -78.8 (TNS -6,274.6)
     - ``g_lane[1].u_chain`` ``out_count[1]`` to ``u_dispatch/be_desc_data[58]`` (L2)
   * - setup into a block
     - func, SS
     - -233.6
     - -26.9
     - ``scan_in[11]`` to a scan flop of ``g_lane[0].u_chain``
   * - hold
     - func and shift, SS, TT, FF
     - -1.8, -5.4, -8.7
     - +0.2, -4.1, -8.1
     - ``reg_addr[5]`` to ``u_regs/addr_q[5]`` at TT and FF
   * - hold into and out of a block
     - func, FF
     - +42.0 and +24.3
     - +39.1 and +25.8
     - a chain bank's write enable, and ``pending`` into intake's scan input

The top has no hold repair on its routed database yet, so the register port's inputs still miss hold at TT and
FF. The checks of both levels (``make levels-checks``) pass on runs b3 and d11 as on d10: the top's floorplan and
scan rules (62.5% at the floorplan, 65.7% placed, 12,809 of 101,653 cells SLVT, 32 chains with the 24 block
segments), scan shift through all 32 chains, four-state runs of the RTL (seeds 1 to 3) and of the hierarchical
netlist, equivalence of each level's netlist with its RTL, and the port traces of the 8-lane RTL and the
hierarchical netlist (26,153 transfers identical). The sign-off runs of the top named in this record are of run
d10's flow.

Run d12: the band's north edge
------------------------------

The spare grid and the global route's band regions find each macro row's inner edge from the macros within a
reach of the core's edge, 1 um in the released grades. At 8 lanes the north row's macros stand 1.5 to 2.1 um
below the core's top (pool banks at 1.59 um, the stacked queues at 1.49 um, the frame SRAMs at 2.07 um), so in
runs d10 and d11 both took the band up to the core's top: ``band 127.44 to 289.71 um`` with 38 spare clusters in
the placement log, and ``0.15 in 16 band regions from 128.04 to 289.11 um`` in the global route's, the band's M6
reserve reaching over the north row. Run d12 sets ``ROW_EDGE_REACH = 2.5`` for the top; the logs then give
``90 spare clusters, 2340 spare cells; band 127.44 to 204.12 um`` and ``0.15 in 8 band regions from 128.04 to
203.52 um``. The synthesized netlist is again d10's.

.. list-table::
   :header-rows: 1

   * - Stage
     - d11 setup WNS / TNS (ps)
     - d12 setup WNS / TNS (ps)
     - d12 other
   * - placement
     - -27.7 / -107
     - +37.0 / 0
     - walk loop +41.4 ps, hold +0.1 ps at FF
   * - tree
     - -67.9 / -1,296
     - -51.5 / -69
     - walk loop +2.8 ps, hold +6.0 ps at FF, 3,249 hold cells
   * - global route
     - -159.6 / -66,421
     - -165.2 / -57,508
     - walk loop -131.1 ps, 672 tracks of overflow on 628 edges, none short of tracks
   * - routed (extracted)
     - -81.4 / -7,059
     - -75.2 / -4,079
     - hold -8.2 ps at FF, 2 router violations

The flow took 11.6 minutes from the synthesized netlist to GDS. Detailed routing left 2 metal-spacing violations
against the blocks' abstract shapes, on M6 over lane 3's block at (162.28, 123.34) um and on M5 over lane 4's at
(214.22, 117.50) um (``5_route_drc.rpt``); d10 and d11 had none. The worst routed path is now the walk loop, from
pool bank 1's read data to bank 7's address (``6_finish.rpt``), then the blocks' ``out_valid`` into the dispatch
merge; the reply unit's paths across the die stand after them. The global route reads the walk loop 56 ps worse
than the routed extraction.

Flat timing of run d12 with block run b3 (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - Check
     - Mode and corner
     - d12 (ps)
     - Path
   * - setup
     - func, SS
     - -75.1 (TNS -3,604.4)
     - pool bank 1's ``rd_out[127]`` to bank 7's ``addr_in[2]`` (walk loop, design review L1)
   * - setup out of a block
     - func, SS
     - -71.0
     - ``g_lane[0].u_chain`` ``out_count[1]`` to ``u_dispatch/be_desc_data[162]`` (L2)
   * - setup into a block
     - func, SS
     - -4.8
     - ``scan_in[11]`` to a scan flop of ``g_lane[0].u_chain``
   * - hold
     - func and shift, SS, TT, FF
     - +1.9, -2.5, -8.3 (TNS at FF -135.2)
     - ``reg_wdata[28]`` to ``u_regs/wdata_q[28]``
   * - hold into and out of a block
     - func, FF
     - +35.1 and +17.7
     - handoff data into ``pending``, and ``pending`` into intake's scan input
   * - setup in shift
     - SS
     - +179.4
     - ``rst_n`` into a block

The checks of both levels (``make levels-checks``) pass on runs b3 and d12: the top's floorplan and scan rules
(62.5% at the floorplan, 65.7% placed, 11,678 of 102,947 cells SLVT, 32 chains with the 24 block segments), scan
shift through all 32 chains, four-state runs of the RTL (seeds 1 to 3) and of the hierarchical netlist,
equivalence of each level's netlist with its RTL, and the port traces of the 8-lane RTL and the hierarchical
netlist (26,153 transfers identical). runs/layout_mqe8.png is run d12 (``make mqe8-picture``).


Whole sign-off run of the top (run d10's layout)
------------------------------------------------

``make signoff`` in a clean clone of b906cc3 rebuilt both levels with run d10's flow and started the top's whole
sign-off run at 06:06 (build/signoff/mqe8 of that clone, ``-j 8``). It was stopped before its end, after
nearly three hours, in its routing check (runs/memory.rst), so it gave no verdict and no report; the figures
below are read from the logs of the checks that had ended, not from a verdict.

The static IR drop, which the partial runs could not reach, reads 75.38% on VDD (worst 0.172 V at 0.7 V,
average drop 3.67 mV) and 69.42% on VSS (``ir/VDD.log``, ``ir/VSS.log``). The 5,269 VDD pins below 0.68 V all
stand in the three cell rows at y = 128.25, 128.79 and 129.33 um (``ir/VDD.voltage.csv``), that is inside the
2.16 um over the blocks' north edges that the top's grid keeps free of M5 straps for access to the blocks' pins
(``BLOCK_PIN_CLEARANCE``, flow/mqe8/pdn.tcl). Those rows' M1 and M2 rails reach a strap only at the ends of the
south row, about 340 um apart, and the landing, dispatch and read arbiter cells placed on them sit at the end
of that rail. The rest of the die is within 20 mV. The fix is to keep cells out of those rows (a placement
blockage over the clearance), or to join their rails to the grid between the pin groups; it stands for the
next layout of the top, and no run has checked it. Run d12 has the same grid, so it has the same fault.


Run d15: the blocks' layers blocked whole
-----------------------------------------

Runs b5 and d15 build both levels from the RTL of run d14 with the block's abstract changed, at 21fb0a8 in a
clean clone (``make signoff-levels SIGNOFF_ARGS=--record``, exit 0 in 1 hour 30 minutes); the block's flow is
b4's, and its sign-off run passes (28 passed without ``--record``). A whole sign-off run of 07c6788 (d14's flow) found the top's layout wrong over the blocks: 3 shorts
in lvs and markers of M2.S.6, M3.S.6 and M5.S.2 in drc, all inside the blocks'
outlines. The abstract kept the block's own shapes, grown by one step, on every layer, and the top routed M2 to
M5 and M7 in the gaps between them, closer to the block's wires than the deck allows; on M5 and M7 the pin row's
cut also left the 50 nm under each pin, and the block wires that reach above the cut, out of the abstract. From
d15 every layer but M6 is one obstruction over the block, up to the pins' bottom edge on M5 and M7
(``scripts/abstract_pin_row.py``, Plinth-MQE specification, Wires across the rows). A first form that also
blocked the pin row between the pins, each pin in a column widened by the layer's spacing, left 72 pins (9 of
each block) without access in global routing (DRT-0073): the wide pieces at the ends of each pin group need
72 nm under the kit's spacing table, and the column gave 24.

.. list-table::
   :header-rows: 1

   * - Stage
     - d15 setup WNS / TNS (ps)
     - d15 other
   * - placement
     - -124.1 / -7,096
     - walk loop -60.1 ps, hold -12.6 ps at FF
   * - tree
     - -163.3 / -8,891
     - walk loop -65.2 ps, hold +5.9 ps at FF, 3,718 hold cells
   * - global route
     - -182.1 / -29,457
     - walk loop -139.6 ps, 7,958 tracks of overflow on 7,105 edges, all with free tracks, the tightest area at
       (228.0, 205.2) um in the band at 132% of what detailed routing can fill
   * - routed (route check)
     - -105.4 / -5,032.7
     - walk loop -83.6 ps, hold -12.9 ps at FF and +1.1 ps at SS, 0 router violations

The worst path is now the reply unit's frame SRAM read data to the host port's beat registers, across the die
from the east column (at placement from ``u_reply/g_frame[2].u_sram/u_macro`` ``rd_out[22]`` to
``u_reply/port_beat[22]``, 24 buffers). With M2 to M5 and M7 closed over the south row, the layout tool's
estimates and the global route take the wires that crossed it onto M6 or into the band, where d12 had 672 tracks
of overflow. The top still has no repair after global routing.

The top's whole sign-off run with ``--record`` (build/signoff/mqe8 of the clone, ``-j 8``, 52 minutes beside a CI
run; 42 minutes alone in the development build, on the same layout byte for byte) gives::

    SIGNOFF OPEN mqe8 (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, crossings, ir, slack, goals; not applicable: frozen, antenna, rebuilt, faults, record

with lvs (7 of 7), drc (3 of 3, on 264 of the die's 1,320 windows) and routing (6 of 6, in 25 minutes) passing,
equiv and rtl passing with the blocks' scan inputs held at 0 (signoff/mqe8.toml), and open: bench, coverage,
mutants and gatesim (the 3-lane case data), crossings (the reset bypass, ``_5654_``), goals (chained ratio
1.645), slack (setup -122.8 ps at SS, hold -14.1 ps at FF and -3.3 ps at TT) and IR drop (77.165% on VDD,
66.099% on VSS, in the rows under the grid's clearance, as d10's stopped run read). Flat timing of d15 with b5:
setup -105.1 ps at SS, into a block -41.2 ps, out of one -15.8 ps; hold -12.9 ps at FF, -3.2 ps at TT and +1.2 ps
at SS. Once runs/signoff.csv held the record's rows, the same run without ``--record`` in the development build
(build/signoff/mqe8) gave ``SIGNOFF OPEN mqe8 (not signed off): 22 passed`` with the same items open and record
passing. The checks of both levels (``make levels-checks``) pass: scan shift through 32 chains, four-state runs,
equivalence of each level, and the port traces (26,153 transfers identical). runs/layout_mqe8.png is run d15.

Run d15 on the 8-lane cases
---------------------------

The testbench takes its case folder from ``+cases=FOLDER`` (default tests/cases), and from 28a36d0 each run of
the derivative's bench in designs/mqe8.json adds ``+cases=tests/cases/lanes8``, with the twelve files of that
folder as the bench's data. No RTL, constraint or flow file changed, so the layouts are those of run d15: in a clean
clone of 28a36d0, ``make signoff-levels SIGNOFF_ARGS=--record`` rebuilt both levels, and the final DEFs of the block
and the top equal d15's byte for byte, as do those of a CI dry run of 28a36d0 in a clean clone with an empty HOME
(``.ci/run``, exit 0 in 1,497 s; its ``ci-levels`` bench on the 8-lane cases passed 16 of 16 items).

The block's sign-off run with ``--record`` gives ``SIGNOFF PASS mqe_chain_walker: 27 passed`` (record not applicable
with ``--record``), as in run b5. The top's whole sign-off run with ``--record`` (build/signoff/mqe8 of the clone,
``-j 8``) gives::

    SIGNOFF OPEN mqe8 (not signed off): 26 passed; open: crossings, ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - 3-lane cases (run d15 at 21fb0a8)
     - 8-lane cases (28a36d0)
   * - bench
     - open: test=credits 8 checks, test=capacity 17
     - 16 of 16 items, all twelve runs pass
   * - chained interval, ratio
     - 65.819 cycles, 1.645 (open)
     - 39.767 cycles, 0.994
   * - interleaved interval
     - 23.256 cycles
     - 13.324 cycles
   * - unchained interval, idle latency
     - 4, 7
     - 4, 7
   * - coverage
     - open: the bench fails
     - 99.794% of lines (1,451 of 1,454), 99.148% of branches (582 of 587)
   * - mutants
     - open: with no mutant on, test=credits fails
     - 28 of 30 (2 more proved equivalent, 3 set aside), 18 of 20 in control logic
   * - gatesim
     - open: test=credits and test=capacity on both netlists
     - 24 of 24: the twelve runs pass on the synthesized and the final netlist from seed1, seed2, seed3 and all ones

The bench's figures moved in runs/signoff.csv (chained interval, interleaved interval, chained ratio); every other
recorded figure of both levels stayed, among them setup -122.8 ps at SS, hold -14.1 ps at FF and power 262.76 mW.
Slack, IR drop (77.165% on VDD, 66.099% on VSS) and crossings (the reset bypass) fail as their rows in
signoff/pending say; the rows of bench, coverage, mutants, gatesim and the chained goal are gone, since nothing
fails under them. The mutants check's survivors, with the bench passing under each: ``u_pool.bank_grant[2]``
inverted in the setting of ``bank_mask`` (rtl/mqe_pool.sv line 73), stage 1 of ``u_regs.u_reg_running_sync`` stuck
at 1 (the released grades' survivor), ``g_lane[6].u_frame.walk_no_data`` stuck at 0 (rtl/mqe_frame_walker.sv line
271), and bit 2 of the condition of ``g_lane[4].u_chain.context_outstanding[allocate_context] <= pending_good``
stuck at 0 (rtl/mqe_chain_walker.sv line 392). No test was written for them here.

The rest of ``make signoff-levels`` in the same clone gave d15's results again: the block's views against its
layout, flat timing of both levels (56 items passed or pending, 0 failed; setup -105.1 ps at SS, hold -12.9 ps at
FF), and the checks of both levels (route checks with their misses pending, scan shift through 32 chains, four-state
runs, equivalence of each level, port traces with 26,153 transfers identical). The command exited 0 after 5,877 s.
With runs/signoff.csv holding the new figures (47ac858), the top's whole sign-off run again without ``--record``
in the same clone (build/signoff/mqe8-check, ``-j 8``, 3,765 s, partly beside the levels checks) gave
``SIGNOFF OPEN mqe8 (not signed off): 27 passed; open: crossings, ir, slack``, with record passing 22 of 22 items.
