Sign-off of both grades with spares
===================================

``make signoff SIGNOFF_ARGS=--record`` ran as one command in a fresh clone of 7e69974 with an empty build folder
and the locked limits beside it. It built both grades side by side, each base to GDS, its metal-only ECO on the
routed base, both sign-off runs and every own check of each layout, from 14:58 to 17:09. The four layouts are
those of run s9 (Spare cells run record): their ``6_final.def`` files are byte for byte those of the project's
build folder.

The first sign-off run of the standard base was ended after 9 minutes by the machine's memory limit (the
kernel's out-of-memory killer took its main process, 9.0 GB), while the fast base's run, the views of the
standard grade and other checks ran beside it, so ``make signoff`` exited with status 2. Every other part of
the command passed. The standard base's run was then repeated with ``--record`` in the same clone, on the same
layouts, beside the fast ECO's run and nothing else. The verdicts::

    SIGNOFF PASS mqe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (repeated)
    SIGNOFF PASS mqe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mqe_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mqe_fast_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

In both ECO runs the frozen check passed 6 of 6 items, ports, pins, pin order, outline, clock tree and base
layers, each with 0 changes::

    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0
    nets_rerouted 207 (standard), 211 (fast); eco_cells_added_or_moved 0, eco_base_cells_changed 0

The own checks passed on all four layouts: route check (with the 40 ps walk-loop margin on each base),
floorplan and scan rules (11 of 11), placed-design checks, spare check on the placed and the final base
(7 of 7 each), four-state check on the RTL (3 seeds) and on each final netlist, scan shift through all 32
chains (31 of 582 flops on ``clk`` and one of 246 on ``reg_clk``, spare flops included), equivalence of each
final netlist with its RTL (the ECO's with the patched RTL), and the port traces, 26,153 transfers identical
between base RTL, base netlist, ECO RTL and ECO netlist in each grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard base
     - Standard ECO
     - Fast base
     - Fast ECO
   * - setup at SS, functional and shift (ps)
     - +77.4, +265.9
     - +76.1, +266.0
     - +32.6, +237.9
     - +14.9, +238.7
   * - hold at SS, TT and FF (ps)
     - +13.1, +8.6, +4.3
     - +11.8, +8.7, +4.3
     - +11.9, +8.1, +5.0
     - +11.8, +8.1, +5.1
   * - placed cells, of them spares
     - 94,587, 1,638
     - 94,587, 1,638
     - 95,722, 1,638
     - 95,722, 1,638
   * - utilization (sign-off)
     - 66.0%
     - 66.0%
     - 66.4%
     - 66.4%
   * - static IR drop
     - 1.55% (10.9 mV)
     - 1.55%
     - 1.69% (11.8 mV)
     - 1.69%
   * - power on the sustained workload
     - 184.8 mW
     - 184.8 mW
     - 201.7 mW
     - 201.7 mW
   * - clock skew, port skew, clock slew at TT
     - 17.5, 8.7, 24.1 ps
     - 17.4, 8.7, 24.1 ps
     - 34.2, 11.4, 24.1 ps
     - 34.1, 11.4, 24.1 ps
   * - router violations, DRC violations judged
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - walk loop at SS, route check (ps)
     - +111.5
     - +98.2
     - +42.2
     - +36.9

Hold at FF of the standard grade is +4.3 ps at sign-off, below the +5.2 ps that the fast grade reached in
release 1.1 and that this grade's base was to reach. The route check, which now times each corner alone with
that corner's port reference, read +6.1 ps on the same layout. The repair on the routed database
(``ROUTED_PORT_REFERENCE``) still sets the port delays with both corners loaded, so it repairs against one
reference for both, and the own check reads about 1.8 ps more than sign-off at FF here (1.0 ps in the fast
grade). The miss is open. The fast grade's hold at FF is +5.0 ps, 0.2 ps below its release 1.1 figure.

The sign-off DRC ran on 157 of the die's 782 windows, as before; the kit has no LVS deck.
