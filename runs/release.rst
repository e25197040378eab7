Release 1.0
===========

Release 1.0 is commit c1126ad (tag ``release-1.0``). At that commit ``signoff run --release`` was run on both
configurations in the project's checkout, on the routed layouts that ``make final`` and ``make eco-layout``
give there, which are identical to those of the clean build of ``make signoff`` at b5bbc34 (closure record,
Functional ECO run record). signoff/pending is empty at that commit. The verdict lines:

::

    SIGNOFF PASS mqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mqe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs held every figure to runs/signoff.csv (``record``: 22 of 22 items for the base, 23 of 23 for the ECO
revision) and passed ``lock``. Each run took about 50 minutes on 8 cores, one after the other. A first release
run of the base at 049ed69, whose files differ from c1126ad only in the views' scripts, documents and
signoff/pending, gave the same verdict and the same figures, all but the bench's run time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - setup at SS, functional and shift (ps)
     - +78.4, +254.3
     - +77.0, +254.2
   * - hold at SS, TT and FF (ps)
     - +13.2, +8.8, +2.6
     - +13.3, +8.8, +2.7
   * - placed cells
     - 92,661
     - 92,689
   * - router violations, DRC violations judged
     - 0, 0
     - 0, 0
   * - static IR drop
     - 1.31%
     - 1.31%
   * - mutants killed, all and control
     - 100%, 100%
     - 100%, 100%
   * - frozen items (ports, pins, pin order, outline, clock tree)
     - not applicable
     - 0 changes each
   * - cells added, removed, resized, moved, and nets rerouted
     - not applicable
     - 49, 21, 0, 0, 199

``make signoff`` was then run in a fresh clone of 423ff7c (the release commit with the README and records that
name it), with an empty build folder and the locked limits beside it. It rebuilt both revisions to GDS, with
``6_final.def`` of each identical to the layouts that the release runs judged, and took 99 minutes (make exit 0):

::

    SIGNOFF PASS mqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mqe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check that it runs passed on both revisions: the floorplan and scan rules (11 of 11), the placed-design
checks, the route check, the four-state reset check, the scan shift through all 32 chains
(``SCAN PASS: 32 chains``), the equivalence of each final netlist with its RTL, and the port traces (base RTL,
base netlist, ECO RTL and ECO netlist, 26,153 transfers each, identical up to cycle 9,425).

What the runs left out or estimated, from their notes: the DRC deck ran on 157 of the die's 782 windows, and
66,275 markers (66,376 in the ECO revision) lie in the 15 rules that stock blocks also break and are not judged.
The kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was
extracted. The SRAMs are black boxes with typical-only timing views, so paths through them, power and IR drop
are estimates. Mutants 9, 11 and 14 were set aside by the command's rule (a RAM's idle pins, unused reads, order
of words or scan mode) and redrawn. The equivalence check compared with ``scan_en`` at 0 and left out the 32
scan outputs, whose shift is checked by the project's own scan simulation.

Release 1.1
===========

Release 1.1 adds the fast grade (0.833 ns) to both revisions, and is commit a4b130f. ``signoff run --release``
was run on all four configurations in the project's checkout, on the layouts that ``make final`` and ``make
eco-layout`` give there for each grade, whose ``6_final.def`` are identical to those of the clean sign-off of
both grades (Sign-off of both grades run record) and, in the standard grade, to release 1.0's. signoff/pending is
empty. The fast grade's two runs read the files of 52681ae, and the standard grade's two those of a4b130f; the
two commits differ only in the specification's text. The verdict lines:

::

    SIGNOFF PASS mqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mqe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mqe_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mqe_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each run held its figures to runs/signoff.csv (``record``: 22 of 22 items for each base, 23 of 23 for each ECO
revision) and passed ``lock``. The fast grade's runs took 57 and 55 minutes side by side, and the standard
grade's 44 and 43 minutes. The standard grade's figures are those of release 1.0, and the fast grade's are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fast base
     - Fast ECO revision
   * - setup at SS, functional and shift (ps)
     - +55.2, +228.3
     - +33.6, +228.3
   * - hold at SS, TT and FF (ps)
     - +11.4, +8.0, +5.2
     - +11.8, +8.0, +5.2
   * - placed cells
     - 94,184
     - 94,221
   * - router violations, DRC violations judged
     - 0, 0
     - 0, 0
   * - static IR drop
     - 1.69% (11.8 mV)
     - 1.69% (11.8 mV)
   * - power, sustained workload at 1.2 GHz
     - 201.1 mW
     - 201.1 mW
   * - frozen items (ports, pins, pin order, outline, clock tree)
     - not applicable
     - 0 changes each
   * - cells added, removed, resized and moved
     - not applicable
     - 58, 21, 0, 0

The fast grade's runs left out or estimated what the standard grade's do, by their notes. The DRC deck ran on
157 of the die's 782 windows, and 63,331 markers (63,528 in the ECO revision) lie in 14 rules that stock blocks
also break and are not judged. There is no LVS deck, so the wiring was traced to the cells' pins. Paths through
the SRAMs, power and IR drop are estimates on typical-only views. Mutants 9, 11 and 14 were set aside by the
command's rule and redrawn. ``make signoff`` from a clean checkout of the release commit itself was
not run again after the release runs; its two grades had run at 4f6a70f, whose build files are those of the
release.

Release 1.2
===========

Release 1.2 puts spare cells into both grades' bases and makes each grade's ECO revision a metal-only change on
them, and is commit b9e1112 (tag ``release-1.2``). ``signoff run --release`` was run on all four configurations in the clean clone
of ``make signoff`` (Sign-off of both grades with spares), on the layouts that it had built there from 7e69974,
with the clone brought to 1a2c11d, which adds the recorded figures. Later commits up to the release change
documents, run records and one report line of the ECO's route report, and no file that a layout stage reads.
signoff/pending is empty. The verdict lines:

::

    SIGNOFF PASS mqe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mqe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mqe_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mqe_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each run held its figures to runs/signoff.csv (``record``: 22 of 22 items for each base, 24 of 24 for each ECO
revision), passed ``lock``, and in each ECO revision passed ``frozen`` with 6 of 6 items.
Two sign-off runs started together ran out of the machine's 47 GB (the
out-of-memory killer ended the fast base's first release run after 9 minutes, as it had ended the standard
base's first run in ``make signoff``), so the runs were started in pairs about a quarter of an hour apart, the
fast base's again. The runs took 51, 52, 48 and 47 minutes (standard base, fast base, standard ECO, fast ECO).
Their figures are those of the record run (Sign-off of both grades with spares).

The runs left out or estimated what earlier releases' runs did, by their notes: the DRC deck ran on 157 of the
die's 782 windows, there is no LVS deck, and paths through the SRAMs, power and IR drop are estimates on
typical-only views.

Release 1.2, repeated
=====================

``make signoff`` of the released design was run as one command in a fresh clone of 15b20d8, the first commit
with the memory reservations, with an empty build and the locked limits beside it, from 23:35. Its RTL change
(the chain walker's lane field and scan ports) and its refactored layout hooks leave the 3-lane netlists and
layouts as they were: the four 6_final.def files it built are byte for byte those of release 1.2's development
build (run s9). Each sign-off run waited for its reservation of 30 GB, so the four ran one after another, while
the other grade's flow and checks went on beside them. ``build/signoff/memory_runs.txt`` of the clone::

    2026-12-26 23:35  peak 2.32 GB  reserved 4 GB  7.0 min  ...  exit 0  make final
    2026-12-26 23:35  peak 2.37 GB  reserved 4 GB  8.5 min  ...  exit 0  make final
    2026-12-26 23:45  peak 27.99 GB  reserved 30 GB  46.5 min  threads 8  exit 0  signoff run signoff/mqe.toml ...
    2026-12-27 00:34  peak 28.33 GB  reserved 30 GB  51.7 min  threads 8  exit 0  signoff run signoff/mqe_eco.toml ...
    2026-12-27 01:27  peak 24.47 GB  reserved 30 GB  44.3 min  threads 8  exit 0  signoff run signoff/mqe_fast.toml ...
    2026-12-27 02:15  peak 23.96 GB  reserved 30 GB  45.5 min  threads 8  exit 0  signoff run signoff/mqe_fast_eco.toml ...

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at SS
     - Hold at FF
     - IR drop
     - Power
   * - ``mqe``
     - SIGNOFF PASS, 29 passed
     - +77.4 ps
     - +4.3 ps
     - 1.55%
     - 184.8 mW
   * - ``mqe_eco``
     - SIGNOFF PASS, 30 passed
     - +76.1 ps
     - +4.3 ps
     - 1.55%
     - 184.8 mW
   * - ``mqe_fast``
     - SIGNOFF PASS, 29 passed
     - +32.6 ps
     - +5.0 ps
     - 1.69%
     - 201.7 mW
   * - ``mqe_fast_eco``
     - SIGNOFF PASS, 30 passed
     - +14.9 ps
     - +5.1 ps
     - 1.69%
     - 201.7 mW

The figures are release 1.2's, and every own check after each run passed (route, floorplan, flow, four-state,
spare, scan shift, equivalence, the ECO's route report, layers and equivalence, traces). No run was killed: the
largest peak was 28.33 GB against the 30 GB held, and the machine's other jobs (the eight-lane derivative's runs
under reservations of 4 to 12 GB) stayed inside the 42.2 GB budget.

The command ended at 03:02 with exit status 0, after 3 hours 27 minutes, of which the four sign-off runs took
3 hours 8 minutes one after another.
