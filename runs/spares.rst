Spare cells in both bases
=========================

Runs s1 to s9 put spare clusters into the base layouts of both grades (Plinth-MQE specification, Spare
cells) and redid each grade's ECO revision on metal layers only. Each run built both grades to the final
report, except s3 (the fast grade only); the ECO stage ran on s2, s8 and s9. Overflow is the global router's
when detailed routing started, after repair, in tracks over the adjusted capacity. Slacks at global route come
from ``grt_summary.txt``, routed ones from the route check, which times each corner in a session of its own
against that corner's port reference. Run s9 is the layout that ``make signoff`` rebuilds at 7e69974.

Cause and fix, run by run
-------------------------

s1 anchored a cluster at the cell nearest each box's centre, top-level cells included, with the band's
20 um pitch over the whole width of the core. Clusters anchored on port buffers and tie cells fell where no
unit needed them, so s2 anchored on unit cells only.

s2 (76 clusters of 22 cells in the standard grade, 78 in the fast) was the first layout to go through the
metal-only ECO and the logic and layout groups of sign-off. Sign-off accepted the spares::

    PASS  size, structure, crossings, equiv, rtl          (base, logic group)
    PASS  placement, macros, grid, routing, power, ir     (base, layout group)
    PASS  frozen       6 of 6 items passed                 (ECO: ports, pins, pin_order, outline, clock_tree, base_layers)
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 218

The spare check then failed its regions item: 18 clusters stood more than 8 um from their anchors, one
115.4 um, because global placement had left their anchors over a macro's halo, where no row lies, and the
legaliser carried the whole cluster away. From s3 on, only a cell on a row anchors a cluster.

s3 ended the fast grade's global route with 8 tracks of overflow at the odd dispatch FIFO's pin face (x 286 to
289 um, y 127 to 129 um), where 12 clusters of the band's grid stood among the dispatch logic that the
floorplan keeps sparse for the FIFOs' wires. In s4 the band ends at the first macro that reaches into it,
and the dispatch region takes the coarse grid. A first version of that rule looked for a macro wholly inside
the band, found none, and was corrected before the run was judged.

s4 and s5 left overflow at the south row's channel mouths (x 104 to 110 um, y 86 to 90 um) and at the FIFO
face: 6 tracks in the fast grade in s4, and 1 in the standard grade in s5, which also kept clusters out of the
floorplan's soft keep-outs. s6 kept every anchor 4 um from every macro, and the standard grade's route ended
clean; the fast grade kept 1 track at (110.0, 88.4) um.

The review of the plan (Plinth-MQE design review, P1 to P13) came between s6 and s7. s7 took its fixes: 26
cells a cluster, the west strip on the fine grid, the walk-loop margin of 40 ps in both grades, the mapping of
walk-loop cells first and the narrower hold repair of the ECO stage. The fast grade then overflowed by 1 track
in the east column's channel (282.2, 48.5) um, beside a cluster anchored in that 10.8 um channel. s8 raised the
clearance to 6 um, more than half the widest channel, and no cluster stands in a channel since. s9 gave each
clock at least two spare flops, since s8's fast grade had none on ``reg_clk``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Clusters (standard, fast)
     - Overflow standard
     - Overflow fast
     - Setup at global route (ps)
     - Walk loop at global route (ps)
   * - s1
     - 78, 79
     - 1
     - 0
     - +21.4, +34.1
     - +75.1, +47.6
   * - s2
     - 76, 78
     - 0
     - not read
     - +37.6, not read
     - +107.0, not read
   * - s3
     - fast 61
     - not run
     - 8 (M3 2, M5 2, M7 4)
     - not read
     - not read
   * - s4
     - 57, 57
     - 0
     - 6
     - +46.6, +19.5
     - +92.9, +36.2
   * - s5
     - 57, not judged
     - 1
     - not judged
     - +52.0
     - +92.3
   * - s6
     - 57, 57
     - 0
     - 1
     - +29.5, +17.9
     - +99.8, +24.6
   * - s7
     - 64, 65
     - 0
     - 1
     - +63.7, +9.4
     - +83.7, +16.2
   * - s8
     - 63, 63
     - 0
     - 1
     - +46.8, +32.2
     - +104.0, +38.0
   * - s9
     - 63, 63
     - 0
     - 6
     - +40.8, +20.5
     - +91.8, +22.6

Run s9, routed and after the ECO (route check, stage log and spare check):

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard
     - Fast
   * - setup at SS, base (ps)
     - +77.8
     - +28.6
   * - hold at FF and SS, base (ps)
     - +6.1, +13.3
     - +6.1, +10.7
   * - walk loop at SS, base and ECO (ps)
     - +111.5, +98.2
     - +42.2, +36.9
   * - setup at SS, ECO (ps)
     - +74.1
     - +9.9
   * - spares used by the ECO, for hold
     - 41, 0
     - 41, 0
   * - base cells disconnected, pins tied
     - 18, 6
     - 21, 12
   * - nets routed again by the stage
     - 182
     - 177
   * - router violations, base and ECO
     - 0, 0
     - 0, 0
   * - largest distance to a spare, fine and coarse grid (um)
     - 23.9, 77.2
     - 24.1, 77.3
   * - largest distance from a walker cell on the fine grid (um)
     - 23.1
     - 22.9

The ECO used spares of these kinds (``spare_use.tsv`` of the stage), the same kinds and counts as the all-layer
ECO's logic in each grade:

.. list-table::
   :header-rows: 1

   * - Grade
     - Spares used by kind
   * - standard
     - ``AO32x1`` 14, ``AND3x1`` 8, ``AO21x1`` 5, ``AND4x1`` 4, ``OAI22x1`` 3, ``NOR2x1`` 2, ``AO33x2`` 2,
       ``AND2x2`` 2, ``INVx1`` 1
   * - fast
     - ``AO32x1`` 17, ``AND4x1`` 7, ``INVx1`` 5, ``AND3x1`` 4, ``OAI22x1`` 3, ``AO21x1`` 2, ``AND2x2`` 2,
       ``AO332x1`` 1

By region, from the stage's ``spare_regions.txt``, which the ECO's route report prints (its ``band`` stands for
the fine grid, the band and the west strip, and ``core`` for the coarse grid; the unit is that of each
cluster's anchor), the standard ECO took 38 spares on the fine grid, in the clusters of the walkers (lane 2's
frame walker 8, lane 1's chain walker 7, lane 0's two walkers 4 each, lane 2's chain walker 3, lane 1's frame
walker 1), of dispatch (5), landing (3) and the pool (3), and 3 on the coarse grid beside lane 2's chain walker,
and left 1,471. The fast ECO took all 41 on the fine grid: 11 each beside lane 0's frame walker and lane 2's
chain walker, 9 beside lane 0's chain walker, 5 beside lane 1's, 2 each beside lane 1's frame walker and
landing, 1 beside the pool.

The ECO's wiring differs from the base's on 207 nets in the standard grade and 211 in the fast, on M1 to M7
and the vias between them; M8 and M9 are unchanged (``make eco-layers``). Of the changed nets, 31 are new in
each grade, the rest rerouted or removed with the disconnected cells' outputs.

The fast grade against release 1.1
----------------------------------

Run s9's fast base was built from the same synthesized netlist as release 1.1's fast base (run f8 of the Fast
grade run record, ``1_2_yosys.v`` with sha256 4addc8ef... in both) and with the same flow settings, so the spare
cells are its only change. Placement hardly moved. Nine in ten cells of every unit stand within 1.2 um of their
places in run f8, and those of the walkers within 1 um. The clock tree did change. The 61 spare flops on
``clk`` joined its sinks, and the tree builder made 823 leaf buffers, most of them with 25 to 27 sinks, where run
f8 had 962 with 17 to 19 (the clock tree stage's log of each run)::

    run f8   [INFO CTS-0099]  Sinks 18008   [INFO CTS-0100]  Leaf buffers 962   Created 1118 clock buffers.
    run s9   [INFO CTS-0099]  Sinks 18069   [INFO CTS-0100]  Leaf buffers 823   Created 929 clock buffers.

On the new tree both dispatch FIFOs take their clock later and the dispatch's write-data registers
(``u_dispatch/buffer_data``) take theirs earlier, so each write-data bit has 13 to 18 ps more hold to make up at
FF. Hold repair made it up with longer chains, 2.47 hold cells a bit on the odd FIFO's write data in place of
1.23, and split the write data of the two FIFOs, which shared 78 nets in run f8, by buffers in front of the odd
FIFO that drive the even FIFO's pins further south. These cells stand in a clump at the odd FIFO's write-data
pins (x 286.7 um, y 128.4 to 140.7 um) that reaches down past the lower end of the pin column. The strip from
x 286.7 to 300 um and y 115 to 145 um holds 926 cells, 664 of them hold cells, against 547 and 328 in run f8.

The global route shows where the tracks went (``5_1_grt.log``). Its first route ended with 2 tracks over at the
same face. The repair that follows found the FIFO write data worst and added 1,171 hold cells, and the route
after it ended with 6 (the total line of each route's congestion table)::

    Total          8664453       2243674           25.90%             0 /  2 /  2
    [INFO RSZ-0046] Found 931 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -27.189 | -3643.988 | u_dispatch\/u_fifo_even\/u_macro/wd_in[108]
    [INFO RSZ-0032] Inserted 1171 hold buffers.
    Total          8664707       2253994           26.01%             0 /  3 /  6

In run f8 the same repair found 776 ends (the worst on pool bank 1's write data), added 828 hold cells, and took
the route from 1 track to none. Run s9's six edges are vertical (M3 2, M5 3, M7 1) at the lower end of the odd
FIFO's write-data column, and 139 nets cross them (``congestion_post_repair.rpt``). Of these, 53 are FIFO write
data with their hold and split buffers, 40 are even-FIFO read data running north along the face to the dispatch
output, 42 belong to the reply engine (among them write data between the south and north reply frame buffers),
and 4 are others. No spare cell is on any of them. The overflow is a hold-repair effect of the changed tree, not
one of the clusters' area.

The walk loop did not move either. The walker and pool cells on its worst path stand within 1.8 um of their
places in run f8 (one within 3.7 um), with the band clusters ``spare_038`` and ``spare_043`` 2 to 10 um from
them. Its clocks are as before, with 48.1 ps of skew between pool bank 5 and ``g_lane[2].u_frame/same_word[1]``
at SS against 49.2 ps. The loss lies in the data path that the timing repairs built on the new tree. Bank 5's
bit 127 now passes an inverter pair and 25 um of wire along the lower edge of the pool row, and the path has 22
stages in place of 17, so it takes 480.8 ps from the bank's output to the flop in place of 422.8 ps (route
check)::

     1   10.5   11.4  239.8  518.2 v u_pool/g_bank[5].u_sram/u_macro/rd_out[127] (fakeram_256x128)
     1    8.9   21.0   17.2  535.3 ^ rebuffer29623/Y (INVx6_ASAP7_75t_SL)
     3    4.3   13.8   10.9  546.3 v rebuffer29624/Y (INVx5_ASAP7_75t_SL)
                14.1    0.0  999.0 v g_lane[2].u_frame/same_word[1]$_DFFE_PP_/D (SDFHx3_ASAP7_75t_L)
                              30.2   slack (MET)

That branch became the loop's worst, where run f8 had +75.9 ps on it and +57.7 ps on bank 4, its worst. Every
class of the route check but the port outputs lost 16 to 35 ps in the same way (table below), so the loop is not
alone. The ECO then takes about what the all-layer ECO of release 1.1 took. It hangs spares of ``spare_042`` and
``spare_038`` on two nets of that path (``remap28808`` from 2 to 4 loads, ``remap39891`` from 1 to 2), which
costs 20.3 ps on it at the route check. At sign-off the ECO costs 17.7 ps against 21.6 ps in release 1.1, so its
+14.9 ps follows from the base's +32.6 ps.

.. list-table::
   :header-rows: 1

   * - Fast base
     - Run f8 (release 1.1)
     - Run s9 (release 1.2)
   * - spare cells, of them flops on ``clk``
     - 0
     - 1,638, 61
   * - clock buffers, leaf buffers, sinks of most leaves
     - 1,118, 962, 17 to 19
     - 929, 823, 25 to 27
   * - clock at FF, odd and even FIFO, late (ps)
     - 176.4, 171.6
     - 185.1, 185.0
   * - clock at FF, write-data registers, early, median (ps)
     - 144.0
     - 139.7
   * - hold cells on a write-data bit, odd and even FIFO
     - 1.23, 0.98
     - 2.47, 1.57
   * - cells in front of the odd FIFO's write data, of them hold cells
     - 547, 328
     - 926, 664
   * - repair at global route, ends under its margin, hold cells added
     - 776, 828
     - 931, 1,171
   * - overflow before and after that repair (tracks)
     - 1, 0
     - 2, 6
   * - bank 5 to ``same_word[1]`` at SS, skew (ps), data path (ps), stages
     - 49.2, 422.8, 17
     - 48.1, 480.8, 22
   * - route check at SS, setup, walk loop, chain loop, register class (ps)
     - +54.1, +66.6, +131.1, +77.7
     - +28.6, +42.2, +96.4, +54.3
   * - sign-off clock skew (ps)
     - 24.9
     - 34.2
   * - sign-off setup at SS, base and ECO (ps)
     - +55.2, +33.6
     - +32.6, +14.9

The clock arrivals, the skew and the path of run f8 come from its routed database timed again for this record,
one corner a session with the route check's extraction and constraints. Run s9's come from the database and
extraction of its route check, timed the same way. No setting was changed, and both items stay open.

Hold at FF in the standard grade
--------------------------------

The standard base's hold at FF is +4.3 ps at sign-off, in both revisions. The repair on the routed database does
set its port delays with both corners loaded, and that picks one reference register for both
(``u_reply/free_data[89]``), where the FF corner alone picks ``u_dispatch/be_desc_data[7]``. The choice is not the
cause, since it barely moves the port paths. The repair ended at +6.1 ps at the fast corner (``6_1_eco.log``)::

    [INFO FLW-0951] routed: setup 77.8 ps at the slow corner, hold -0.8 ps at the fast corner
    [INFO FLW-0954] round 1: setup 77.8 ps at the slow corner, hold 6.0 ps at the fast corner
    [INFO FLW-0954] round 2: setup 77.8 ps at the slow corner, hold 6.1 ps at the fast corner

The route check, which times FF alone against its own reference, reads the same +6.1 ps, on
``host_cpl_data[108]`` into ``u_landing/input_data[108]`` and on scan links such as
``g_lane[2].u_chain/read_address[18]`` and ``g_lane[2].u_chain/pending[38]``. Timed again both ways on the same
database and extraction, the worst end is +6.1 ps either way, and the host completion inputs differ by 0.1 to 0.2
ps. Scan links and macro inputs carry no port delay, so the reference does not reach them. In the fast grade the
shared reference reads the port inputs 0.5 ps lower than FF alone.

.. list-table::
   :header-rows: 1

   * - Standard base, run s9, at FF
     - Reference register
     - Worst hold (ps)
     - ``input_data[108]`` (ps)
   * - repair on the routed database, both corners
     - not printed
     - +6.1
     - not printed
   * - route check, FF alone
     - not printed
     - +6.1
     - +6.1
   * - timed again, both corners
     - ``u_reply/free_data[89]``
     - +6.1
     - +6.2
   * - timed again, FF alone
     - ``u_dispatch/be_desc_data[7]``
     - +6.1
     - +6.1
   * - sign-off
     - not read
     - +4.3
     - not read

The 1.8 ps lies between the flow's timing and sign-off's own extraction and timing. The flow repairs every end to
its 6 ps margin and no further, so 70 to 110 ends of each base lie within 1 ps of it, and sign-off moves single
ends by several picoseconds either way. Release 1.1's fast base shows the spread, since its sign-off reports were
read and its routed database was timed again at FF in the route check's way. For the ends within 30 ps in the
flow's timing, sign-off's slack less the flow's was as follows.

.. list-table::
   :header-rows: 1

   * - Ends of run f8 at FF
     - Ends
     - Median (ps)
     - Lowest tenth (ps)
     - Lowest (ps)
   * - scan links
     - 17,777
     - -0.24
     - -0.65
     - -5.17
   * - register data
     - 3,411
     - -0.29
     - -1.10
     - -3.81
   * - port inputs
     - 538
     - +0.10
     - -0.68
     - -2.95
   * - macro inputs
     - 781
     - -1.54
     - -3.18
     - -5.64

Sign-off's worst end of run f8, the scan link from ``u_reply/out_queue[2]`` to
``u_intake/accept_frame_index[68]`` at +5.15 ps, reads +6.59 ps in the flow's timing. A spread of this size is
enough to take a 6 ps margin to +5.0 ps in run s9's fast grade and to +4.3 ps in its standard grade. Port delays
set for each corner in the repair would move the port inputs by 0.2 ps at most.

Sign-off's path reports of the release 1.2 runs were not read. The sign-off folders of the build hold the
release 1.1 runs, whose inputs are release 1.0's standard layout and run f8's fast layout (92,661 and 94,184
placed cells), so which end holds the +4.3 ps, and sign-off's own worst setup paths of run s9, are not known
here. The figures of the release 1.2 runs come from runs/signoff.csv and the Sign-off of both grades with spares
run record. Run f8's flow reports are gone, and its figures come from its flow log, its route check summary, its
sign-off reports and the timing of its routed database. No congestion map of the global route was drawn. The
files ``congestion-25.rpt`` and ``congestion_post_repair-25.rpt`` in run s9's reports are older than the run and
were not read.

Open
----

The fast grade's detailed routing starts with 6 tracks of global-route overflow at the odd dispatch FIFO's pin
face (x 285.6 to 291.8 um, y 127.1 to 129.4 um), each edge with free tracks (GRT-9010). The face is the one
that overflowed in s3 and s4 and in the fast grade's first closure (Fast grade run record), and no cluster
stands within 14 um of it. The router ended with no violation. Runs s1 to s9 show that the fast grade's count
moves between 0 and 8 tracks with any change of placement, so it is not closed by these runs.

Walker cells on the coarse grid, in the macro rows' channels where no cluster may stand, are up to 37.2 um
from a spare (standard), beyond the 27 um that the spare check holds on the fine grid. The ECO's cells landed
within the walk loop's margin in both grades (13.3 and 5.3 ps of the 40 ps kept).

Not run here: sign-off timing, DRC, LVS and the testbench on the spare layouts, which the run of
``make signoff`` does (Sign-off of both grades with spares).
