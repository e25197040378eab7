Closure of the base: SIGNOFF PASS from a clean checkout
======================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit b5bbc34 with an empty build folder. It
built the base from the RTL to the GDS, ran the whole sign-off of ``mqe`` and every own check of the layout, then
the ECO revision (Functional ECO run record). The base's verdict line:

::

    SIGNOFF PASS mqe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` had nothing to compare in the clone, which has no copy of the locked limits beside it; ``signoff lock``
in the project's own checkout passed on the same files, and CI runs it. ``record`` is not applicable in a
recording run: it wrote the 20 main figures to runs/signoff.csv, which later runs are held to. The own checks
that followed all passed: the route check (6 of 6), the floorplan and scan rules (11 of 11), the placed-design
checks, the four-state reset check on the RTL (3 seeds) and on the final netlist, the scan shift through all 32
chains, and the equivalence of the final netlist with the RTL.

What changed since the last whole sign-off
------------------------------------------

The last whole sign-off, on the layout of fb8ba0f, failed on the port flops' reset crossing and on the missing
record. Since then:

- The outline is fixed in the flow (``DIE_AREA`` and ``CORE_AREA``): die 334.04 x 224.14 um, 74,872 um2, aspect
  1.490, within the locked goals. The floorplan check holds it and reports 62.1% utilization at the floorplan.
- Global-route overflow: the M6 reserve over the macro rows and thinner M5-to-M8 via stacks took it from 150
  tracks to none in run r14 (congestion closure record). The scan-output buffers of the final layout brought 5
  single-track excesses back (run r17), which detailed routing cleared; see Open below.
- Frame reads are spaced where they leave at ``host_rd_``, back-pressure included, and the capacity run checks
  the rule always. The review findings V6 (a lane turn for chained frames) and V10 (the fault drop that cannot
  act) are fixed, and R3's assertion exists. Two surviving mutants got a run of their own (``+test=credits``).
  Every port trace of the sustained workload stayed identical (port trace record).
- Each ``scan_out`` passes a ``test_mode`` gate and a buffer, so every output is known after reset in functional
  mode; the four-state check passes on the netlist.
- The repair stage on the routed database repeats until the hold margin holds after detailed routing. Its first
  round left +1.2 ps at FF in the flow's timing and -0.58 ps at sign-off on one pool write-data pin, which failed
  a first run of ``make signoff`` at its slack check; the second round, 2 nets, gave +5.1 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - fb8ba0f, whole sign-off
     - 048ed91 (n15), flow route check
     - b5bbc34, whole sign-off
   * - setup at SS, functional (ps)
     - +102.1
     - +56.4
     - +78.4
   * - setup at SS, shift (ps)
     - +289.4
     - not run
     - +254.3
   * - hold at FF, both modes (ps)
     - +1.6
     - +3.3
     - +2.6
   * - hold at SS and TT, functional (ps)
     - +4.1, +3.1
     - not run
     - +13.2, +8.8
   * - walk loop at SS, flow route check (ps)
     - +124.1
     - +108.4
     - +85.4
   * - global-route overflow when detailed routing started (tracks)
     - 162
     - 215
     - 5
   * - router violations, DRC markers judged
     - 0, 0
     - 0, not run
     - 0, 0
   * - placed cells
     - 93,055
     - not recorded
     - 92,661
   * - die (um2)
     - 74,873
     - 74,836
     - 74,872
   * - static IR drop
     - 1.17%
     - not run
     - 1.31% (9.1 mV)
   * - clock-pin slew at TT (ps)
     - 24.8
     - not run
     - 31.2
   * - power, sustained workload (mW)
     - 184.9
     - not run
     - 184.3

Worst paths
-----------

From the sign-off run's reports (timing/MODE/CORNER/setup.rpt and hold.rpt of build/signoff/full), listed by
scripts/worst_paths.py. Slack in ps.

Setup, functional mode at SS:

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
   * - ``u_track/modify_write$_DFF_P_``
     - ``u_track/g_bank[0].u_sram/u_macro``
     - +78.4
   * - ``g_lane[2].u_chain/u_even/u_macro``
     - ``g_lane[2].u_chain/next_length[1]$_DFFE_PP_``
     - +84.9
   * - ``g_lane[2].u_chain/u_even/u_macro``
     - ``g_lane[2].u_chain/next_chain[0]$_DFFE_PP_``
     - +85.2
   * - ``g_lane[2].u_chain/u_even/u_macro``
     - ``g_lane[2].u_chain/next_chain[2]$_DFFE_PP_``
     - +85.4
   * - ``g_lane[2].u_chain/u_even/u_macro``
     - ``g_lane[2].u_chain/next_length[2]$_DFFE_PP_``
     - +85.6

The first is the tracking table's write enable, one flop that drives all four tracking banks across the south
row's stacked pair; a copy of the flop beside each bank pair is what would be tried next. The other four are lane
2's chain loop, from a chain bank's read data to the next segment's fields. Lane 2's pair stands at the east end
of the south row, farthest from the band's chain walkers; moving lane 2's walker cells towards its pair by a
placement region, or swapping lanes 1 and 2 in the row so that the longer walk lies on the shorter wire, would be
tried next. Both are SRAM paths on typical-only views, so their slack is an estimate.

Setup, shift mode at SS: the five worst are the bounded paths from ``rst_n``, which in shift acts directly on
the flops, to ``u_reply/address_valid`` (+254.3), ``g_lane[0].u_chain/context_outstanding[5]`` (+254.8),
``context_inflight[0]`` (+269.6), ``context_outstanding[2]`` (+277.8) and ``context_outstanding[1]`` (+280.5). The
reset tree from the south-edge pin reaches lane 0's chain walker in the band and the reply unit by the east
column; a second buffer tree of ``rst_n`` rooted at the band's middle would be tried next. Every clocked path of
shift has more than 6.5 ns of slack.

Hold, functional and shift mode at FF (the same paths in both):

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
   * - ``u_landing/pool_write_data[0]$_DFF_P_``
     - ``u_pool/g_bank[2].u_sram/u_macro``
     - +2.6
   * - ``u_landing/pool_write_data[23]$_DFF_P_``
     - ``u_pool/g_bank[0].u_sram/u_macro``
     - +2.7
   * - ``u_landing/pool_write_data[120]$_DFF_P_``
     - ``u_pool/g_bank[2].u_sram/u_macro``
     - +2.9
   * - ``u_reply/port_beat[102]$_DFF_P_``
     - ``u_reply/out_queue[246]$_DFFE_PP_``
     - +3.0
   * - ``u_dispatch/buffer_data[169]$_DFFE_PP_``
     - ``u_dispatch/u_fifo_odd/u_macro``
     - +3.1

Four are write data into SRAMs, whose typical-only views need hold at every corner, from flops that placement
puts close to the pins. The repair keeps a margin of 5 ps in the flow's timing, and sign-off reads these paths
about 2.5 ps lower, so they end near +2.6 ps. The fourth path is a scan path, from one flop's output to the
next one's scan input. No path was padded beyond the margin. Next would be a hold margin for macro data pins of
its own, or repair on sign-off's own extraction rather than the flow's.

Open
----

- Detailed routing of the signed-off layout started with 5 tracks of global-route overflow (three on M6 under
  an M8 strap in the south row, two at the dispatch FIFO pin face), all within free tracks, against the rule of
  starting with none. Run r14 started with none; the scan-output buffers that sign-off's port check needs, added
  after it, brought the excess back, and more rounds of rip-up (r18) did not remove it.
- The hand-off views' own comparison fails on the setup of ``host_rd_ready`` (open items).

Not run in this record: a release run (``signoff run --release``), and a second whole run that would compare
with runs/signoff.csv.
