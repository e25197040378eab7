Runs
====

Each row is one run of the flow at full size. Slacks are at SS for setup and FF for hold, in ps, with the
constraints of the flow mode. Overflow is the global router's, in tracks. A record of each run that decided
something stands beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - ``LANES``
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Standard cells
     - Record
   * - synth-l8
     - first complete version
     - 8
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 125,490
     - lanes.rst
   * - place-l4
     - first complete version
     - 4
     - placement
     - -62.0
     - -115.0
     - -1.4 (ideal clocks)
     - not run
     - not run
     - 89,321
     - place_lanes3.rst
   * - place-l3
     - just before the first commit
     - 3
     - global route
     - +37.6
     - 0
     - +1.6
     - 1,021
     - not run
     - 92,325
     - place_lanes3.rst
