Runs
====

Each row is one run of the flow at full size. Slacks are at SS for setup and FF for hold, in ps, with the
constraints of the flow mode, taken at the last stage named except for the layout trials g1 to n13, whose
slacks are those at global routing. Overflow is the global router's before its repair, in tracks. DRC counts
the router's violations. A record of each run that decided something stands beside this file.

Runs s1 to s9 put spare clusters into both grades' bases on the RTL of release 1.1 and redid the ECO on metal
layers only. Their slacks are at global route, or the route check's where the layout was routed, and their
overflow is the global router's when detailed routing started.

Run s10 rebuilt both grades from the mended RTL after release 1.2, and its slacks and hold are sign-off's
(runs/mends.rst). Run s11 rebuilt both grades after the register port's claim mend, and trials s11a to s11c of
the fast grade led to its flow; their slacks are the ECO stage's timing of the base, or sign-off's where marked
(runs/claim.rst).

Runs b1 and b3 to b5 are of the eight-lane derivative's hardened chain walker, and d1 to d15 of its top at 8 lanes
(runs/levels.rst, runs/mends.rst, runs/claim.rst). The top's slacks are at placement unless marked, with placement parasitics.

Runs f1 to f8 are of the fast grade (0.833 ns). Their overflow is the global router's when detailed routing
started, after repair, and their slacks are sign-off's where a sign-off run judged the layout (f1, f8), the route
check's where the layout was routed, and those at global route where marked.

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
   * - r1
     - c1d7a9a and later, while the RTL changed
     - 3
     - global route: outline fixed, floorplan as committed
     - +83.9
     - 0
     - +4.6
     - 150
     - not routed
     - 92,281
     - closure_congestion.rst
   * - r2
     - as r1
     - 3
     - global route: ``host_wr_`` pins above the south row
     - +81.4
     - 0
     - -6.1
     - 171
     - not routed
     - 91,325
     - closure_congestion.rst
   * - r3
     - as r1
     - 3
     - global route: chain banks faced by bank across lanes, scan-out gates
     - +75.6
     - 0
     - +0.7
     - 157
     - not routed
     - 91,981
     - closure_congestion.rst
   * - r4
     - as r1
     - 3
     - global route: r3 with pool banks paired by parity
     - +39.8
     - 0
     - +3.6
     - 163
     - not routed
     - 91,904
     - closure_congestion.rst
   * - r5
     - as r1
     - 3
     - global route: r3 with a routing reserve of 0.15 on M5 to M7
     - +37.6
     - 0
     - +1.8
     - 73
     - not routed
     - 92,092
     - closure_congestion.rst
   * - r6
     - as r1
     - 3
     - global route: r3 with pool pairing by parity
     - +85.4
     - 0
     - +1.6
     - 236
     - not routed
     - 90,890
     - closure_congestion.rst
   * - r7
     - as r1
     - 3
     - global route: r1 with chain pairing by bank and scan-out gates
     - +38.1
     - 0
     - +5.1
     - 144
     - not routed
     - 91,479
     - closure_congestion.rst
   * - r8
     - as r1
     - 3
     - global route: r1 with scan-out gates (kept)
     - -51.8
     - -312.7
     - +5.1
     - 142
     - not routed
     - 91,817
     - closure_congestion.rst
   * - r9
     - as r1
     - 3
     - global route: reserve 0.05 on M5 to M7, 0.25 outside the macros by regions
     - -39.0
     - -140.1
     - -0.8
     - 5,969
     - not routed
     - 91,956
     - closure_congestion.rst
   * - r10
     - as r1
     - 3
     - global route: M6 reserve 0.05, 0.25 in the band by regions
     - -56.9
     - -378.1
     - +5.1
     - 20
     - not routed
     - 91,779
     - closure_congestion.rst
   * - r11
     - as r1
     - 3
     - global route: r10 with two-cut M5-to-M8 stacks
     - +45.4
     - 0
     - +0.6
     - 3
     - not routed
     - 91,308
     - closure_congestion.rst
   * - r12
     - as r1
     - 3
     - global route: r10 with three-cut stacks
     - +97.4
     - 0
     - +5.1
     - 2
     - not routed
     - 92,244
     - closure_congestion.rst
   * - r13
     - as r1
     - 3
     - global route: r12, whole design routed again after repair
     - +64.6
     - 0
     - +0.1
     - 2
     - not routed
     - 92,244
     - closure_congestion.rst
   * - r14
     - c83610d
     - 3
     - detailed route, ECO repair: r13 on the frozen base RTL
     - +104.1 (extracted)
     - 0
     - +5.0 (extracted)
     - 0
     - 0
     - 92,320
     - closure_congestion.rst
   * - r15
     - c83610d
     - 3
     - global route: r14 with full six-cut via arrays
     - +43.2
     - 0
     - -8.6
     - 11
     - not routed
     - 91,803
     - closure_congestion.rst
   * - r16
     - c83610d
     - 3
     - global route: r14 with four-cut stacks
     - +58.7
     - 0
     - -6.1
     - 0 before repair, 3 after
     - not routed
     - 92,316
     - closure_congestion.rst
   * - r17
     - c83610d
     - 3
     - global route: r14 with a buffer at each scan output
     - +49.8
     - 0
     - -4.2
     - 3 before repair, 5 after
     - not routed
     - 92,041
     - closure_congestion.rst
   * - r18
     - c83610d
     - 3
     - global route: r17 with 100 rounds of rip-up in the route after repair
     - not read
     - not read
     - not read
     - 3 before repair, 5 after
     - not routed
     - not read
     - closure_congestion.rst
   * - signoff-base
     - b5bbc34
     - 3
     - make signoff from a clean checkout: base to GDS, whole sign-off, SIGNOFF PASS
     - +78.4
     - 0
     - +2.6
     - 5
     - 0
     - 92,661 placed
     - closure.rst
   * - signoff-eco
     - b5bbc34
     - 3
     - make signoff: ECO stage on the base of the same run, whole sign-off, SIGNOFF PASS
     - +77.0
     - 0
     - +2.7
     - (ECO, incremental)
     - 0
     - 92,689 placed
     - eco.rst
   * - release-base
     - c1126ad
     - 3
     - release run of the base's sign-off on the layout of signoff-base, SIGNOFF PASS (release 1.0)
     - +78.4
     - 0
     - +2.6
     - 5
     - 0
     - 92,661 placed
     - release.rst
   * - release-eco
     - c1126ad
     - 3
     - release run of the ECO's sign-off on the layout of signoff-eco, SIGNOFF PASS (release 1.0)
     - +77.0
     - 0
     - +2.7
     - (ECO, incremental)
     - 0
     - 92,689 placed
     - release.rst
   * - f1
     - 89a50ca
     - 3
     - fast grade on the standard grade's settings: to GDS, whole sign-off (only record failed)
     - +21.6
     - 0
     - +1.1
     - 10
     - 0
     - 92,596 placed
     - fast_grade.rst
   * - f2a
     - 89a50ca
     - 3
     - global route: two cuts a level in the supply stacks, macro hold margin 5 ps
     - -30.7
     - -30.7
     - -3.5
     - 2
     - not routed
     - 91,871
     - fast_grade.rst
   * - f2b
     - 89a50ca
     - 3
     - global route: f2a with 15% of M6 kept in the band
     - -13.1
     - -17.7
     - -5.7
     - 5
     - not routed
     - 91,821
     - fast_grade.rst
   * - f2c
     - 89a50ca
     - 3
     - global route: one cut a level, macro hold margin 5 ps
     - -63.9
     - -101.2
     - -3.8
     - 2
     - not routed
     - 92,622
     - fast_grade.rst
   * - f2d
     - 89a50ca
     - 3
     - global route: f2a's tree with no M6 reserve outside the band
     - -7.2
     - -7.2
     - -2.9
     - 1
     - not routed
     - 91,830
     - fast_grade.rst
   * - f3a
     - 89a50ca
     - 3
     - route: f2d with a hold margin of 6 ps; stopped before the final report
     - +9.3 (global route)
     - 0
     - -0.3 (global route)
     - 3
     - 0
     - not read
     - fast_grade.rst
   * - f3b
     - 89a50ca
     - 3
     - route: f3a with 15% of M6 kept in the band; stopped before the final report
     - +8.8 (global route)
     - 0
     - +2.4 (global route)
     - 2
     - 0
     - not read
     - fast_grade.rst
   * - f4a
     - 89a50ca
     - 3
     - route: f3b with the FIFO keep-out at 14.04 um; ended in an error before the final report
     - +37.8 (global route)
     - 0
     - -0.2 (global route)
     - 4
     - 0
     - not read
     - fast_grade.rst
   * - f4b
     - 89a50ca
     - 3
     - route: f3b with a density cap of 30% east of the FIFOs; ended in an error before the final report
     - +17.4 (global route)
     - 0
     - -0.5 (global route)
     - 5
     - 0
     - not read
     - fast_grade.rst
   * - f5a
     - 89a50ca
     - 3
     - to GDS: f4a with the band regions one gcell inside the rows' edges
     - +18.7 (global route)
     - 0
     - -2.8 (global route)
     - 2
     - 0
     - 93,309 at global route
     - fast_grade.rst
   * - f5b
     - 89a50ca
     - 3
     - to GDS: f5a with 15% of M6 kept in the band, route check
     - +32.4
     - 0
     - +1.3
     - 0
     - 0
     - 93,673 routed
     - fast_grade.rst
   * - f6a, f6b
     - 89a50ca
     - 3
     - global route: f5b and f5a with a 10% reserve on M5 and M7 over the macros
     - not read
     - not read
     - not read
     - 618, 616
     - not routed
     - not read
     - fast_grade.rst
   * - f7a
     - 89a50ca
     - 3
     - to GDS: f5b with one cut a level
     - +19.3 (global route)
     - 0
     - -4.8 (global route)
     - 2
     - 0
     - 93,407 at global route
     - fast_grade.rst
   * - f7b
     - 89a50ca
     - 3
     - to GDS: f5b with a density cap of 30% east of the FIFOs
     - -61.6 (global route)
     - -69.4
     - -5.1 (global route)
     - 0
     - 0
     - 92,894 at global route
     - fast_grade.rst
   * - f8
     - 4f6a70f
     - 3
     - to GDS: f5b with the port delays set again on the routed tree; sign-off slack, electrical
     - +55.2
     - 0
     - +5.2
     - 0
     - 0
     - 93,683 routed
     - fast_grade.rst
   * - signoff-grade standard
     - 4f6a70f
     - 3
     - make signoff-grade from a clean checkout: standard base to GDS, whole sign-off with --record, SIGNOFF PASS
     - +78.4
     - 0
     - +2.6
     - 5
     - 0
     - 92,661 placed
     - signoff_grades.rst
   * - signoff-grade standard ECO
     - 4f6a70f
     - 3
     - the same run: ECO stage on that base, whole sign-off with --record, SIGNOFF PASS
     - +77.0
     - 0
     - +2.7
     - (ECO, incremental)
     - 0
     - 92,689 placed
     - signoff_grades.rst
   * - signoff-grade fast
     - 4f6a70f
     - 3
     - make signoff-grade GRADE=fast from a clean checkout: fast base to GDS, whole sign-off with --record, SIGNOFF PASS
     - +55.2
     - 0
     - +5.2
     - 0
     - 0
     - 94,184 placed
     - signoff_grades.rst
   * - signoff-grade fast ECO
     - 4f6a70f
     - 3
     - the same run: ECO stage on the fast base, whole sign-off with --record, SIGNOFF PASS
     - +33.6
     - 0
     - +5.2
     - (ECO, incremental)
     - 0
     - 94,221 placed
     - signoff_grades.rst
   * - release-fast
     - 52681ae
     - 3
     - release run of the fast base's sign-off on the layout of signoff-grade fast, SIGNOFF PASS (release 1.1)
     - +55.2
     - 0
     - +5.2
     - 0
     - 0
     - 94,184 placed
     - release.rst
   * - release-fast-eco
     - 52681ae
     - 3
     - release run of the fast ECO's sign-off on the layout of signoff-grade fast ECO, SIGNOFF PASS (release 1.1)
     - +33.6
     - 0
     - +5.2
     - (ECO, incremental)
     - 0
     - 94,221 placed
     - release.rst
   * - release-standard
     - a4b130f
     - 3
     - release run of the standard base's sign-off with the shared configuration, on the layout of release 1.0, SIGNOFF PASS (release 1.1)
     - +78.4
     - 0
     - +2.6
     - 5
     - 0
     - 92,661 placed
     - release.rst
   * - release-standard-eco
     - a4b130f
     - 3
     - release run of the standard ECO's sign-off with the shared configuration, on the layout of release 1.0, SIGNOFF PASS (release 1.1)
     - +77.0
     - 0
     - +2.7
     - (ECO, incremental)
     - 0
     - 92,689 placed
     - release.rst
   * - s1
     - a4b130f
     - 3
     - global route: clusters at any cell, band pitch over the whole width; standard / fast
     - +21.4 / +34.1
     - 0 / 0
     - +2.4 / -4.1
     - 1 / 0
     - not run
     - not counted
     - spares.rst
   * - s2
     - a4b130f
     - 3
     - to GDS and the metal-only ECO: clusters on unit cells; route check of the standard ECO, sign-off logic and layout groups
     - +63.2 (std ECO)
     - 0
     - +6.0
     - 0 / not read
     - 0
     - 76 / 78 clusters
     - spares.rst
   * - s3
     - a4b130f
     - 3
     - global route, fast only: anchors on rows
     - not read
     - not read
     - not read
     - 8
     - not run
     - 61 clusters
     - spares.rst
   * - s4
     - a4b130f
     - 3
     - global route: band ends at the dispatch FIFOs; standard / fast
     - +46.6 / +19.5
     - 0 / 0
     - +0.8 / -2.5
     - 0 / 6
     - not run
     - 57 clusters
     - spares.rst
   * - s5
     - a4b130f
     - 3
     - global route, standard: soft keep-outs kept free
     - +52.0
     - 0
     - +2.6
     - 1
     - not run
     - 57 clusters
     - spares.rst
   * - s6
     - a4b130f
     - 3
     - global route: 4 um from every macro; standard / fast
     - +29.5 / +17.9
     - 0 / 0
     - -0.1 / -2.9
     - 0 / 1
     - not run
     - 57 clusters
     - spares.rst
   * - s7
     - a4b130f
     - 3
     - global route: review fixes (26-cell clusters, west strip fine, 40 ps loop margin); standard / fast
     - +63.7 / +9.4
     - 0 / 0
     - +2.0 / +0.6
     - 0 / 1
     - not run
     - 64 / 65 clusters
     - spares.rst
   * - s8
     - a4b130f
     - 3
     - to GDS and the metal-only ECO: 6 um from every macro; route check, standard / fast
     - +101.6 / +36.6
     - 0 / 0
     - +6.0 / +6.1
     - 0 / 1
     - 0 / 0
     - 63 clusters
     - spares.rst
   * - s9 standard
     - 7e69974
     - 3
     - to GDS and the metal-only ECO: two spare flops a clock at least; route check of base and ECO
     - +77.8 / +74.1 (ECO)
     - 0
     - +6.1 / +6.1
     - 0
     - 0
     - 93,960 core cells, 1,638 of them spares
     - spares.rst
   * - s9 fast
     - 7e69974
     - 3
     - to GDS and the metal-only ECO, as s9 standard
     - +28.6 / +9.9 (ECO)
     - 0
     - +6.1 / +6.1
     - 6 (all edges with free tracks)
     - 0
     - 95,095 core cells, 1,638 of them spares
     - spares.rst
   * - signoff standard with spares
     - 7e69974
     - 3
     - to GDS in make signoff from a clean checkout, both revisions, SIGNOFF PASS (the base's run repeated after the memory limit)
     - +77.4 / +76.1 (ECO)
     - 0
     - +4.3 / +4.3
     - 0
     - 0
     - 94,587 placed, 1,638 of them spares
     - signoff_spares.rst
   * - signoff fast with spares
     - 7e69974
     - 3
     - to GDS in make signoff from a clean checkout, both revisions, SIGNOFF PASS
     - +32.6 / +14.9 (ECO)
     - 0
     - +5.0 / +5.1
     - 6 (all edges with free tracks)
     - 0
     - 95,722 placed, 1,638 of them spares
     - signoff_spares.rst
   * - release 1.2
     - 1a2c11d
     - 3
     - release runs of all four on the layouts of make signoff at 7e69974, SIGNOFF PASS
     - as signoff
     - 0
     - as signoff
     - as signoff
     - 0
     - as signoff
     - release.rst
   * - s10 standard
     - 579cdff
     - 3
     - to GDS and the metal-only ECO from the mended RTL, routed repair keeping 5% of each slew limit; make signoff-grade, whole sign-off with --record of both revisions, SIGNOFF PASS
     - +62.3 / +41.4 (ECO, sign-off)
     - 0
     - +5.2 / +5.3 (sign-off)
     - 0
     - 0
     - 93,588 placed, 1,638 of them spares
     - mends.rst
   * - s10 fast
     - 9a8a9bf
     - 3
     - to GDS and the metal-only ECO from the mended RTL, one spare buffer in front of the patch's taps; make signoff-grade GRADE=fast, whole sign-off with --record of both revisions, SIGNOFF PASS
     - +37.9 / +36.6 (ECO, sign-off)
     - 0
     - +4.7 / +4.7 (sign-off)
     - 1 (all edges with free tracks)
     - 0
     - 94,469 placed, 1,638 of them spares
     - mends.rst
   * - s11 standard
     - 2e0907d
     - 3
     - to GDS and the metal-only ECO after the register port's claim mend, AO331 as AO332 in the ECO stage; make signoff-grade, whole sign-off with --record of both revisions, SIGNOFF PASS
     - +68.3 / +68.3 (ECO, sign-off)
     - 0
     - +4.5 / +4.5 (sign-off)
     - 2 (all edges with free tracks)
     - 0
     - 93,829 placed, 1,638 of them spares
     - claim.rst
   * - s11a fast
     - 51145a8
     - 3
     - to GDS with s10's flow; the ECO stage missed setup by 61.4 ps, and by 9.6 ps with its new rules (stopped)
     - +13.2 (ECO stage's start)
     - 
     - +6.1
     - 
     - 0
     - 
     - claim.rst
   * - s11b fast
     - working tree of 2e0907d
     - 3
     - to GDS with the registers' setup reserve alone; walk loop 37.7 ps, under 40
     - +17.8 (ECO stage's start)
     - 
     - +2.6
     - 
     - 0
     - 
     - claim.rst
   * - s11c fast
     - 2e0907d
     - 3
     - to GDS with both setup reserves; sign-off of the base failed its electrical check (rst_n without a port buffer)
     - +35.0 (ECO stage's start)
     - 
     - +6.1
     - 
     - 0
     - 
     - claim.rst
   * - s11 fast
     - 5da16b8
     - 3
     - to GDS and the metal-only ECO with both setup reserves and the reset pins' nets held; make signoff-grade GRADE=fast, whole sign-off with --record of both revisions, SIGNOFF PASS
     - +36.0 / +26.9 (ECO, sign-off)
     - 0
     - +4.3 / +4.5 (sign-off)
     - 4 (all edges with free tracks)
     - 0
     - 94,400 placed, 1,638 of them spares
     - claim.rst
   * - b1 block
     - b19ca40
     - 8 (block)
     - block routed, own budgets
     - +28.9
     - 0
     - +6.2
     - 0
     - 0
     - 4,461 placed
     - levels.rst
   * - b3 block
     - 57ac3ed
     - 8 (block)
     - block to GDS with the top's budgets and M6 left free, SIGNOFF PASS
     - +22.1 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0
     - 4,301 synthesized
     - levels.rst
   * - d1 top
     - c96b1f3
     - 8
     - placed, pool at the west end of the north row
     - -79.2
     - -6,760
     - -0.1
     -
     -
     -
     - levels.rst
   * - d2 top
     - c96b1f3
     - 8
     - placed, pool over the band's middle, port strips
     - -174.8
     - -56,733
     - -0.1
     -
     -
     -
     - levels.rst
   * - d4 top
     - c96b1f3
     - 8
     - placed with inclusive regions, repair crossed the die
     - -2,827
     - -10,184,132
     - -0.1
     -
     -
     -
     - levels.rst
   * - d5 top
     - c96b1f3
     - 8
     - placed, no regions, density cap in the open corner
     - -70.3
     - -7,337
     - -0.1
     -
     -
     -
     - levels.rst
   * - d8 top
     - c881a01
     - 8
     - placed, top synthesized at 0.833 ns; global route stopped on 2,168 block pins without access
     - -63.0
     - -3,463
     - -0.1
     -
     -
     -
     - levels.rst
   * - d9 top
     - c96b1f3
     - 8
     - global route with the blocks blocking whole layers
     - -1,189 (global route)
     - -3,209,254
     - -33.6
     - 74,627
     -
     -
     - levels.rst
   * - d10 top
     - 57ac3ed
     - 8
     - routed to GDS, no repair after global routing
     - -140.3 (extracted)
     - -11,800.8
     - -8.8
     - 537 (all edges with free tracks)
     - 0
     - 103,584 placed
     - levels.rst
   * - d11 top
     - f7013f2
     - 8
     - setup and slew repair after hold repair without delay cells, scan inputs timed in the flow
     - -81.4 (extracted)
     - -7,059.4
     - -8.2
     - 511 (all edges with free tracks)
     - 0
     - 101,653 placed
     - levels.rst
   * - d12 top
     - a0ca0b0
     - 8
     - the band's edges found from macros within 2.5 um of the core's edge; routed to GDS
     - -75.2 (extracted)
     - -4,079.4
     - -8.2
     - 672 (all edges with free tracks)
     - 2
     - 102,947 placed
     - levels.rst
   * - b4 block
     - 489cca2
     - 8 (block)
     - block to GDS from the mended RTL, flow of b3, SIGNOFF PASS
     - +19.2 (sign-off)
     - 0
     - +6.5 (sign-off)
     - 0
     - 0
     - 4,426 synthesized, 5,661 placed
     - mends.rst
   * - d13 top
     - 489cca2
     - 8
     - top to GDS from the mended RTL, flow of d12; route check, flat timing and a partial sign-off
     - -130.0 (extracted)
     - -25,542.3
     - -3.6
     - 598 (all edges with free tracks)
     - 1
     - 105,910 placed
     - mends.rst
   * - d14 top
     - 51145a8
     - 8
     - top to GDS after the register port's claim mend, flow of d13; route check, flat timing and a partial sign-off
     - -98.4 (extracted)
     - -4,761.2
     - -18.6
     - 510 (all edges with free tracks)
     - 0
     - 105,816 (final cell report); 2,340 spare cells in the layout
     - claim.rst
   * - b5 block
     - 21fb0a8
     - 8 (block)
     - block to GDS, flow of b4, abstract blocked whole on every layer but M6; SIGNOFF PASS
     - +19.2 (sign-off)
     - 0
     - +6.5 (sign-off)
     - 0
     - 0
     - 4,426 synthesized
     - levels.rst
   * - d15 top
     - 21fb0a8
     - 8
     - top to GDS, flow of d14 over the blocks' new abstract; route check, flat timing and a whole sign-off run (OPEN)
     - -105.4 (extracted)
     - -5,032.7
     - -12.9
     - 7,958 (all edges with free tracks)
     - 0
     - 108,403 (final cell report); 2,262 spare cells in the layout
     - levels.rst
   * - d15 top, 8-lane cases
     - 28a36d0
     - 8
     - d15's layouts rebuilt byte for byte; whole sign-off (OPEN: crossings, ir, slack) with the bench on the 8-lane cases
     - -122.8 (sign-off)
     - -5,111 (sign-off)
     - -14.1 (sign-off)
     - 7,958 (as d15)
     - 0
     - 108,403 (final cell report)
     - levels.rst
