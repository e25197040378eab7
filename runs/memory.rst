Memory of the sign-off runs
===========================

``make signoff`` builds both speed grades side by side and runs four sign-off runs (``mqe``, ``mqe_eco``,
``mqe_fast`` and ``mqe_fast_eco``, each at ``-j 8``) beside the flows and the project's own checks. The machine
has 47 GB and 15 cores. A ``make signoff`` in a clean checkout exited with status 2 because the kernel's
out-of-memory killer ended one sign-off run, whose main process held about 10.6 GB besides its timing workers,
a few minutes after the other grade's sign-off run had started. The same run, repeated alone, passed in 24
minutes. The flows take minutes, while each sign-off run takes 25 to 55 minutes and sets the schedule.

Measurement
-----------

The standard grade's base of release 1.2 was signed off twice in the project's build folder, one run after the
other, each under ``scripts/memory_slot.py --record``. The script sums the memory of the run's whole process
tree every 2 s (PSS where the kernel gives it, RSS otherwise) and keeps the peak. The flows and sign-off runs of
the eight-lane derivative ran on the machine at the same time, so the times are those of a loaded machine. Both
runs gave ``SIGNOFF PASS mqe: 29 passed`` with the release's figures. The lines that they wrote to
``build/signoff/memory_runs.txt``::

    2026-12-26 21:06  peak 20.23 GB  reserved 30 GB  86.0 min  threads 4 (84 tasks)  exit 0  signoff run signoff/mqe.toml -j 4 --out build/signoff/measure-j4
    2026-12-26 22:32  peak 27.00 GB  reserved 30 GB  48.1 min  threads 8 (102 tasks)  exit 0  signoff run signoff/mqe.toml -j 8 --out build/signoff/measure-j8

.. list-table::
   :header-rows: 1

   * - Threads
     - Peak (GB)
     - Time (min)
     - Run
   * - 4
     - 20.2
     - 86.0
     - measure-j4
   * - 8
     - 27.0
     - 48.1
     - measure-j8

The peak comes early in the run, while the bench, coverage, equivalence and timing checks run together: about
6.5 minutes into measure-j8, where the parasitics and slack checks ended at 486 and 493 s, and about 10 minutes
into measure-j4. This is the window in which the killed run was ended. Two sign-off runs at ``-j 8`` reach 54 GB
together, so the machine can never hold both at their peaks. Halving the threads saves a quarter of the memory
and costs almost twice the time, and two runs at ``-j 4`` would still need 40.4 GB at their peaks.

The flows were not sampled. Their own logs in the release build give a peak of 2.5 GB for detailed routing of the
standard base (about 94,000 cells, ``5_2_route.log``), 2.0 GB for clock tree synthesis and 0.9 GB for synthesis. The
equivalence check of each final netlist peaked at 2.6 GB and the route check's timing sessions at 1.7 GB, by
their reports.

Reservations
------------

Every heavy step of ``make signoff-grade`` now runs under ``scripts/memory_slot.py``, which enters a reservation
in a machine-wide ledger (``/var/tmp/mqe-memory.json``, or ``MQE_MEMORY_LEDGER``) and waits until the
reservations already held plus its own fit the budget. The budget is the machine's MemTotal less 5 GB, which is
42.2 GB here. A job that asks for more than the whole budget runs once nothing else is admitted.

.. list-table::
   :header-rows: 1

   * - Steps
     - Reservation (GB)
     - Basis
   * - ``signoff run`` of each base and ECO revision
     - 30
     - 27.0 GB peak of measure-j8
   * - ``final``, ``eco-layout``, route checks, equivalence, scan, spare, four-state and trace checks
     - 4
     - 2.6 GB peak of the largest step in the release build's logs

Two sign-off runs need 60 GB of the 42.2 GB budget, so only one sign-off run is admitted at a time. Beside
it, the other grade's flow or its own checks take 4 GB, which leaves 8.2 GB of the budget for other jobs on the
ledger. At the measured peaks that is at most about 30 GB for the two grades, whatever order their flows finish
in. The two grades still run their flows and checks side by side, and the four sign-off runs follow one another
(``mqe`` and ``mqe_fast`` in the order that their flows finish, then the ECO revisions). The sign-off part of
``make signoff`` then takes about four times one run, where it took about twice before. Every ``make signoff``
adds one line per step to ``build/signoff/memory_runs.txt``, so the figures can be checked against each run.

Not measured
------------

- The fast grade's runs and both ECO revisions' runs were not measured. They take the standard base's figure,
  since their layouts differ by about 1,100 cells and the ECO's changes are in metal only.
- ``-j 6`` was not run, so no thread count between the two above has a figure.
- The flows, the four-state check and the trace simulations were not sampled. Their 4 GB reservation is an
  estimate from the logs' peaks.
- The recorder samples every 2 s and can miss a shorter peak.
- ``make signoff`` with the derivative in it has not run to its end (below).

``make signoff`` with the derivative
------------------------------------

``make signoff`` ran in a clean clone of b906cc3 (the derivative's top flow of run d10) from 03:47, with an
empty build folder. For its first 40 minutes it shared the machine with a CI run, which held 14 GB of the
ledger, so the first sign-off run waited for it from about 04:05 to 04:25. ``build/signoff/memory_runs.txt`` of
the clone gives:

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
     - Peak (GB)
   * - block flow to GDS, views, views against the layout
     - 03:47
     - 3.1
     - 0.5
   * - block sign-off (``mqe_chain_walker``, ``-j 4``)
     - 03:50
     - 15.3
     - 3.25
   * - top flow to GDS
     - 04:05
     - 12.2
     - 4.12
   * - both grades' base flows, then their ECO stages
     - 03:47
     - 10.9 and 12.8, then 3.5 and 3.3
     - 2.4
   * - ``mqe_fast`` sign-off (``-j 8``)
     - 04:25
     - 45.0
     - 21.74
   * - ``mqe`` sign-off (``-j 8``)
     - 05:10
     - 55.8
     - 24.11
   * - each grade's own checks after its base run
     - 05:10, 06:06
     - 3.9 and 3.6
     - 2.4
   * - ``mqe8`` sign-off (``-j 8``)
     - 06:06
     - 171, stopped at 08:57
     - not recorded

The block's, ``mqe_fast``'s and ``mqe``'s runs gave the verdict PASS (their report.json), and every own check
after the two base runs passed. The top's sign-off run had not ended after nearly three hours: its DRC took about 2 hours over 264 windows,
and its routing check spent 110 minutes on one tile of the die (tile 17, split five times) and was in a second
tile when the run was stopped, with both ECO revisions' sign-off runs still waiting for the memory slot. So
``make signoff`` with the derivative takes more than 6 hours 30 minutes here: about 18 minutes of flows before
the first sign-off run can start, the four released runs one after another in about 3 hours 22 minutes (the two
ECO runs taken at their bases' 45.0 and 55.8 minutes), and the top's run at least 2 hours 50 minutes after them;
the block's run fits beside the flows. That is over the three hours aimed at, by more than double. The top's run is the longest part; since the machine holds one sign-off run at a time, its time adds
to the released grades' whole.
