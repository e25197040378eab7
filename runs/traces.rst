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

The change before these, 0073428, was not meant to be cycle-exact and was not compared with this target,
which did not exist yet. It fixed three faults that the bench had found (a second register acknowledge, a ring
beat inside a reply frame, reply-free addresses lost past 256) and registered the ports. A comparison of the port values of all nine runs of that time against the revision
before it showed the senders' ports matching in every cycle, and a receiver's ready falling one cycle earlier
than before in places, which the interface allows.

The workload case was regenerated in 7c39910, when the interval came to be measured between single-element
requests, so a comparison against a revision before that needs the case file of its own revision.

Not run: a trace of a netlist. The placement changes of the flow do not change the RTL, and the equivalence
check of the placed netlist against the RTL stands for them.
