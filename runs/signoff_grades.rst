Sign-off of both grades from a clean checkout
=============================================

``make signoff-grade GRADE=standard SIGNOFF_ARGS=--record`` and ``make signoff-grade GRADE=fast
SIGNOFF_ARGS=--record`` ran in two fresh clones of commit 4f6a70f, side by side, each with an empty build folder
and the locked limits beside it. ``make signoff`` runs the same two targets one after the other. Each rebuilt its
grade's base from the RTL to GDS and the ECO stage on that base, ran both sign-off runs with ``--record``, and
then the project's own checks of both layouts and the port traces. The commits after 4f6a70f change only the CI
target and documents. The verdict lines:

::

    SIGNOFF PASS mqe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mqe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mqe_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mqe_fast_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable in a recording run: each run wrote its main figures to runs/signoff.csv, which is
committed with the four rows. The standard grade took 130 minutes and the fast grade 134, with the CI dry run and
the fast grade's views running on the same machine for part of the time.

The standard grade's layouts are those of release 1.0: its ``6_final.def`` came out identical to the release's
for both revisions (sha256 60091fae... for the base, f6772ce6... for the ECO revision), so its figures are the
release's. The fast grade's base came out identical to run f8 of the Fast grade run record (sha256
0a5729c4...).

Own checks
----------

Each grade's run ended with make's exit status 0, after these own checks of both revisions, all of which
passed: the route check (6 of 6 on the base, 5 of 5 on the ECO revision), the floorplan and scan rules (11 of
11), the placed-design checks, the four-state reset check on the RTL (3 seeds) and on both final netlists, the
scan shift through all 32 chains of both final netlists, the equivalence of each final netlist with its RTL
(patched RTL for the ECO revision), and the port traces. In both grades the traces of base RTL, base netlist,
ECO RTL and ECO netlist on the sustained workload were identical, 26,153 transfers each (up to cycle 9,425 at
0.952 ns and 9,441 at 0.833 ns, runs/traces.rst).

The CI dry run of a2d4a98 (``bash .ci/run`` in a clean clone with an empty ``HOME``) passed in 40 minutes on the
same machine, partly alongside these runs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard base
     - Standard ECO
     - Fast base
     - Fast ECO
   * - setup at SS, functional (ps)
     - +78.4
     - +77.0
     - +55.2
     - +33.6
   * - hold at SS, TT and FF (ps)
     - +13.2, +8.8, +2.6
     - +13.3, +8.8, +2.7
     - +11.4, +8.0, +5.2
     - +11.8, +8.0, +5.2
   * - shift mode
     - +254.3 ps setup at SS, +2.6 ps hold at FF
     - +254.2 ps setup at SS, +2.7 ps hold at FF
     - +228.3 ps setup at SS, +5.2 ps hold at FF
     - +228.3 ps setup at SS, +5.2 ps hold at FF
   * - port skew (ps)
     - 8.8
     - 8.8
     - 10.8
     - 10.8
   * - clock-pin slew at TT (ps)
     - 31.2
     - 31.2
     - 24.0
     - 24.0
   * - static IR drop
     - 1.31% (9.1 mV)
     - 1.31% (9.1 mV)
     - 1.69% (11.8 mV)
     - 1.69% (11.8 mV)
   * - power, sustained workload (mW)
     - 184.3
     - 184.3
     - 201.1
     - 201.1
   * - placed cells
     - 92,661
     - 92,689
     - 94,184
     - 94,221
   * - utilization routed (%)
     - 65.8
     - 65.8
     - 66.1
     - 66.1
   * - walk loop at SS, route check (ps)
     - +85.4
     - +75.0
     - +66.6
     - +54.3
   * - clock insertion at SS, mean (ps)
     - 263.1
     - 263.1
     - 258.9
     - 259.0
   * - ECO cells
     -
     - 49 added, 0 moved (21 removed)
     -
     - 58 added, 0 moved (21 removed)

Worst paths of the fast grade
-----------------------------

From the sign-off run's reports (``timing/MODE/CORNER/sta.tsv`` of ``build/signoff/mqe_fast``), in ps.

Setup, functional mode at SS: the five worst are lane 0's chain walker taking its even bank's bit 127 into
``data_end_always`` (+55.2), ``next_length[6]`` (+55.3), ``next_chain[1]`` (+55.7), ``next_chain[5]`` (+57.3)
and ``next_chain[3]`` (+57.5). Lane 0's chain pair stands at the east end of the north row, above the band's
chain walkers.

Setup, shift mode at SS: the bounded paths from ``rst_n``, which acts directly on the flops in shift, to
``u_reply/descriptor_next[2]`` (+228.3) and lane 2's ``context_outstanding`` bits (+240.2 to +247.6).

Hold at FF (both modes): scan paths, from one flop's output to the next one's scan input, at +5.2
(``u_reply/out_queue[2]`` to ``u_intake/accept_frame_index[68]``), +5.4 and +5.8, and a data path inside the
reply engine (``lookup[25]`` to ``lookup[140]``, +5.6). No macro input is among the worst: their own margin holds
them higher.

In the fast grade's ECO revision the worst setup paths run from pool bank 4's bit 127 into lane 2's frame walker,
whose end condition the patch changes: ``data_end_if_flag`` (+33.6), ``data_end_always`` (+37.5) and
``same_word[1]`` (+41.0). Its worst hold is the base's scan path (+5.2).

Not run
-------

``make signoff`` itself, which runs the two targets one after the other, was not run as one command. The two
targets ran side by side in separate clones. The release runs that followed are recorded in runs/release.rst
(Release 1.1).
