Runs
====

Each row is one run of the flow at full size. Slacks are at SS for setup and FF for hold, in ps, with the
constraints of the flow mode, taken at the last stage named except for the layout trials g1 to n13, whose
slacks are those at global routing. Overflow is the global router's before its repair, in tracks. DRC counts
the router's violations. A record of each run that decided something stands beside this file.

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
   * - g1
     - just before the first commit
     - 3
     - global route: chain pairs all in the south row
     - +28.7
     - 0
     - +7.7
     - 2,629
     - not run
     - not recorded
     - route_n14.rst
   * - h1
     - just before the first commit
     - 3
     - global route: hold repair leaves ends that meet the margin
     - +30.6
     - 0
     - +2.6
     - 1,073
     - not run
     - not recorded
     - route_n14.rst
   * - p1
     - just before the first commit
     - 3
     - global route: h1, host_wr, host_free, host_post pins beside the south row
     - +14.8
     - 0
     - -0.4
     - 799
     - not run
     - not recorded
     - route_n14.rst
   * - p2
     - just before the first commit
     - 3
     - global route: p1, descriptors and completions in separate east gaps
     - +10.6
     - 0
     - +4.4
     - 579
     - not run
     - not recorded
     - route_n14.rst
   * - p3
     - just before the first commit
     - 3
     - global route: p2, density cap under the dispatch FIFO
     - +14.5
     - 0
     - +2.7
     - 946
     - not run
     - not recorded
     - route_n14.rst
   * - p4
     - just before the first commit
     - 3
     - global route: p2, descriptors above the FIFO
     - +14.0
     - 0
     - +4.2
     - 1,211
     - not run
     - not recorded
     - route_n14.rst
   * - p5
     - just before the first commit
     - 3
     - global route: p2, odd FIFO turned over
     - +19.0
     - 0
     - +2.1
     - 1,138
     - not run
     - not recorded
     - route_n14.rst
   * - p6
     - just before the first commit
     - 3
     - global route: p2, scan chains stitched after the final global placement
     - +26.0
     - 0
     - +3.6
     - 360
     - not run
     - not recorded
     - route_n14.rst
   * - p7
     - just before the first commit
     - 3
     - global route: p6, east column channel 10.8 um
     - +23.1
     - 0
     - +4.2
     - 364
     - not run
     - not recorded
     - route_n14.rst
   * - p8
     - just before the first commit
     - 3
     - global route: p7, descriptor port split above and below the FIFO
     - +21.2
     - 0
     - +2.2
     - 591
     - not run
     - not recorded
     - route_n14.rst
   * - p9
     - just before the first commit
     - 3
     - global route: p7, dispatch FIFOs stacked on the column's west side
     - +10.9
     - 0
     - +0.9
     - 324
     - not run
     - not recorded
     - route_n14.rst
   * - p10
     - just before the first commit
     - 3
     - global route: p9, M6 straps at 10.8 um
     - +19.3
     - 0
     - +4.4
     - 361
     - not run
     - not recorded
     - route_n14.rst
   * - n1
     - fb8ba0f
     - 3
     - global route: p10 on the new netlist (hold padding still on in make)
     - +91.8
     - 0
     - +5.9
     - 310
     - not run
     - not recorded
     - route_n14.rst
   * - n2
     - fb8ba0f
     - 3
     - global route: n1, density cap 40% in the column's open half
     - +87.1
     - 0
     - +7.6
     - 257
     - not run
     - not recorded
     - route_n14.rst
   * - n3
     - fb8ba0f
     - 3
     - global route: n2, hold padding off in make too
     - +65.4
     - 0
     - +5.0
     - 193
     - not run
     - not recorded
     - route_n14.rst
   * - n4
     - fb8ba0f
     - 3
     - global route: n3, no cells in the slot between the FIFOs
     - +27.5
     - 0
     - +2.0
     - 186
     - not run
     - not recorded
     - route_n14.rst
   * - n5
     - fb8ba0f
     - 3
     - global route: n4, no M6 straps
     - +59.1
     - 0
     - +5.0
     - 138
     - not run
     - not recorded
     - route_n14.rst
   * - n6
     - fb8ba0f
     - 3
     - global route: n5, M8 and M9 at 10.8 um (IR drop 7.0% to 1.8% by estimate)
     - +19.9
     - 0
     - +3.7
     - 305
     - not run
     - not recorded
     - route_n14.rst
   * - n7
     - fb8ba0f
     - 3
     - global route: n6, M8 straps 0.5 um wide (smaller via pads on M6)
     - +89.6
     - 0
     - +5.0
     - 178
     - not run
     - not recorded
     - route_n14.rst
   * - n8
     - fb8ba0f
     - 3
     - detailed route (13 violations): n7, host_wr pins free on the west edge
     - +48.2
     - 0
     - +1.7
     - 109
     - 13
     - not recorded
     - route_n14.rst
   * - n9
     - fb8ba0f
     - 3
     - detailed route: n8, 72 nm between macros, 2.16 um between stacked macros
     - +16.8
     - 0
     - +3.8
     - 310
     - 0
     - not recorded
     - route_n14.rst
   * - n10
     - fb8ba0f
     - 3
     - detailed route: n9, macro clocks two buffers up the tree (dropped: TT clock slew 547 ps)
     - +12.2
     - 0
     - +5.1
     - 170
     - 0
     - not recorded
     - route_n14.rst
   * - n11
     - fb8ba0f
     - 3
     - detailed route: n9, slew repair after hold repair
     - +33.0
     - 0
     - +1.9
     - 306
     - 0
     - not recorded
     - route_n14.rst
   * - n12, n14
     - fb8ba0f
     - 3
     - detailed route: n11, 0.096 um between stacked macros
     - +85.5
     - 0
     - +4.0
     - 162
     - 0
     - not recorded
     - route_n14.rst
   * - n14, final
     - fb8ba0f
     - 3
     - detailed route, ECO repair, GDS
     - +105.3 (extracted)
     - 0
     - +1.0 (extracted)
     - 162
     - 0
     - 92,554
     - route_n14.rst
   * - sign-off
     - fb8ba0f
     - 3
     - whole sign-off of n14
     - +102.1
     - 0
     - +1.6
     - (routed)
     - 0
     - 93,055 placed
     - signoff_full.rst
   * - n15
     - 048ed91
     - 3
     - detailed route, ECO repair, GDS, after the port reset change
     - +56.4 (extracted)
     - 0
     - +3.3 (extracted)
     - 215
     - 0
     - not recorded
     - signoff_full.rst
