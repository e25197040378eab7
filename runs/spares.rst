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
