Rebuild after the RTL mends
===========================

Two faults of the RTL of release 1.2 were mended: the chain walker could overwrite a new walk's segment read
before the read arbiter took it, and the register port could change a held crossing value while the other clock
domain took it. Every layout was built again from the mended RTL: run s10 of both grades' bases and metal-only
ECO revisions, run b4 of the hardened chain walker and run d13 of the eight-lane top. The flows are those of run
s9 and of runs b3 and d12, except for three changes that the new layouts needed, given below.

Faults and their tests
----------------------

Chain walker. A walk that took a slot loaded its segment read into the chain walker's read register in the cycle
in which the walk in progress requested its chain element from the chain buffer. That element's segment read was
loaded a cycle later over the first, before the arbiter had taken it, so the first request never completed and
its buffer half stayed busy. A walk now takes no slot in a cycle in which a chain element can be requested,
found from registers alone so that the chain loop's late select stays off the allocation. The assertion
``a_read_held`` holds a segment read in the register until it is taken.

Register port. A core reset cleared the counter acknowledge while the synchronized request was still high, so the
held count was loaded again in reset while the register side could take it. It is now loaded only out of reset
(assertion ``a_counter_hold_steady``). The ``CONTROL`` and ``RING_BASE`` copy had three faults of the same kind:
a register reset cleared it while the core took it, a register reset that forced the toggle back to 0 made busy
compare against a stale acknowledge, and a toggle change at the core's last edge in reset left the copy untaken
for good. The register reset now clears the copy only while busy is low and returns the toggle to 0 only while
the core is in reset, and the core takes the copy at its first edge out of reset from a flag set in reset, or
keeps its own reset values while the register side is in reset too (assertion ``a_shadow_steady``).

The mixed run's case now opens with 96 two-segment walks whose chain elements follow their first element, so
that their first segments land together under ``host_rd_ready`` back-pressure. On the RTL before the mends, with
these cases and the simulator at 3 lanes:

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mends
     - After
   * - ``+test=mixed``
     - ``a_read_held`` fails in lane 2 (halves 7 and 5); watchdog at cycle 100,000 with requests in use
     - pass, 83,466 cycles
   * - ``+test=resets``
     - ``a_counter_hold_steady`` fails twice, ``a_shadow_steady`` once (both resets together, the copy cleared
       one ``clk`` cycle before the core took it as it left its reset)
     - pass

At 8 lanes the mixed case passes on the RTL before the mends too, with up to 512 such walks, so it does not show
the chain walker's fault there. The port traces of the sustained workload are identical before and after the
mends (``make trace-compare TRACE_BASE=1605068``: 26,153 transfers).

Left open by reasoning, and not seen in a run: in a core reset the core forms its claim from two synchronized
levels, which can arrive a ``clk`` cycle apart and make the claim pulse, and the register side can then change the
copy as the core leaves reset. The take on the following toggle change corrects the core's copy about 3 ``clk``
cycles later, before any request exists. A register reset that starts less than three ``clk`` edges before the
core leaves its own reset lets the core take the copy that the register reset has not cleared yet, so the core
holds the old ``CONTROL`` and ``RING_BASE`` until the cleared copy comes, a few ``reg_clk`` cycles later; the
bench's run of both resets together takes this path.

Flow changes
------------

- ECO stage, masters the spares lack. Synthesis of the patched RTL now maps two cones to masters that no cluster
  holds (``OAI21x1`` in the standard grade's lane 2 chain walker, SLVT ``AO21x1``, ``AO22x1`` and ``NOR2x1`` in
  the fast grade), and the stage stopped with ``no free spare ... left``. Such a cell now takes the LVT spare of
  its kind, or ``OAI22x1`` with ``B2`` tied low.
- ECO stage, taps far from their driver. The fast grade's patch tapped a NAND3x1 of the pool's read path
  (``net25485``) from two spares of lane 0's frame walker, whose wire loaded it to 12.3 fF, and pool bank 2 to
  ``g_lane[2].u_frame/data_end_if_flag`` missed by 8.0 ps. A base driver that misses setup after the patch now
  gets the free spare buffer nearest it in front of the spares' pins::

      6_0_patched: setup -8.0 ps at the slow corner, hold 6.1 ps at the fast corner, walk loop 9.5 ps
      2 spare pins on net25485 move behind spare_043_BUFx2_1, driver slack -8.0 ps
      6_0_setup_1: setup 25.8 ps at the slow corner, hold 6.1 ps at the fast corner, walk loop 42.0 ps

- Routed repair, slew. The first sign-off of the standard base failed one pin of the electrical check
  (``rebuffer22988/Y`` 0.3244 ns against 0.32 ns at SS), which the flow's extraction read at 312.9 ps. The
  routed repair now runs a round while the worst slew slack is below 5% of its limit (``ROUTED_SLEW_MARGIN``).
  The fast base's worst slew slack was at least 24 ps, so it takes no round and is the layout that was signed
  off.

Results
-------

Run s10 is ``make signoff-grade`` of each grade in a clean clone, the standard grade at 579cdff and the fast grade
at 9a8a9bf, each sign-off run with ``--record`` (runs/signoff.csv). The CI run of 691a613 in a clean clone rebuilt
the final DEFs of both bases, of the standard ECO revision and of both derivative levels byte for byte (CI does not
build the fast ECO revision; the GDS files were not compared), and so did the CI run of 2e70847. Run s9's figures
are those of its sign-off in ``make signoff`` at 7e69974 (runs/signoff_spares.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard s9
     - Standard s10
     - Fast s9
     - Fast s10
   * - sign-off verdict, base and ECO
     - PASS, PASS
     - PASS (28 passed), PASS (29 passed)
     - PASS, PASS
     - PASS (28 passed), PASS (29 passed)
   * - setup at SS, base and ECO (ps)
     - +77.4, +76.1
     - +62.3, +41.4
     - +32.6, +14.9
     - +37.9, +36.6
   * - hold at FF, base and ECO (ps)
     - +4.3, +4.3
     - +5.2, +5.3
     - +5.0, +5.1
     - +4.7, +4.7
   * - walk loop at SS, base and ECO (ps, route check)
     - +111.5, +98.2
     - +83.2, +54.1
     - +42.2, +36.9
     - +58.5, +42.0
   * - spares used by the ECO, buffers among them
     - 41, 0
     - 38, 0
     - 41, 0
     - 45, 1
   * - base cells disconnected, pins tied
     - 18, 6
     - 20, 8
     - 21, 12
     - 22, 15
   * - SLVT cells (final cell report)
     - 2,921 of 93,960
     - 2,288 of 92,961
     - 7,963 of 95,095
     - 8,194 of 93,842
   * - static IR drop, power on the workload
     - 1.55%, 184.8 mW
     - 1.55%, 184.1 mW
     - 1.69%, 201.7 mW
     - 1.76%, 200.2 mW
   * - mutants caught, of them control
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20

The routed repair of the standard base took one round for hold and slew (302 nets routed again; setup 62.6 ps,
hold 6.1 ps at FF, worst slew slack 21.3 ps against 7.1 ps before), and the fast base took none. Every own check of
the four layouts passed: route check, floorplan and scan rules, spare check, scan shift, four-state RTL and netlist,
equivalence of each final netlist with its RTL, ECO layers and port traces. The hand-off views of all four
(``make views-all`` of each grade) hold 408 of 408 figures within 2 ps, the largest 0.65 ps in the standard grade
and 0.61 ps in the fast grade.

The one survivor of the mutants check, stage 1 of ``u_regs.u_reg_running_sync`` stuck at 1, makes the core take
the held copy on leaving every reset. In the bench's reset orders it changes no port, and the mutants check runs
the bench on the RTL without its assertions. The register port's own bench (``make regs-check``) fails on it
(``after a register reset from 8 edges into a core reset the core holds CONTROL 1ff``), and the full bench fails
through ``a_retake_running`` with that mutant written into the RTL.

The derivative (runs b4 and d13, the flows of b3 and d12 at 489cca2):

.. list-table::
   :header-rows: 1

   * - Figure
     - d12 / b3
     - d13 / b4
   * - top at placement: setup, walk loop (ps)
     - +37.0, +41.4
     - +50.3, +53.6
   * - top after the tree, at global route (ps)
     - -51.5, -165.2
     - -55.0, -216.6
   * - top routed, route check at SS and FF (ps)
     - -75.2, -8.2
     - -130.0, -3.6
   * - router violations of the top
     - 2
     - 1
   * - flat timing: setup at SS, hold at FF (ps)
     - -75.1, -8.3
     - -118.1, -3.7
   * - partial sign-off of the top: setup at SS, hold at FF (ps)
     - -215.3, -8.4 (d10)
     - -116.7, -5.9
   * - block sign-off: setup at SS, hold at FF (ps)
     - +22.1, +5.8
     - +19.2, +6.5

The top's worst path moved from the walk loop (now -0.4 ps) to the blocks' ``out_valid`` into the dispatch merge,
which no stage of its flow repairs after global routing. The partial sign-off ran ``--only`` lock, design, bench,
size, structure, placement, grid, crossings, macros, levels, corners, parasitics, slack, clocks, electrical and
goals. Its electrical check now passes, so its pending row is gone. Power, IR drop, DRC and the routing check of
the top were not run on d13.

The sign-off runs under ``scripts/memory_slot.py`` (``build/signoff/memory_runs.txt`` of each clone) took 22 to 28
minutes each at ``-j 8``, on a machine shared with the other grade's runs, the derivative and a CI run:

.. list-table::
   :header-rows: 1

   * - Run
     - Minutes
     - Peak (GB)
   * - ``mqe``
     - 23.3
     - 22.93
   * - ``mqe_eco``
     - 23.7
     - 29.93
   * - ``mqe_fast``
     - 23.4
     - 22.88
   * - ``mqe_fast_eco``
     - 27.9
     - 30.43
   * - ``mqe_chain_walker`` (``-j 4``)
     - 5.9
     - 3.46
   * - ``mqe8`` partial (``-j 2``)
     - 45.9
     - 8.63

The fast ECO revision's run peaked 0.43 GB over its reservation of 30 GB, and the standard one's within 0.07 GB of
it. The first sign-off of the standard base (before the slew margin) failed only its electrical check, in 22.4
minutes.

Not run: release runs of the four layouts, a whole sign-off run of the top, and ``make signoff`` as one command.
The 8-lane cases of tests/cases/lanes8 were not run on the mended RTL.
