First placement at 3 and 4 lanes
================================

The first placement ran at 4 lanes on the first complete RTL. It ended at -62.0 ps of worst setup slack at SS
and -115 ps of total, with the walk loop at -1.2 ps. The worst paths started at ``host_wr_ready`` and at
``test_mode``. The repair of that run also used cells that the flow bars. The run was not pursued, because
the choice of 3 lanes (trial synthesis record) made it moot.

The second run placed 3 lanes on the RTL as first committed, with the project's constraints, scan
flops swapped in after the floorplan and 32 chains stitched after global placement. Placement is timed with
ideal clocks, placement parasitics, scan flops, clock gates, 5% OCV, the 10% derate of the SRAM views and 30 ps
of setup uncertainty. It met the -48 ps bound of the trial netlist with room:

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - After the clock tree
     - After global route
   * - setup WNS at SS (ps)
     - +9.0
     - +32.3
     - +37.6
   * - setup TNS at SS (ps)
     - 0
     - 0
     - 0
   * - hold WNS at FF (ps)
     - -0.1 (ideal clocks)
     - +5.6
     - +1.6
   * - walk loop, pool read data to pool address, SS (ps)
     - +68.6
     - +64.1
     - +40.1
   * - chain loop, chain bank to its address, SS (ps)
     - +106.1
     - +121.6
     - +119.8
   * - hold into the pool's address and enable pins, FF (ps)
     - +20.1
     - +19.7
     - +14.6
   * - hold cells
     - 315
     - 4,021
     - 8,029
   * - standard cells
     - 83,501
     - 88,298
     - 92,325

The worst walk-loop path starts at a pool bank's ``rd_out[127]`` (239.8 ps with the derate), passes the
lane's 8:1 read mux, the frame walker's late select and the bank's round-robin grant, and ends at another
bank's ``addr_in``. No hold cell lies on the 200 worst loop paths at any stage, because hold repair keeps the
loop nets free and buffers the short branches instead. After the tree the skew is 19.5 ps, the clock-pin slew
at TT at most 52 ps (against 60) and the port registers lie within 10 ps of the mean arrival.

Global routing left an overflow of 1,021 tracks on 970 gcell edges. The hot spot is the band under the pool
at 111%, where the chain walkers and the pool's read data meet. The layout picture also shows the frame
walkers placed in the west strip, away from the band that the plan gives them. Detailed routing was not
started with overflow left.

Not run: detailed routing, extraction, IR drop and sign-off. The walk loop's margin after global route
(+40.1 ps) is exactly the 40 ps that the ECO needs, before extraction.
