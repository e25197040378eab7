Functional ECO: end of list ends every walk
===========================================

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
