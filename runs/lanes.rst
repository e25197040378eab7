Trial synthesis and the choice of LANES
=======================================

The first synthesis of the complete RTL at ``LANES`` = 8 gave 125,490 standard cells at the SS corner with
every register kept by name. That is over the 110,000 cells that one sign-off level takes on ASAP7 and far
over the 80,000 of the plan. The chain walkers (4,905 cells a lane) and frame walkers (3,526 a lane) make up
most of the growth, followed by landing with its outstanding-read table of 1,024 flops.

The design was synthesized again at 4 and 3 lanes, and once more on the RTL as first committed:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``LANES``
     - Synthesized cells
     - Placed cells
   * - first complete version
     - 8
     - 125,490
     - not placed
   * - first complete version
     - 4
     - 77,647
     - 89,321
   * - first complete version
     - 3
     - 67,933
     - 78,404
   * - as first committed
     - 8
     - 108,798
     - not placed
   * - as first committed
     - 4
     - 77,733
     - about 87,400 (estimate)
   * - as first committed
     - 3
     - 73,368
     - 83,501 (from 74,251 cells of the RTL just before)

The frame walkers grow at 3 lanes in the committed RTL because each lane's queue holds 256 / ``LANES``
frames, rounded up to a power of two, so that the frame throttle can act at any lane count.

Placement adds about 12% (port buffers, the scan enable and reset trees, setup repair). Three lanes come
nearest the planned 80,000 placed cells, so ``LANES`` is 3 and the top's default is 3. The chained-interval
goal is then 1,280 / 12 = 106.7 cycles, and the block holds 27 macros: 8 pool banks, 6 chain-buffer banks,
2 dispatch FIFO banks, 4 tracking banks, the request FIFO, the reply-free cache, the reply-post staging and 4
reply frame banks.

The placed figures come from the runs of the placement record. The estimate for 4 lanes applies the measured
ratio of 1.124 between placed and synthesized cells.
