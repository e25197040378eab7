Whole sign-off of the routed layout
===================================

The whole sign-off (``signoff run signoff/mqe.toml -j 8``) ran once on the routed layout of the routing record
(RTL at fb8ba0f, testbench at 7c39910), in 44 minutes. Twenty-seven checks passed. Two failed:

- ``crossings``, item ``reset/rst_n``. The raw ``rst_n`` reaches the twelve port flops (every ``_ready`` and
  ``_valid`` flop of the core domain) outside the reset synchronizer. Synthesis built the port reset's
  test-mode mux, ``test_mode ? rst_n : synced``, as one OA222 cell with the consensus term ``rst_n | synced``.
  With ``test_mode`` held at 0 the cell's output no longer depends on ``rst_n``, but the wire from ``rst_n``
  stays, and the check is structural. The logic reset's mux was built as a NAND and an OA21, which the held
  ``test_mode`` cuts, and passes. The fix is in the design (a kept mux cell, or no bypass on the port reset),
  so it is not a fault of the check. The port reset has since lost its bypass (the RTL change after the
  freeze that this report gave the reason for), and on the layout rebuilt from that RTL the crossing and
  structure checks pass:

  ::

      PASS  structure    7 of 7 items passed, 72 s
      FAIL  crossings    7 of 8 items passed, 188 s
              fail pending/reset/rst_n: nothing fails under the pending row mqe:crossings:reset/rst_n: remove the row

  The row has been removed.
- ``crossings``, item ``other/rst_n``. The shift-mode entry for the reset bypass matched nothing, because the
  shift mode is not searched for crossings. The entry has been removed.
- ``record``: ``runs/signoff.csv`` has no row, because no run has been made with ``--record``. It stands in the
  open items.

Lines of the report:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 70 s
    PASS  placement    4 of 4 items passed, 81 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  grid         7 of 7 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 185 s
    PASS  bench        14 of 14 items passed, 299 s
    FAIL  crossings    6 of 8 items passed, 345 s
    PASS  coverage     3 of 3 items passed, 405 s
    PASS  parasitics   3 of 3 items passed, 518 s
    PASS  electrical   13 of 13 items passed, 519 s
    PASS  slack        36 of 36 items passed, 523 s
    PASS  corners      11 of 11 items passed, 523 s
    PASS  lvs          7 of 7 items passed, 558 s
    PASS  rtl          6 of 6 items passed, 868 s
    PASS  macros       15 of 15 items passed, 1095 s
    PASS  power        4 of 4 items passed, 1319 s
    PASS  gatesim      20 of 20 items passed, 1528 s
    PASS  ir           2 of 2 items passed, 1918 s
    PASS  routing      6 of 6 items passed, 2008 s
    PASS  exceptions   3 of 3 items passed, 2418 s
    PASS  clocks       16 of 16 items passed, 2419 s
    PASS  constrained  19 of 19 items passed, 2420 s
    PASS  sdc          23 of 23 items passed, 2421 s
    PASS  mutants      2 of 2 items passed, 2639 s
    PASS  drc          3 of 3 items passed, 2647 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    figures: bench_lanes=3 bench_unchained_interval=4 bench_chained_interval=104.44 bench_idle_latency=7 synth_cel
    SIGNOFF FAIL mqe (not signed off): 27 passed; failed: crossings, record; not applicable: frozen, antenna, rebu

Main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF (ns)
     - 0.102 / 0.219 / 0.264
   * - hold slack, func, SS / TT / FF (ns)
     - 0.0041 / 0.0031 / 0.0016
   * - setup slack, shift, SS (ns)
     - 0.289
   * - clock skew, latency (ns)
     - 0.024, 0.266
   * - clock-pin slew at TT (ps)
     - 24.8
   * - port skew (ns)
     - 0.012
   * - static IR drop (% of 0.7 V)
     - 1.17 (8.2 mV)
   * - power on the workload (mW)
     - 184.9, of which 152.9 in the macros
   * - router violations, DRC markers judged
     - 0, 0 (70,816 markers in 14 rules that stock blocks also break, not judged)
   * - placed cells, cell area (um2), utilization
     - 93,055, 13,651, 65.9%
   * - chained interval ratio (goal at most 1.0)
     - 0.979

The figures above are those of the layout of RTL fb8ba0f. The layout rebuilt with the reset change was checked
by the flow's own route check (setup +56.4 ps at SS and hold +3.3 ps at FF after extraction, walk loop
+108.4 ps, clock-pin slew 41.4 ps at TT, no unrouted net, no router violation), by the crossing and structure
checks above and by CI, but the whole sign-off has not been run on it again.

The slack and the IR drop rest on typical-only views of the SRAM macros, derated by 10%, and on the macro
power that the specification gives, so they are estimates. The DRC deck ran on 157 of the die's 782 windows.
LVS traced the GDS's metal and vias to the cells' pins, since the kit has no LVS deck.
