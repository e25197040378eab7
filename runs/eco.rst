Functional ECO: end of list ends every walk
===========================================

The stage ran twice: first on the routed base of df3870a, which decided the way the patch is made, then in the
run of ``make signoff`` from a clean checkout at b5bbc34, on the signed-off base. The second run is the ECO as
signed off, and its figures are at the end.

The ECO revision ends a walk at an element flagged end of list whatever the chain offset of its frame or
segment, and marks such a descriptor with the early-end bit (Plinth-MQE specification, Functional ECO). The RTL
change is a patch to both walkers: ``walk_end`` loses its ``data_end_if_flag`` term, and the descriptor's
``early_end`` is set where the flag ends a walk that the base would have continued. It adds no register, so no
flop joins a clock leaf or a scan chain. The layout is a script on the routed base database. The base layout
is that of the RTL at df3870a, and the patch was applied to a copy of that RTL.

Synthesis
---------

The patched RTL goes through the base's synthesis script with the same settings. Synthesis optimizes the whole
netlist again, so the cell count moves in units that the patch does not touch, while the registers stay
exactly those of the base.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Area (um2)
   * - base, as the layout was built from it
     - 78,715
     - 18,249
     - 44,193.8
   * - ECO revision
     - 78,254
     - 18,249
     - 44,149.0

Patch
-----

The ECO stage starts from a copy of the base's ``6_final.odb``. That database is the one that the base's
``6_final.def`` and GDS were written from, so the start of the layout equals the start that the frozen check
compares against.

The ECO netlist and the netlist of the start database are simulated with 6,144 random patterns on the
registers, ports and macro outputs, which carry the same names in both. A register, macro pin or port whose
input differs is changed: 804 of 41,370 compared, nearly all on the walk loops, because ``walk_end`` selects
every next bank request. Copying the cones of the changed endpoints, the first way tried, took 2,981 cells from
an ECO netlist of the same patch. The patch is therefore made where the function changes:

- Where the base reads a register that the ECO function no longer reads, those pins are tied to the constant
  that keeps the rest of the function. The 11 pins of the six walkers' end conditions that read
  ``data_end_if_flag`` take a constant, and 786 endpoints then agree.
- A base net whose function changes takes a new driver, copied from the ECO netlist, so that its loads, buffers
  and hold cells stay. The six nets into the early-end bit of entry 1 of each walker's output queue take one
  each.
- The 12 endpoints left (``data_end_if_flag`` and the early-end bit of entry 0 of each walker's output queue)
  take a copy of their cone, built from base nets of the same function wherever there is one.
- Gates that drive nothing afterwards are swept, 25 of the base's. Four of the tied pins belonged to gates
  that went with them, so 7 of the 11 ties remain.

The unchanged cells are locked for the detailed placement of the new ones, and the 169 nets that they touch
are routed again incrementally. Repair on extracted parasitics at both corners then found one hold end below
the 5 ps margin at FF, which the base already had (+3.3 ps), and mended it with 3 hold buffers and 6 nets
routed again, with the walk-loop nets kept free of hold cells. The stage places the fill, and the base's final
report and GDS merge write the results. The stage takes 39 s on 4 threads, and the whole ECO from synthesis
to the GDS under 3 minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - setup WNS at SS, flow constraints (ps)
     - +56.4
     - +56.4
   * - hold WNS at FF, flow constraints (ps)
     - +3.3
     - +4.9
   * - walk loop at SS (ps)
     - +108.4
     - +105.4
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - setup slack at SS, sign-off, func (ps)
     - not run
     - +69.2
   * - hold slack at FF, sign-off, func (ps)
     - not run
     - +1.25

The walk loop lost 3.0 ps and keeps +105.4 ps, where the base's budget kept 40 ps for the change. The first
four rows come from the flow's route check on both layouts.

The sign-off command compared the layout with the base's routed DEF (``--only frozen,equiv,slack,goals``)::

    PASS  frozen       5 of 5 items passed, 278 s
    PASS  equiv        6 of 6 items passed, 467 s
    PASS  slack        36 of 36 items passed, 803 s
    figures: period_ns=0.952 setup_slack_ns=0.069201 hold_slack_ns=0.001251 eco_cells_added_or_moved=56

Ports, pins, pin order, outline and clock tree each show 0 changes. The ECO's own goal passed at 56 of at most
400 cells added or moved.

.. list-table::
   :header-rows: 1

   * - Cells added
     - Removed
     - Resized
     - Moved
     - Nets rerouted
   * - 56 (46 logic, 7 ties, 3 hold buffers)
     - 25
     - 0
     - 0
     - 207

Equivalence with the patched RTL passed::

    EQUIV PASS: build/eco/flow/results/asap7/mqe/base/6_final.v equals the RTL (scan_en held 0, scan_out
    not compared, crossings and glitches unchecked)

The scan shift passed through all 32 chains, whose lengths are unchanged (580 and 581 flops on ``clk``).

The same check run on the base's netlist against the patched RTL ended as expected with
``Verdict: NOT-EQUIVALENT (exit 1)``.

An earlier run took the RTL of a later revision, in which the chain walker had dropped its
``context_failed`` register, and applied the patch to that. Sign-off's ``equiv`` then failed on 36 registers
of the chain walkers (``abort_context``, ``abort_valid``, ``context_fault``), whose layout logic was the older
RTL's. The patch must be applied to the RTL that the base layout was built from, so the ECO is made again
whenever the base is.

Not checked: the five locked goals that need the testbench or the placement figures, which the goals check
reported as errors in this partial run, and every other sign-off check, including DRC and LVS of the GDS. The
slack rests on typical-only views of the SRAM macros, so it is an estimate.

The ECO as signed off
---------------------

``make signoff`` at b5bbc34 built the base, then the ECO from its patched copy, on the base's routed database of
the same run. The ECO netlist has 78,198 cells (the base 78,573) and the same registers. The stage reported:

::

    [INFO FLW-0964] 50 cells added, 10 nets with a new driver, 9 pins tied, 8 endpoints rewired
    [INFO FLW-0965] 21 cells of the base swept, 3 new cells left unused and removed
    [INFO FLW-0969] clk chains hold 580 to 581 flops
    [INFO FLW-0971] 6_0_patched: setup 69.3 ps at the slow corner, hold 4.8 ps at the fast corner, walk loop 75.2 ps
    [INFO FLW-0971] 6_0_repaired: setup 69.3 ps at the slow corner, hold 5.1 ps at the fast corner, walk loop 75.2 ps
    [INFO FLW-0975] 0 slew, capacitance or fanout violations after the patch
    [INFO FLW-0973] ECO stage took 25 s

Its whole sign-off ended ``SIGNOFF PASS mqe_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels,
faults, record``, with the frozen check at 0 changes in ports, pins, pin order, outline and clock tree, and
the ECO's goal at ``49 (at most 400)``. Its own checks passed: route check (setup +68.7 ps at SS, hold +5.1 ps at
FF, walk loop +75.0 ps, 0 router violations), equivalence with the patched RTL, scan shift through all 32
chains, the four-state check on the final netlist, and the port traces (port trace record).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, sign-off
     - ECO, sign-off
   * - setup at SS, functional (ps)
     - +78.4
     - +77.0
   * - hold at FF (ps)
     - +2.6
     - +2.7
   * - walk loop at SS, flow route check (ps)
     - +85.4
     - +75.0
   * - cells added, removed, resized, moved
     -
     - 49, 21, 0, 0
   * - nets rerouted
     -
     - 199
   * - placed cells
     - 92,661
     - 92,689
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0

The walk loop lost 10.4 ps to the change and keeps +75.0 ps, within the 40 ps that the base kept for it. The
flow counts 50 cells added and 3 removed again, the sign-off check 49 added; no flop was added, so nothing joined
a clock leaf or a scan chain. The slack rests on typical-only views of the SRAM macros, so it is an estimate.
