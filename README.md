# Plinth-MQE

Plinth-MQE is the message queue engine of a tri-mode RAID-on-chip adapter, behind its PCIe Gen5 x8 host
port. The host posts request descriptors, the engine reads each 128-byte request frame, walks the
scatter-gather list in the frame and in its chained segments, and sends one 256-bit I/O descriptor per element
to the back-end protocol engines. For each back-end completion it writes a reply frame and a reply descriptor
into host memory. It is one flat level, `mqe`, in ASAP7 at 1.05 GHz, built with three walker lanes
(27 SRAM macros).

![Layout of the base revision](runs/layout.png)

The routed base layout of b5bbc34, from the clean build of `make signoff` (runs/closure.rst), with the
standard cells coloured by unit and the macros outlined. The frame pool and lane 0's chain buffer stand in
the north row, tracking, queues and the chain buffers of lanes 1 and 2 in the south row, the reply frame
buffer and dispatch FIFO in the east column, and the walkers in the band between the rows and in the west
strip. The ECO revision is the same layout with 49 cells added and 21 removed, none moved.

Two revisions ship. The base follows a chain element after an end-of-list flag; the ECO revision ends the walk
there and reports it in the early-end bit of the completion status (Plinth-MQE specification, Functional ECO). The ECO is
a patch in eco/ and a scripted stage on the base's routed database.

**Release 1.0 is commit c1126ad** (tag `release-1.0`). There `signoff run --release` gave `SIGNOFF PASS mqe: 29
passed` and `SIGNOFF PASS mqe_eco: 30 passed` (antenna, rebuilt, levels and faults not applicable, and frozen
for the base), with signoff/pending empty (runs/release.rst). Both runs judged the layouts that `make signoff`
builds from a clean checkout. Run in a fresh clone of 423ff7c, it rebuilt those layouts unchanged, gave the
same two verdicts and passed every own check (runs/release.rst), as it had at b5bbc34 (runs/closure.rst). In
the ECO revision the frozen ports, pins, pin order, outline and clock tree are unchanged.

## Targets and results

Every figure comes from the one `make signoff` run from a clean checkout at b5bbc34 (runs/closure.rst for the
base, runs/eco.rst for the ECO): "sign-off" is its sign-off run of that revision, "bench" the run of the
sign-off bench named, "floorplan check" and "flow route check" its own checks of the layout. The release runs
at c1126ad, on the same layouts, gave the same sign-off figures (runs/release.rst).

| Target | Specification | Base (b5bbc34) | ECO revision (b5bbc34) | Run |
| --- | --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 0.952 ns, setup slack >= 0 | +78.4 ps | +77.0 ps | sign-off |
| Hold at SS, TT and FF | >= 0 | +13.2, +8.8, +2.6 ps | +13.3, +8.8, +2.7 ps | sign-off |
| Scan shift mode | 10 ns, setup and hold >= 0 | +254.3 ps setup at SS, +2.6 ps hold at FF | +254.2 ps setup at SS, +2.7 ps hold at FF | sign-off |
| Register clock | 4.0 ns, asynchronous | timed in every mode and corner, crossings pass | as base | sign-off |
| Port budgets | 380 ps host, 475 ps back-end, 1.8 ns register port | met, port skew 8.8 ps | met, port skew 8.8 ps | sign-off |
| Unchained interval | at most 4.0 cycles | 4.0 | 4.0 | bench +test=workload |
| Chained interval | at most 1,280 / (4 x 3) = 106.7 cycles | 104.5 (ratio 0.980) | 104.5 (ratio 0.980) | bench +test=chained |
| West-to-east latency | at most 8 cycles | 7 | 7 | bench +test=latency |
| Outline | 3:2, long axis east-west, fixed at RTL freeze | die 334.04 x 224.14 um, 74,872 um2, 1.490:1 | unchanged (frozen) | sign-off |
| Utilization | 62% at the start | 62.1% at the floorplan, 65.8% routed | 65.8% routed | floorplan check, sign-off |
| Signal layers | M1 to M7, M8 and M9 power only | met, 0 router violations, 0 DRC markers judged | met, 0 router violations, 0 DRC markers judged | sign-off |
| SLVT share of cells | at most 25% | 3.9% placed, 3.2% routed | 3.2% routed | floorplan check (routed: on the final DEF, c1126ad) |
| Static IR drop | at most 3% per rail | 1.31% (9.1 mV) | 1.31% (9.1 mV) | sign-off |
| Clock-pin slew at TT | at most 60 ps | 31.2 ps | 31.2 ps | sign-off |
| Placed cells | about 80,000 | 92,661 at 3 lanes | 92,689 | sign-off |
| Walk loop margin for the ECO | +40 ps at base sign-off | +85.4 ps | +75.0 ps (>= 0) | flow route check |
| ECO cells added or moved | at most 400 | | 49 added, 0 moved (21 removed) | ECO sign-off |

Mixed traffic has no target: with every third request chained, the bench measures 35.00 cycles a request
(`+test=interleaved`). Slack, power and IR drop rest on typical-only SRAM views with a 10% derate and on the
macro powers that the specification gives, so they are estimates.

## Status

Closed: the specification (doc/), the reference model, the RTL of every unit at 3 lanes, the testbench with all
twelve runs passing, coverage (99.8% of lines, 99.1% of branches) and mutants (30 of 30 and 20 of 20), the
frame-read spacing at the port, the review findings V6, V10 and R3, constraints for the functional, shift and
flow modes, the fixed outline, the base layout to GDS with SIGNOFF PASS, the ECO patch, its tests and its stage
on the routed base with SIGNOFF PASS, the scan shift, four-state, equivalence and port-trace checks of both
revisions, the hand-off views (`make views-all`), whose Liberty models agree with the layout within 2 ps
on all 408 compared figures of each revision (runs/views.rst), and release 1.0.

Open:

- detailed routing of the signed-off layout started with 5 tracks of global-route overflow, all within free
  tracks (runs/closure.rst),
- the block's hold margin at FF is thin (+2.6 ps base, +2.7 ps ECO), and no flat timing of a chip around it was
  run (doc/integration.rst),
- the DRC deck of the sign-off ran on 157 of the die's 782 windows, and the kit has no LVS deck, so the GDS's
  wiring was traced to the cell pins without device extraction (runs/release.rst).

Only `SIGNOFF PASS` counts as signed off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

`make signoff` rebuilds both revisions from a clean build and runs both sign-offs and every own check (about
two hours). Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`,
`make eco-layout` (the ECO on the routed base), `make views-all` (hand-off views of both revisions), `make
traces` (port traces of both revisions, RTL and netlist), `make picture`, the own checks `make xcheck`,
`make scan-check`, `make equiv-check`, `make eco-equiv`, `make trace-compare TRACE_BASE=REV`, and `make cases`
to regenerate the testbench's case files from the model (`make eco-cases` for the ECO's). `build/` should be a link to a folder
outside the checkout (for example under /var/cache).

## Tools

The project needs the installed sign-off command `signoff`, which judges the design (configuration in
signoff/, locked limits in signoff/mqe.limits.toml). Only its verdict SIGNOFF PASS counts as signed off.
Synthesis, place and route, simulation and equivalence run on the tools listed in tools/README.rst, through
OpenROAD-flow-scripts and the ASAP7 platform in `$FLOW_HOME`, with KLayout for pictures, OpenSTA for the views' comparison and Verilator for the
testbench.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| sram/ | simulation models of the three SRAM macros |
| model/ | Python reference model and the generator of the testbench's cases |
| tb/ | self-checking testbench and the four-state reset bench |
| tests/cases/ | generated cases and the bad inputs of the own checks |
| constraints/ | SDC of the functional, shift and flow modes |
| flow/ | floorplan, pins, macros, power grid, scan, clock tree and repair scripts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| scripts/ | the project's own checks |
| eco/ | the ECO revision's RTL and testbench patches and its design file |
| mk/ | make rules of the hand-off views and of the ECO's patched copy |
| signoff/ | sign-off configurations of both revisions, locked limits and open items |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the run table and the records of runs that decided something |
