Rebuild after the register port's claim mend
============================================

The register port could still change its held copy of ``CONTROL`` and ``RING_BASE`` in the ``clk`` cycle in
which the core took it on leaving reset. The RTL was mended, and every layout that holds the register port was
built again: run s11 of both grades' bases and metal-only ECO revisions, and run d14 of the eight-lane top. The
hardened chain walker holds no register port, so block run b4 stands. The flows are those of run s10 and run d13,
except for the changes below that the new layouts needed.

Fault and its test
------------------

The register side guarded the held copy with ``busy = toggle != settled_sync`` alone, and the core's claim on
the copy in reset was coded as ``settled = !toggle_sync``. A copy that the register side made while that claim
was on its way flipped the toggle and so cancelled the claim as ``busy`` saw it. For two ``reg_clk`` edges the
copy could change again, here by the register reset's clear, less than one core period before the core took it
at its first edge out of reset. The core's claim is now a level of its own (``retake``), synchronized into the
``reg_clk`` domain (``u_retake_sync``), and ``busy`` holds while it stands. The claim is made only at the first
edge of a core reset, withdrawn when the register domain is seen in reset and not made later in the same reset,
so it is at least 15 ``clk`` cycles old when the core takes the copy, and it holds the copy from at most two
``reg_clk`` periods after it is made. In reset ``settled`` keeps its value while the register domain runs. The
inverted ``settled`` of the old claim, whose two synchronized inputs could arrive a cycle apart, is gone. The
new assertion ``a_select_steady`` holds the counter select steady while the core loads the count.

The register port's own bench (``make regs-check``) gained a write of ``CONTROL``, ``RING_BASE_LO`` or
``RING_BASE_HI`` with a core reset 0 to 12, 24 or 40 ``clk`` edges after its request and a register logic reset
that starts at the ``reg_clk`` edge before the core's first edge out of reset, 400 random rounds of both resets
around a write, a check of its own that the held copy does not change in the ``clk`` cycle in which the core
takes it, and the core period of either grade. Simulator runs of that bench, at the five ``reg_clk`` phases and
at 0.952 and 0.833 ns:

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - before the mend (91592db)
     - fails at all ten: 17 to 21 checks at 0.952 ns and 48 to 54 at 0.833 ns, each through the bench's own
       held-copy check, with ``a_shadow_steady`` beside it
   * - after the mend
     - ``REGS PASS`` at all ten, and with seeds 2 to 7 at six other phases at both periods
   * - bad input ``tests/cases/regs_bad/claim_unguarded.sed`` (``busy`` without the claim)
     - fails at all ten through the held-copy check (``make regs-check-bad``)

The port traces of the sustained workload are identical before and after the mend (``make trace-compare
TRACE_BASE=91592db``: 26,153 transfers). The sign-off bench passes at 3 lanes; at 8 lanes it fails the credit
and capacity runs on the 3-lane case data, as before, and passes the other fourteen, the resets and register
runs among them.

Flow changes
------------

The new layouts met four faults of the flow, each seen in a run and mended before the next:

- ECO stage, a master the spares lack. The standard grade's patch now maps two cones to ``AO331x1``, which no
  cluster holds, and the stage stopped (FLW-0985). ``AO331x1`` now takes an ``AO332x1`` spare with ``C2`` on the
  high net.
- ECO stage, where a spare stands and when a tap buffer helps. On the fast grade's first base (trial s11a,
  below) the patch missed setup by 61.4 ps on the frame walker's pool-read path into
  ``g_lane[1].u_frame/data_end_if_flag``. A spare stood at the middle of every pin on its nets, so a cell that
  reads a net of 16 loads stood among those loads; it now stands at the middle of the drivers of the nets it
  reads and the loads of the net it drives (-61.4 -> -32.5 ps before any buffer). The tap buffer moved a spare's
  pins behind a buffer even where the driver's worst path ran through those pins, and a second round put a
  buffer in front of the first (-57.1 -> -98.3 ps); such taps now stay (-61.4 -> -18.4 ps in one round). Where
  setup still misses, base drivers with six or more loads on the worst path hand the loads with more than
  60 ps to spare to a spare buffer (-17.5 -> -9.6 ps). That room was also tried at 35 and 50 ps (-20.7 and
  -12.5 ps). No rewiring of spares brought that base's patch to 0.
- Fast grade, setup reserve. ``flow/eco_reserve.tcl`` repairs the registers whose inputs the patch changes
  against 60 ps of setup uncertainty and the walk loop's banks against 70 ps, in place of 30, in every setup
  repair of the base, and takes the reserve off after each. With the registers' reserve alone (trial s11b) the
  walk loop came out at 37.7 ps; with both (trial s11c) the base met setup with 35.0 ps at the ECO's start.
- Fast grade, port buffer. The sign-off of trial s11c failed only its electrical check: ``rst_n`` met logic
  with no buffer between. Timing-driven global placement's own design repair had taken its port buffer away,
  leaving ``rst_n`` on a NAND2 of the logic reset's test-mode bypass and on the synchronizer's first flop.
  ``flow/port_buffers.tcl`` gives each input that reaches a logic gate directly a buffer again before the first
  setup repair; hold repair after the tree then moved the synchronizer's first flop back onto ``rst_n``, so the
  fast grade keeps the nets of ``rst_n`` and ``reg_rst_n`` out of every repair. Keeping every port's net out
  was tried first and left hold at -32.4 ps after routing, since the scan inputs need delay cells on their own
  nets.

The standard grade's flow keeps neither reserve nor held net, and no input of its base meets a gate directly,
so its layout does not change with these.

Fast grade trials, from the ECO stage's own timing of the base (``6_0_start``) and of the patched layout:

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow
     - Base: setup, hold at FF, walk loop (ps)
     - ECO: setup, walk loop (ps)
   * - s11a (51145a8)
     - as s10
     - +13.2, +6.1, 48.6
     - -61.4 and then -98.3 after the old tap buffers; -9.6 with the stage's new rules (stopped)
   * - s11b
     - registers' reserve
     - +17.8, +2.6, 37.7
     - +2.3, 2.3
   * - s11c (2e0907d)
     - both reserves
     - +35.0, +6.1, 52.8
     - +9.6, 28.2; sign-off of the base failed its electrical check (``rst_n``)
   * - s11 (5da16b8)
     - both reserves, port buffer
     - +25.0, +5.8, 66.9
     - +24.1, 49.7

Results
-------

Run s11 is ``make signoff-grade`` of each grade in a clean clone, the standard grade at 2e0907d and the fast
grade at 5da16b8, each sign-off run with ``--record`` (runs/signoff.csv). The flow changes after 2e0907d leave
the standard grade's layout as it is: the CI run of dae8ba5 rebuilt it byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard s10
     - Standard s11
     - Fast s10
     - Fast s11
   * - sign-off verdict, base and ECO
     - PASS (28 passed), PASS (29 passed)
     - PASS (28 passed), PASS (29 passed)
     - PASS (28 passed), PASS (29 passed)
     - PASS (28 passed), PASS (29 passed)
   * - setup at SS, base and ECO (ps)
     - +62.3, +41.4
     - +68.3, +68.3
     - +37.9, +36.6
     - +36.0, +26.9
   * - hold at FF, base and ECO (ps)
     - +5.2, +5.3
     - +4.5, +4.5
     - +4.7, +4.7
     - +4.3, +4.5
   * - walk loop at SS, base and ECO (ps, route check)
     - +83.2, +54.1
     - +82.7, +70.3
     - +58.5, +42.0
     - +66.9, +49.7
   * - spares used by the ECO, buffers among them
     - 38, 0
     - 44, 0
     - 45, 1
     - 37, 0
   * - base cells disconnected, pins tied
     - 20, 8
     - 20, 8
     - 22, 15
     - 19, 10
   * - SLVT cells (final cell report)
     - 2,288 of 92,961
     - 3,027 of 93,202
     - 8,194 of 93,842
     - 3,950 of 93,773
   * - static IR drop, power on the workload
     - 1.55%, 184.1 mW
     - 1.55%, 185.0 mW
     - 1.76%, 200.2 mW
     - 1.69%, 201.1 mW
   * - mutants caught, of them control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The survivor of the mutants check is the one of run s10, stage 1 of ``u_regs.u_reg_running_sync`` stuck at 1. The
register port's own bench fails on it at the five phases tried at 0.952 ns (a simulator run with that stage forced
to 1: ``the core's CONTROL is 080 after the write of 0c0`` and ``a_retake_running``); the mutants check runs the full
bench on the RTL without its assertions, and there it changes no port. Every own check of the four layouts passed:
route check, floorplan and scan rules, spare check, scan shift, four-state RTL and netlist, the register port
bench, equivalence of each final netlist with its RTL, ECO layers and port traces. The hand-off views (``make
views-all`` of each grade) hold 408 of 408 figures within 2 ps in each revision, the largest 0.53 ps in the
standard grade and 0.58 ps in the fast grade.

The CI run of dae8ba5 in a clean clone with an empty HOME (25 minutes, on a machine shared with the sign-off runs)
rebuilt the final DEFs of both bases, of the standard ECO revision and of both derivative levels byte for byte
(CI does not build the fast ECO revision; the GDS files were not compared). The standard grade's layouts were
signed off at 2e0907d, the fast grade's at 5da16b8 and run d14 at 51145a8; the commits between change no layout
of theirs.

The derivative (run d14, the flow of d13 at 51145a8, with block run b4):

.. list-table::
   :header-rows: 1

   * - Figure
     - d13 / b4
     - d14 / b4
   * - top at placement: setup, walk loop (ps)
     - +50.3, +53.6
     - -23.2, +62.7
   * - top after the tree, at global route (ps)
     - -55.0, -216.6
     - -42.1, -139.4
   * - top routed, route check at SS and FF (ps)
     - -130.0, -3.6
     - -98.4, -18.6
   * - router violations of the top
     - 1
     - 0
   * - flat timing: setup at SS, hold at FF (ps)
     - -118.1, -3.7
     - -89.6, -18.6
   * - partial sign-off of the top: setup at SS, hold at FF (ps)
     - -116.7, -5.9
     - -90.2, -19.9
   * - block sign-off: setup at SS, hold at FF (ps)
     - +19.2, +6.5
     - +19.2, +6.5 (repeated, 28 passed)

The top's worst setup path is now landing's chain write data into ``g_lane[7].u_chain``, and its worst hold path
the reply unit's output queue into the scan input of ``u_reply/ready_completion[66]``, which misses at SS too
(-2.1 ps in the route check, -3.8 ps at sign-off), so the flat-timing rows at SS are new in signoff/pending. No
stage of the top's flow repairs after global routing. The partial sign-off ran the items of d13's; power, IR
drop, DRC and the routing check of the top were not run on d14.

The sign-off runs under ``scripts/memory_slot.py`` (``build/signoff/memory_runs.txt`` of each clone) at ``-j 8``:

.. list-table::
   :header-rows: 1

   * - Run
     - Minutes
     - Peak (GB)
   * - ``mqe``
     - 28.4
     - 26.54
   * - ``mqe_eco``
     - 29.9
     - 25.63
   * - ``mqe_fast`` (trial s11c)
     - 30.7
     - 23.68
   * - ``mqe_fast``
     - 34.3
     - 27.98
   * - ``mqe_fast_eco``
     - 35.8
     - 26.53
   * - ``mqe_chain_walker`` (``-j 4``)
     - 6.5
     - 3.63
   * - ``mqe8`` partial (``-j 2``)
     - 55.8
     - 7.85

The first sign-off of the s11 fast base, after trial s11c, ran out of disk: the clones of this session's runs and
of earlier ones filled the machine's disk at about 00:30, and that run failed its power, IR and DRC checks on
files it could not write. The old clones were removed and the fast grade's ``make signoff-grade`` was run again
from its start; the verdicts above are that second run's.

Not run: release runs of the four layouts, a whole sign-off run of the top, and ``make signoff`` as one command.
The 8-lane cases of tests/cases/lanes8 were not run on this RTL.
