Hand-off views: Liberty models against the layout
=================================================

``make views-compare`` times each revision at SS, TT and FF twice on the sign-off command's timer (OpenSTA),
once as the routed netlist with its extracted parasitics and once as its Liberty model and abstract, and
fails any of the 408 figures (input setup and hold, late and early clock to output, at 34 ports) where the
two differ by more than 2 ps (doc/integration.rst, Hand-off views). Both runs below read the routed layouts of
the clean build of ``make signoff`` at b5bbc34, rebuilt in the project's build folder (``6_final.def``
identical).

Run v1: models as the layout tool writes them by default
--------------------------------------------------------

Commit 049ed69. Both revisions fail on the same 4 figures, all the setup of ``host_rd_ready``:

.. code-block:: text

   FAIL SS host_rd_ready input setup fall: view 112.35 ps, layout 107.15 ps, difference +5.20 ps over the bound of 2 ps
   FAIL TT host_rd_ready input setup rise: view 79.45 ps, layout 75.75 ps, difference +3.70 ps over the bound of 2 ps
   FAIL FF host_rd_ready input setup fall: view 62.25 ps, layout 59.52 ps, difference +2.73 ps over the bound of 2 ps
   FAIL FF host_rd_ready input setup rise: view 63.53 ps, layout 60.73 ps, difference +2.80 ps over the bound of 2 ps
   VIEWS FAIL: 4 of 408 figures differ by more than 2 ps or are missing

Diagnosis. The falling input's worst path at SS, from ``host_rd_ready`` to ``u_read_arbiter/host_rd_req[120]``,
was reported with the comparison's constraints on both timers, on the same netlist, parasitics and Liberty
files. Every cell's table delay, slew and effective load agreed to 0.01 ps, and the two readings parted at
two points:

.. list-table::
   :header-rows: 1

   * - Point on the path
     - Sign-off timer
     - Layout tool's timer
   * - wire from the ``host_rd_ready`` pin to ``input1029/A`` (16.35 fF)
     - 7.80 ps
     - 10.48 ps
   * - ``u_read_arbiter/_2495_`` (``AO33x2_ASAP7_75t_L``), ``B1`` falling to ``Y``
     - 56.35 ps
     - 64.08 ps
   * - setup of the port, falling input
     - 107.15 ps
     - 114.94 ps

The gate's table delay is 53.67 ps in both. Its inputs carry one signal, and the layout tool's timer adds
7.36 ps (before the 5% derate) for inputs that switch together, which the sign-off timer does not. The model
writer times with the layout tool's timer, so the model's setup (112.35 ps) lay close to that timer's reading
and above the sign-off timer's. With that addition turned off (``tools/views_timer.tcl``) the layout tool read
110.01 ps; the 2.86 ps left is mostly the port wire. The models written with that setting follow the sign-off
timer on that wire (run v2); why the layout tool's timing of the whole block reads the wire 2.68 ps slower was
not looked into.

Earlier attempts, recorded in doc/integration.rst: models written by OpenSTA (394 of 408 figures failed: no
derates in the setup and hold arcs, single values where the layout tool gives tables over slew), and both
sides timed on the layout tool's timer (18 other figures failed, by up to 2.8 ps).

Run v2: inputs of a gate timed one by one
-----------------------------------------

Commit 8b8a85e: the model-writing session sources ``tools/views_timer.tcl``, and nothing else changed. ``make
views-all`` rebuilt the three models of each revision and compared them:

.. code-block:: text

   VIEWS PASS: 408 figures within 2 ps      (base)
   VIEWS PASS: 408 figures within 2 ps      (ECO revision)

The setup of ``host_rd_ready`` now differs by +0.28, +0.16 and +0.06 ps at SS, TT and FF; the largest
difference of any figure is 0.93 ps (early clock to output of ``host_wr_`` at SS). The largest differences of
the other interfaces moved by at most 0.02 ps from v1. ``make views-compare-bad`` (the fast view given the slow view's clock to output) failed
as it must on both revisions, on 64 of 64 output figures. The open item ``views-compare`` was taken out of
signoff/pending.

Run v3: the fast grade
----------------------

Commit 4f6a70f, with the views' make rules unchanged: ``make views-all GRADE=fast`` wrote the views of both
revisions of the fast grade into ``build/fast/views`` from the routed layouts of ``make final GRADE=fast`` and
``make eco-layout GRADE=fast`` in the project's build folder (the base identical to run f8 of the Fast grade run
record), and compared them:

.. code-block:: text

   VIEWS PASS: 408 figures within 2 ps      (base)
   VIEWS PASS: 408 figures within 2 ps      (ECO revision)

The largest difference of any figure is 0.67 ps in both revisions (early clock to output of ``reg_`` at SS).
The models' ``minimum_period`` of ``clk`` is 779.1, 647.1 and 585.6 ps at SS, TT and FF in the base. The bad
input of the comparison was not run again on this grade, since it does not depend on the grade.

Run v4: both grades with spares
-------------------------------

Commit 7e69974, with the views' make rules unchanged: ``make views-all`` and ``make views-all GRADE=fast``
wrote the views of all four layouts of run s9 (Spare cells run record) in the project's build folder, whose
``6_final.def`` files are identical to those that ``make signoff`` rebuilt from a clean checkout of the same
commit, and compared them:

.. code-block:: text

   VIEWS PASS: 408 figures within 2 ps      (standard base)
   VIEWS PASS: 408 figures within 2 ps      (standard ECO revision, metal-only)
   VIEWS PASS: 408 figures within 2 ps      (fast base)
   VIEWS PASS: 408 figures within 2 ps      (fast ECO revision, metal-only)

In each grade the ECO revision's LEF is byte for byte its base's, so the abstract does not change with the
metal-only revision; its timing views, netlist, SPEF and GDS do (Plinth-MQE integration notes, Spare cells and
the metal-only revision). The bad input of the comparison was not run again.
