Port traces of the RTL changes
==============================

Each change of the RTL after the first passing bench was run on the sustained workload (``+test=workload
+trace``, seed 1) in the simulator, and its port trace was compared with the trace of the revision before it by
``make trace-compare``, which requires every transfer at every port to be identical, cycle for cycle.

.. list-table::
   :header-rows: 1

   * - Change
     - Against
     - Result
   * - 07328e7, released IDs cleared by index in intake
     - b51b35d
     - 26,158 transfers identical up to cycle 9,425
   * - fb8ba0f, ring descriptors gathered by a loop over constant positions
     - 07328e7
     - 26,158 transfers identical up to cycle 9,425
   * - 048ed91, port flops reset from the synchronizer in every mode
     - ea60f4c (RTL of fb8ba0f)
     - 26,153 transfers identical up to cycle 9,425, on the workload case of 7c39910
   * - c1d7a9a, chain walker's fault drop for ended walks removed, R3 assertions
     - df3870a (RTL of 048ed91)
     - 26,153 transfers identical up to cycle 9,425
   * - 3ed16b5, frame reads spaced where they leave at ``host_rd_``
     - 8e745d0 (RTL of c1d7a9a)
     - 26,153 transfers identical up to cycle 9,425
   * - 6153608, a lane turn for chained frames
     - 8e745d0, with the spacing change in the working tree
     - 26,153 transfers identical up to cycle 9,425; the chained run's 48,124 transfers identical too

The change before these, 0073428, was not meant to be cycle-exact and was not compared with this target,
which did not exist yet. It fixed three faults that the bench had found (a second register acknowledge, a ring
beat inside a reply frame, reply-free addresses lost past 256) and registered the ports. A comparison of the port values of all nine runs of that time against the revision
before it showed the senders' ports matching in every cycle, and a receiver's ready falling one cycle earlier
than before in places, which the interface allows.

The workload case was regenerated in 7c39910, when the interval came to be measured between single-element
requests, so a comparison against a revision before that needs the case file of its own revision.

The lane change alters the pool and interleaved runs: the first difference is a segment read tagged for lane 0
in place of lane 2 (``host_rd_`` tag 0x800 against 0x810), whose lane field the interface leaves to the engine.

The traces of both revisions, RTL and final netlist, are built by ``make traces`` (part of ``make signoff``),
which writes its table to build/traces/traces.rst. Its run on the signed-off layouts is below.
