Testbench at eight lanes
========================

The eight-lane derivative is the released block built with ``MQE_LANES`` = 8 (designs/mqe8.json), and its
sign-off configuration is signoff/mqe8.toml. Its RTL is the released RTL with one change. The chain walker no
longer takes a ``LANE`` parameter and passes the address, length and buffer half of each segment read to the
top, which builds the read request and its tag with the lane in tag bits 6:3. The chain walker also has scan
ports, tied off and left unloaded until the layout stitches them. The testbench reads the lane count from
``IDENT`` and accepts 3 to 10 lanes.

Runs at eight lanes
-------------------

The testbench ran at 8 lanes under the sign-off command::

   signoff run signoff/mqe8.toml --only lock,design,bench -j 4 --out build/signoff/mqe8-bench

It ended in ``SIGNOFF FAIL`` with lock and design passed and these lines from the bench group:

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 40 s
           fail run/test=credits: %Error: mqe_tb.sv:353: Assertion failed in mqe_tb.finish_run: 8 checks failed
           fail run/test=capacity: %Error: mqe_tb.sv:353: Assertion failed in mqe_tb.finish_run: 17 checks failed
   figures: bench_lanes=8 bench_unchained_interval=4 bench_chained_interval=65.819 bench_interleaved_interval=23.256 bench_idle_latency=7

The testbench opens tests/cases/NAME.hex whatever the lane count, so this run used the cases of the released
3-lane design. The bench binary that the run built was then run again, with the same arguments, from a
folder outside the checkout whose tests/cases held the 8-lane cases of tests/cases/lanes8. That second run is
not a sign-off run, because the sign-off command cannot point the bench at those cases. The figures in the
table come from the run logs (``FIGURE`` lines). The chained ratio is chained_interval x 4 x 8 / 1,280, as the
goal in signoff/mqe8.limits.toml defines it.

.. list-table::
   :header-rows: 1

   * - Run
     - 3-lane cases (build/signoff/mqe8-bench)
     - 8-lane cases (same binary, tests/cases/lanes8)
   * - workload
     - PASS, unchained_interval 4.000
     - PASS, unchained_interval 4.000
   * - chained
     - PASS, chained_interval 65.819 (ratio 1.645, goal missed)
     - PASS, chained_interval 39.767 (ratio 0.994)
   * - interleaved
     - PASS, interleaved_interval 23.256
     - PASS, interleaved_interval 13.324
   * - credits
     - FAIL, 8 checks
     - PASS, 2 to 4 choices a lane among known ready walks
   * - pool
     - PASS
     - PASS
   * - capacity
     - FAIL, 17 checks, 5 frames waiting
     - PASS, 40 frames waiting, frame reads 16 cycles apart
   * - latency
     - PASS, idle_latency 7
     - PASS, idle_latency 7
   * - registers
     - PASS
     - PASS
   * - errors
     - PASS
     - PASS
   * - flow
     - PASS
     - PASS
   * - resets
     - PASS
     - PASS
   * - mixed
     - PASS
     - PASS

With the 8-lane cases the unchained interval (4.000 against at most 4.0), the chained ratio (0.994 against
at most 1.0) and the idle latency (7 against at most 8 cycles) meet the goals. No target covers the
interleaved figure.

Causes of the misses
--------------------

None of the three misses is an RTL fault, and none needs a bench limit changed. In each the case data is
sized for 3 lanes.

The chained case gives each request 2 frame elements and a segment of 192 / ``LANES`` elements, 64 at 3
lanes and 24 at 8. With the 3-lane case every request sends 66 descriptors, and the back-end port takes one
descriptor a cycle, so no lane count can bring the interval below about 66 cycles. The window of that case
also spans 30 rounds of 12 requests where 8 lanes have 32 walk slots.

The credits case holds four long walks for every walk slot, 4 x ``LANES`` of them. The 3-lane case has 12,
so lanes 4 to 7 got one long walk each, and the bench logged:

.. code-block:: text

   credits: held segments let go at cycle 33645 with long descriptors taken by lane 128 128 128 128 64 64 64 64
   credits: lane 4 started its walks in halves 0 1, 0 choices among known ready walks
   ERROR cycle 34132: bench: lane 4 never chose among walks known to be ready

Every lane failed that way, which gives the 8 checks.

In the capacity case each lane keeps seven frames of the held phase from waiting, six that give their slot
back and one started in its frame walker. The phase had 61 frames, 40 waiting at 3 lanes and only 5 at 8:

.. code-block:: text

   capacity: phase 1, 61 frames landed, 48 gave their slot back, 5 wait at cycle 11375
   ERROR cycle 11375: bench: only 5 frames wait, and the spacing of frame reads needs 32

Below 32 waiting frames the throttle does not space frame reads, so 15 reads closer than 16 cycles and the
31-cycle span of the 16 reads failed too, as the design is specified to behave. That makes 17 checks.

Cases for other lane counts
---------------------------

The reference model has no lane count. It decides each request's descriptors, segment reads and reply, and
those do not depend on the lane that walks the request. The case generator now reads ``LANES`` in four cases
and writes one folder for each lane count that it is given, 3 and 8 by default (``make cases``). The 3-lane
cases stay in tests/cases and are unchanged byte for byte, and the ECO cases are unchanged too. The 8-lane
set in tests/cases/lanes8 has all twelve cases. The eight that do not read ``LANES`` differ from the 3-lane
files only in their first line, which names the command, and the model tests check that they are built the
same at 3 and 8 lanes.

.. list-table::
   :header-rows: 1

   * - Case
     - Sized by ``LANES``
     - 3 lanes
     - 8 lanes
   * - chained
     - segment of 192 / ``LANES`` elements, window in rounds of 4 x ``LANES``
     - 432 posts, window 48 to 408
     - 544 posts, window 128 to 480
   * - interleaved
     - the same segment and rounds, every third request chained
     - 1,008 posts, window 432 to 792
     - 1,824 posts, window 480 to 1,440
   * - credits
     - 4 x ``LANES`` long walks, then 2 x ``LANES`` more
     - 26 posts
     - 56 posts
   * - capacity
     - held phase of 40 + 7 x ``LANES`` frames, the first 4 x ``LANES`` segments long
     - 877 posts
     - 912 posts

The generator refuses ``--eco`` at any lane count but 3, because the ECO's own phases post one walk for each
walk slot of 3 lanes.

The bench cannot use tests/cases/lanes8 without a change. It needs to take its case folder from a plusarg
(for example ``+cases=tests/cases/lanes8``, with tests/cases as the default) or to choose it from the lane
count in ``IDENT`` before it loads the case. The derivative's design file would then list the 8-lane cases
as its data.

Port traces
-----------

The RTL of 47681ca and the changed RTL of the working tree were each run in the simulator with the testbench
(``+test=NAME +trace``, seed 1, clock period 0.952 ns), and their traces were compared by
scripts/compare_traces.py. The command is the RTL part of ``make traces``. The netlist part needs routed
databases of both revisions and was not run. The sustained workload has no chained request, so it never
issues a chain walker's read, and the runs with segment reads were compared too. At 8 lanes the 47681ca RTL
ran with its ``LANES`` default set to 8 in a copy, and the changed RTL with ``MQE_LANES`` = 8. Every run passed
the bench.

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - Case
     - Transfers
     - 47681ca against changed RTL
   * - workload
     - 3
     - tests/cases
     - 26,153
     - identical up to cycle 9,425
   * - chained
     - 3
     - tests/cases
     - 48,059
     - identical up to cycle 47,445
   * - interleaved
     - 3
     - tests/cases
     - 46,162
     - identical up to cycle 37,537
   * - credits
     - 3
     - tests/cases
     - 1,881
     - identical up to cycle 3,994
   * - flow
     - 3
     - tests/cases
     - 19,297
     - identical up to cycle 6,213
   * - errors
     - 3
     - tests/cases
     - 900
     - identical up to cycle 1,087
   * - mixed
     - 3
     - tests/cases
     - 27,714
     - identical up to cycle 14,927
   * - workload
     - 8
     - tests/cases/lanes8
     - 26,153
     - identical up to cycle 9,425
   * - chained
     - 8
     - tests/cases/lanes8
     - 27,556
     - identical up to cycle 23,907
   * - interleaved
     - 8
     - tests/cases/lanes8
     - 46,298
     - identical up to cycle 26,531
   * - credits
     - 8
     - tests/cases/lanes8
     - 4,401
     - identical up to cycle 5,801
   * - flow
     - 8
     - tests/cases/lanes8
     - 19,290
     - identical up to cycle 4,713
   * - errors
     - 8
     - tests/cases/lanes8
     - 902
     - identical up to cycle 1,087
   * - mixed
     - 8
     - tests/cases/lanes8
     - 27,393
     - identical up to cycle 7,953

The cycle is that of the last traced transfer, in reg_clk cycles where that transfer is a register access. The
8-lane chained run reads 68 segments in each of lanes 0 to 7, each tagged with its lane by the top.

Not run
-------

- The checks of signoff/mqe8.toml after the bench (coverage, mutants, netlist, timing, layout and goals). The
  goal ratios above were computed from the limits file's formula.
- The 8-lane cases under the sign-off command, which the bench cannot select.
- The released 3-lane bench (signoff/mqe.toml) on the changed RTL. Only the traces above cover it.
- The netlist part of ``make traces``, and any trace of the eight-lane netlist.
- ECO cases at 8 lanes.

Later runs
----------

The testbench now takes its case folder from ``+cases=FOLDER``, and the derivative's bench runs on
tests/cases/lanes8 at sign-off: see Run d15 on the 8-lane cases in runs/levels.rst.
