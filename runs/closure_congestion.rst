Layout closure of the base: fixed outline, congestion and scan outputs
======================================================================

The outline is now fixed in the flow, every ``scan_out`` is gated by ``test_mode``, and the congestion that the
last layouts took into detailed routing was traced to its nets. Runs r1 to r8 of the run table below fixed the
outline and the scan outputs and found the causes, but left 142 tracks of overflow. Runs r9 to r17 lowered the
global-route reserve over the macros, made the supply via stacks under the M8 straps smaller and routed the
design again after repair. Run r14, on a fresh netlist of the frozen RTL, reached zero overflow and was routed
without a violation. Its supply via stacks raise the flow's own IR drop to 3.14% of VDD, over the 3% limit.

Outline
-------

The flow derived the die from ``CORE_UTILIZATION``, so every netlist gave a slightly different outline: the last
layout (run n15) had a die of 333.957 x 224.089 um (74,836 um2), below the locked range of 74,860 to 74,880 um2.
The flow now sets ``DIE_AREA`` to 334.04 x 224.14 um (74,873 um2, aspect 1.49) and ``CORE_AREA`` to the core of
that last floorplan, (2.16, 2.16) to (331.776, 221.67) um. Against the placed DEF of n15, the 2,040 rows and the
27 macros come out unchanged, and every pin group keeps its stretch of the edge (the east pins move out by
0.083 um with the die's edge). The floorplan check holds die, core and both settings to these figures, fails on
``CORE_UTILIZATION``, ``CORE_ASPECT_RATIO`` or ``CORE_MARGIN``, and reports the starting utilization from the
synthesized netlist: 62.1% (44,915 um2 of cells and macros in a core of 72,354 um2), 65.2% after placement. Its
bad case now has a bad outline in its settings too, and still fails every item.

Congestion
----------

Run r1 is the committed flow with the fixed outline. Its global routing began with 150 tracks of overflow, 147 of
them on M6:

.. code-block:: text

   M6             1360393        574947           42.26%             2 /  0 / 147
   Total          8096952       2184483           26.98%             4 /  0 / 150
   [INFO GRT-9010] 147 gcell edges exceed the adjusted capacity by 150 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (135.7, 130.0) (137.9, 132.2) um: 101% of what detailed routing can fill

Macros block M1 to M4, so M6 is the only horizontal signal layer over the macro rows and the column, and 130 of
the 150 tracks lie over macros. The nets of each hot spot, read from the congestion report and traced to their
pins, show four causes.

- South row, over the chain buffers of lanes 1 and 2 and the tracking table (50 tracks). The chain buffers'
  write data goes to the even or the odd bank of every lane alike, so each bit runs on M6 across the macros from
  lane 1's channel to lane 2's, at the height of its pin. The reply frame buffer's write data, from the reply
  logic in the empty place of the south row's first stacked pair, crosses the whole row to the east column on
  M6 as well.
- Dispatch FIFO stack in the east column (52 tracks), at the FIFO pin face. The pins face east, but the logic
  that writes the FIFOs and feeds the descriptor mux stands at the band's east end, west of the stack. Its
  address, write data and mux inputs cross the FIFOs on M6 and come down on the pin face, where the hold buffers
  of the FIFO inputs stand too. The face, at (290.7, 126.5) um, was the tightest area of n15, r3, r5 and r6, at
  103 to 110% of what detailed routing can fill.
- North row, over pool banks 2 to 5 (23 tracks). The pool's write data goes to all even or all odd banks, so each
  bit runs on M6 across the row between the four channels.
- Band rows under the M8 straps (y = 90.8, 101.6, 112.4 and 134.0 um). These are strap crossings. Each M8 pair
  is joined to every M5 strap by a via stack whose M6 pads cut the M6 tracks under it every 5.4 um, and the rows
  just above the south row's channel mouths and below the pool's take the wires that turn out of the channels.

Runs
----

Each run tests one cause, or two whose hot spots lie apart (r4). The scan-out gates of r3 and later runs add 32
cells at the south edge. Synthesis ran again in r2, r3 and r4, because the RTL changed under the runs, and the
hot spots moved by tens of tracks from one placement to the next, so only changes of a hot spot's own count are
read as effects.

.. list-table::
   :header-rows: 1

   * - Run
     - Change, and the cause it tests
     - Overflow before and after repair (tracks)
     - WNS (ps)
     - Hold (ps)
     - Walk loop (ps)
     - Standard cells
   * - r1
     - outline fixed, floorplan as committed
     - 150, 123
     - +83.9
     - +4.6
     - +115.2
     - 92,281
   * - r2
     - ``host_wr_`` pins above the south row (reply frame data across the south row)
     - 171, 142
     - +81.4
     - -6.1
     - +101.4
     - 91,325
   * - r3
     - r2, chain banks faced by bank across lanes (shared chain write data), scan-out gates
     - 157, 139
     - +75.6
     - +0.7
     - +110.2
     - 91,981
   * - r4
     - r3 with ``host_wr_`` back on the whole west edge, pool banks faced by parity (shared pool write data)
     - 163, 146
     - +39.8
     - +3.6
     - +64.5
     - 91,904
   * - r5
     - r3, global-route reserve of M5 to M7 lowered from 0.25 to 0.15 (M6 reserve over macros)
     - 73, 70
     - +37.6
     - +1.8
     - +85.2
     - 92,092
   * - r6
     - r3, pool banks faced by parity
     - 236, 182
     - +85.4
     - +1.6
     - +96.9
     - 90,890
   * - r7
     - r1, chain banks faced by bank across lanes, scan-out gates
     - 144, 124
     - +38.1
     - +5.1
     - +85.7
     - 91,479
   * - r8
     - r1 and scan-out gates (the settings kept)
     - 142, 125
     - -51.8
     - +5.1
     - +57.2
     - 91,817
   * - r9
     - r8's placement, reserve 0.05 on M5 to M7 with 0.25 in regions over every free rectangle (reserve over the macros)
     - 5,969, 4,532
     - -39.0
     - -0.8
     - +76.2
     - 91,956
   * - r10
     - r8's placement, reserve 0.05 on M6 with 0.25 in band regions between the strap rows (reserve over the macros)
     - 20, 17
     - -56.9
     - +5.1
     - +61.6
     - 91,779
   * - r11
     - r10, M5 to M8 via stacks of at most two cuts a level (M6 cut under the straps)
     - 3, 33
     - +45.4
     - +0.6
     - +54.0
     - 91,308
   * - r12
     - r10, stacks of three cuts a level
     - 2, 14
     - +97.4
     - +5.1
     - +117.7
     - 92,244
   * - r13
     - r12's placement, a whole global route after repair (repair cells at the channel mouths)
     - 2, 3
     - +64.6
     - +0.1
     - +113.7
     - 92,244
   * - r14
     - r13 on a fresh netlist of the frozen RTL (routed)
     - 5, 0
     - +70.5
     - -4.4
     - +117.9
     - 92,320
   * - r15
     - r14 with the full via arrays (IR drop of r14)
     - 11, 16
     - +43.2
     - -8.6
     - +112.3
     - 91,803
   * - r16
     - r14 with stacks of four cuts a level (IR drop of r14)
     - 0, 3
     - +58.7
     - -6.1
     - +87.7
     - 92,316
   * - r17
     - r14 with a buffer between each scan-out gate and its port (sign-off's port buffers)
     - 3, 5
     - +49.8
     - -4.2
     - +67.8
     - 92,041
   * - r18
     - r17 with 100 rounds of rip-up and reroute in the route after repair, for its single-track excesses
     - 3, 5
     - not read
     - not read
     - not read
     - not read

WNS and hold are the flow's figures after global routing and its repair, at SS and FF. TNS was 0 in every run
but r8 (-312.7 ps), r9 (-140.1 ps) and r10 (-378.1 ps). Runs r9 and r10 start from the clock tree of r8, so that
only global routing differs, and r11 to r13 use the netlist of r1 to r8. Its worst path runs in the reply unit from ``gather_block`` to ``cache_stored`` through long
wires (loads of 30 fF), on the same netlist that met timing by 38.1 ps in r7, so it follows the placement.

Facing the chain banks by bank across lanes took the south row's chain tracks from 77 (r2) to 25 (r3), but the
chain walkers then reach two channels each, and their nets ran along the foot of the row instead (62 tracks over
lanes 1 and 2 in r7, against 43 in r1), while the chain loop lost 40 ps. Facing the pool banks by parity took the
north row from 34 tracks to 4 (r4) but cost the walk loop 45 ps, and in r6 the pool's read data then gathered
into a band hot spot of 44 tracks. Moving the ``host_wr_`` pins took the reply data off the south row and put it
on the band rows of the west strip. None of the three gave less overflow in all, so all three were dropped.
Lowering the reserve of M5 to M7 halved the count, but the tightest area rose to 110% of what detailed routing
can fill and 0.9% of the die went above 100%, so it hides the demand rather than removing it, and it was dropped
too.

Reserve over the macros
-----------------------

The router counts capacity in whole tracks of a gcell 0.57 um wide, which holds 9 M6 tracks. The platform's
reserve of 0.25 leaves 6 of them, and any reserve from 0.01 to 0.11 leaves 8. A region adjustment only takes
capacity away, so the reserve over the macros can be lowered only by lowering it for the whole layer and adding
it back in regions elsewhere. Two properties of the router's regions decide how. A region's reserve comes on top
of the tracks that blockages already take, while the layer's reserve takes only what the blockages leave. The
edges that leave a region are cut as well, to 1 track of 9 at the macro edges of r9.

Run r9 put the reserve of 0.25 back on M5 to M7 over every rectangle outside the macros, and the regions' edges
across the rows and at every macro side gave 5,969 tracks. The hook that was kept (run r10) lowers the reserve on
M6 alone to 0.05 and puts 0.25 back in regions that span the whole die width across the band, between the strap
rows. The gcells under an M8 strap stay out of the regions, because the via pads there already take more than
the reserve. On the placement of r8, r10 took the overflow from 142 to 20 tracks and over the macros from 130 to
14. What was left lay at the dispatch FIFO pin face and the pool's channel mouths.

.. code-block:: text

   [INFO FLW-0942] M6 reserve 0.05, and 0.25 in 6 band regions from 86.26 to 137.16 um
   M6             1685607        583360           34.61%             1 /  0 / 20
   [INFO GRT-9010] 20 gcell edges exceed the adjusted capacity by 20 tracks; all have free tracks.

Via stacks under the M8 straps
------------------------------

Each M5 strap met each M8 strap with a stack of six cuts a level, whose M6 pad is 0.046 x 0.454 um and covers
eight M6 tracks. The stacks now keep three cuts a level (``-max_rows 3``), so the pad is 0.214 um tall and
covers four. With the reserve of r10, r11 (two cuts) and r12 (three cuts) reached 3 and 2 tracks before repair.
The flow's drop analysis, run by hand on the globally routed databases (slow corner, placement parasitics),
gave the drops below. Two cuts raised the VSS drop by a third, so three cuts were kept.

.. list-table::
   :header-rows: 1

   * - Stack
     - Run
     - VDD drop
     - VSS drop
   * - six cuts
     - r10
     - 4.29%
     - 3.25%
   * - two cuts
     - r11
     - 4.41%
     - 4.25%
   * - three cuts
     - r12
     - 3.72%
     - 3.29%

That analysis reads higher than the flow's final report, which gives the real test. On the routed r14 the final
report gives 3.14% of VDD and 2.83% of VSS, against 2.51% and 2.35% on the last routed layout with six cuts, so
three cuts break the 3% limit of VDD. Run r15 with six cuts on the same netlist left 11 and 16 tracks, and r16
with four cuts 0 and 3, so the smaller pads are what takes the overflow to zero. Four cuts were not routed, and
their drop was not measured.

Routing after repair
--------------------

Repair after global routing places its hold and slew buffers at the channel mouths, and the incremental route
of their nets left 14 tracks in r12, all at the mouths of pool banks 2 to 5 and at the FIFO pin face. The
repair hook now routes the whole design again after repair, which left 3 tracks on the placement of r12 (r13)
and none on the fresh netlist (r14). It costs about 7 s.

Fresh netlist and detailed routing
----------------------------------

Run r14 synthesized the frozen RTL (revision c83610d), 78,600 cells, and ran the flow to GDS on 8 threads. Its
global routing had 5 tracks before repair, over the chain buffers of lanes 1 and 2, and none after:

.. code-block:: text

   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
   [WARNING GRT-1279] This global route stored no congestion markers. ...
   [INFO GRT-9011] Tightest area (175.6, 42.2) (177.8, 44.5) um: 119% of what detailed routing can fill; 1.4% of the die is above 100%.

Detailed routing ended with no violation. The ECO stage found hold at -4.4 ps at FF on the extracted database,
added 136 hold buffers, routed 266 nets again and ended with no violation. The capacity gained over the macros
is therefore real, since the router filled the areas that the global router put at 119% without a marker.

The reply path that missed setup in r8 (from ``gather_block`` to ``cache_stored``) met in every later
placement, and in r10, on r8's clock tree, the worst path was another path of the reply unit, from
``descriptor_next`` to the enable of the output buffer's clock gate ``u_out_gate`` (-56.9 ps). That gate's clock
arrives about 200 ps before the clock of its 352 flops, so the enable has that much less of the cycle, and its
path ran through 35 fF wires. From r11 on setup met after global routing in every run, no path inside the
reply unit was among the worst, and the cause was not mended.

Placing the dispatch FIFO writers on the pin side was not tried, because r14 left no overflow there. In r15
and r16 the FIFO pin face again held 7 of the 11 tracks, so it is the next cause to remove if the via stacks go
back to six cuts.

Scan outputs
------------

The netlist's four-state reset check failed on the placed netlist of n15 in all 435 ``clk`` cycles:

.. code-block:: text

   unknown control output: ... be_desc_valid 0 be_cpl_ready 0 scan_out XXXXXXXX
   XCHECK FAIL: 435 clk and 0 reg_clk cycles with an unknown control output

Each chain ends on a flop without reset, so ``scan_out`` was unknown in functional mode. Chain stitching now puts an AND gate with ``test_mode`` in front of each
``scan_out``. Chains keep their lengths (579 or 580 flops on ``clk``, 244 on ``reg_clk``) and their order. On r5
the placed-design check found the supply pins of 7 of the 32 gates unconnected, so the stitching step now ends
with ``global_connect``. On the placed netlist of r8 the four-state check passes (``XCHECK PASS``), the shift of
all 32 chains passes (``SCAN PASS: 32 chains``), the bad chains fail as they must (3 and 17 swapped, 9 cut), and
the floorplan check holds every ``scan_out`` to its gate. In the sign-off modes ``check_setup`` is clean,
``scan_out`` is constant in ``func``, and in ``shift`` it is timed with at least +6.8 ns of setup slack and
+93 ps of hold slack at SS (ideal clocks, no parasitics).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Last layout (n15)
     - Outline fixed (r1)
     - Scan gates (r8)
     - Routed (r14)
   * - global-route overflow before and after repair (tracks)
     - 215, 162
     - 150, 123
     - 142, 125
     - 5, 0
   * - setup WNS at SS after global route (ps)
     - +45.6
     - +83.9
     - -51.8
     - +70.5
   * - setup TNS at SS after global route (ps)
     - 0
     - 0
     - -312.7
     - 0
   * - hold WNS at FF after global route (ps)
     - +0.7
     - +4.6
     - +5.1
     - -4.4
   * - router violations (routing, ECO stage)
     - 0
     - not routed
     - not routed
     - 0, 0
   * - setup WNS at SS, routed and extracted (ps)
     - +105.3
     - not routed
     - not routed
     - +104.1
   * - hold WNS at FF, routed and extracted (ps)
     - +1.0
     - not routed
     - not routed
     - +5.0
   * - walk loop at SS, routed and extracted (ps)
     - +124.1
     - not routed
     - not routed
     - +129.9
   * - static IR drop, flow's final report (VDD, VSS)
     - 2.51%, 2.35%
     - not routed
     - not routed
     - 3.14%, 2.83%
   * - standard cells after global route
     - 90,901
     - 92,281
     - 91,817
     - 92,320
   * - utilization, floorplan and placed
     - 62.1%, 65.2%
     - 62.1%, not recorded
     - 62.1%, 65.2%
     - 62.1%, 65.2%

The routed figures of r14 come from the route check on the final database (unrouted nets 0, clock-pin slew at
TT 46.5 ps, port registers within 12.6 ps of the mean arrival). The floorplan check passes all 11 items, the
placed-design checks find nothing, the shift of all 32 chains passes (``SCAN PASS: 32 chains``) and so does the
four-state check of the final netlist (``XCHECK PASS``). On r14 sign-off's slack group passes (36 of 36 items,
setup +107.8 ps and hold +2.3 ps), so do its clock checks (16 of 16), and its IR check reads 1.22% (8.5 mV at
184 mW), against 1.17% on the last layout. Its electrical group fails on one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 447 s
           fail port_buffers: 32 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...

The scan-out gates are added after the flow has buffered the ports, so each gate drives its ``scan_out`` pin
directly. Chain stitching now puts a buffer between each gate and its port. Run r17 tested that on the netlist
of r14, and its new placement left 3 tracks before repair and 5 after, over the chain buffers of lanes 1 and 2
and at the FIFO pin face, so it was not routed. On its placed netlist the floorplan check (every ``scan_out``
gated by ``test_mode``), the placed-design checks, the shift of all 32 chains and the four-state check pass.

Pictures of the overflow at global routing, drawn by OpenROAD's viewer with each edge of the congestion report
as a marker, are runs/congestion_before.png (r1) and runs/congestion_after.png (r14, before repair).

Not done
--------

Detailed routing was run on r14 alone, so the routed layout lacks the scan-out port buffers, and the settings
as they stand (r17) leave 5 tracks after repair. The flow's own IR drop of r14 is over 3% of VDD, while
sign-off's reads 1.22%. Four cuts a level (r16) left 3 tracks after repair and were not routed. Equivalence and
the sign-off groups other than slack, electrical, clocks, power and IR were not run on r14, and its hold margin
at sign-off is only 2.3 ps. The overflow that is left from one
placement to the next (0 to 5 tracks) lies over the south row's chain buffers and at the dispatch FIFO pin
face, where the FIFO writers on the pin side are the next step.

Run r18 left the same five edges as r17, each one track over on one gcell edge: three on M6 at y = 58.1 um in
the south row under an M8 strap (capacity 2, usage 3, reply nets), and two at the dispatch FIFO pin face in the
east column (capacity 27, usage 28). More rounds of rip-up changed nothing, and the setting was taken back. The
layout that the sign-off runs judge has r17's settings, so its detailed routing started with those 5 tracks of
overflow, all within free tracks, against the rule of starting with none. Only r14, without the scan-output
buffers, started with none.
