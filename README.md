# Plinth-MQE

Plinth-MQE is the message queue engine of a tri-mode RAID-on-chip adapter, behind its PCIe Gen5 x8 host
port. The host posts request descriptors, the engine reads each 128-byte request frame, walks the
scatter-gather list in the frame and in its chained segments, and sends one 256-bit I/O descriptor per element
to the back-end protocol engines. For each back-end completion it writes a reply frame and a reply descriptor
into host memory. It is one flat level, `mqe`, in ASAP7, built with three walker lanes (27 SRAM macros), in
two speed grades: the standard grade at 1.05 GHz and the fast grade at 1.2 GHz, with the same RTL, ports, die,
pins and supply pins. An eight-lane derivative with all 37 macros, `mqe8`, is built from the same RTL in two
levels, with the chain walker hardened as `mqe_chain_walker`; its top is routed and is not signed off
(Eight-lane derivative, below).

![Layout of the base revision](runs/layout.png)

The routed base layout of the standard grade from run s11 (runs/claim.rst), with the standard cells coloured by
unit, the macros outlined and the 63 spare clusters framed in black. The frame pool and lane 0's chain buffer
stand in the north row, tracking, queues and the chain buffers of lanes 1 and 2 in the south row, the reply frame
buffer and dispatch FIFO in the east column, and the walkers in the band between the rows and in the west strip,
where the clusters stand on a 20 um grid. The fast grade has the same macro rows, pins and spare plan, and its own
placement, tree and routing (runs/layout_fast.png).

Two revisions ship in each grade. The base follows a chain element after an end-of-list flag; the ECO revision
ends the walk there and reports it in the early-end bit of the completion status (Plinth-MQE specification,
Functional ECO). The base carries 1,638 spare cells in 63 clusters (Plinth-MQE specification, Spare cells), and
the ECO revision is a metal-only change on them: a scripted stage on the routed database of its own grade's base
rewires 44 spares in the standard grade and 37 in the fast grade, and leaves every base cell, filler and decap in
its place, so only metal and via masks change. The all-layer ECO of releases 1.0 and 1.1 remains buildable at
their commits. The fast grade's timing plan is in the specification (Speed grades) and its closure in
runs/fast_grade.rst.

**Release 1.0 is commit c1126ad** (tag `release-1.0`), the standard grade. There `signoff run --release` gave
`SIGNOFF PASS mqe: 29 passed` and `SIGNOFF PASS mqe_eco: 30 passed` (antenna, rebuilt, levels and faults not
applicable, and frozen for the base), with signoff/pending empty (runs/release.rst). Both runs judged the
layouts that `make signoff` builds from a clean checkout. Run in a fresh clone of 423ff7c, it rebuilt those
layouts unchanged, gave the same two verdicts and passed every own check (runs/release.rst), as it had at
b5bbc34 (runs/closure.rst). In the ECO revision the frozen ports, pins, pin order, outline and clock tree are
unchanged.

**Release 1.1 is commit a4b130f** (tag `release-1.1`), which adds the fast grade. There `signoff run --release` gave `SIGNOFF PASS`
for `mqe` (29 passed), `mqe_eco` (30), `mqe_fast` (29) and `mqe_fast_eco` (30), with signoff/pending empty
(runs/release.rst), on the layouts that `make signoff-grade` of each grade rebuilt from clean checkouts of
4f6a70f, whose build files are those of the release (runs/signoff_grades.rst).

**Release 1.2 is commit b9e1112** (tag `release-1.2`), which puts the spare cells into both grades' bases and makes each ECO revision a metal-only change.
There `signoff run --release` gave `SIGNOFF PASS` for `mqe` (29 passed), `mqe_eco` (30), `mqe_fast` (29) and
`mqe_fast_eco` (30), with signoff/pending empty, on the layouts that `make signoff` rebuilt from a clean
checkout of 7e69974 (runs/release.rst, runs/signoff_spares.rst). Repeated as one `make signoff` in a clean clone
of 15b20d8, with the sign-off runs under memory reservations, it rebuilt the four layouts byte for byte, gave the
same four verdicts and figures, and exited 0 after 3 hours 27 minutes (runs/release.rst).

**After release 1.2** the RTL mends two faults that every release has (runs/mends.rst). The chain walker could
overwrite a new walk's segment read before the read arbiter took it, so that the request never completed and a
lane stopped using that walk slot. The register port could change the held counter value, or the held copy of
`CONTROL` and `RING_BASE`, while the other clock domain took it across a reset. Every layout was built again from
the mended RTL (run s10 of both grades, block run b4 and top run d13, whose layouts build at 91592db). A third
mend followed: the
core's claim on the held copy on leaving reset could be cancelled by a copy that the register side made as the
claim arrived, so that a register reset could still change the copy under the core's take (runs/claim.rst). The
claim now reaches the register side through a synchronizer of its own. Both grades' layouts and the derivative's
top were built again (run s11, top run d14; block run b4 holds no register port and stands), with four flow
changes that the new layouts needed: two of the ECO stage, a setup reserve in the fast grade's base for the ECO and
the walk loop, and a port buffer that the fast grade's repairs had taken off `rst_n`. The sign-off runs with
`--record` gave `SIGNOFF PASS` for `mqe` (28 passed), `mqe_eco` (29), `mqe_fast` (28), `mqe_fast_eco`
(29) and, repeated on b4, `mqe_chain_walker` (28). No release run has been made of them. No ECO script or
patch became unneeded by the new layouts, so none moved out of the build. The layouts of release 1.2 are built at
its commit, and those of run s10, with the claim fault, at 91592db.

## Targets and results

Every figure comes from run s11 (runs/claim.rst), in which `make signoff-grade` of each grade rebuilt both
revisions from a clean clone, the standard grade at 2e0907d and the fast grade at 5da16b8: "sign-off" is its
sign-off run of that grade and revision, "bench" the run of the sign-off bench named, "floorplan check", "spare
check", "route check" and "final cell report" its own checks and reports of the layout. The CI run of dae8ba5
rebuilt the final DEFs of both bases and of the standard ECO revision byte for byte.

| Target | Specification | Standard base | Standard ECO | Fast base | Fast ECO | Run |
| --- | --- | --- | --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 0.952 ns standard, 0.833 ns fast, setup slack >= 0 | +68.3 ps | +68.3 ps | +36.0 ps | +26.9 ps | sign-off |
| Hold at SS, TT and FF | >= 0 | +12.0, +8.9, +4.5 ps | +12.0, +8.9, +4.5 ps | +10.2, +8.5, +4.3 ps | +10.2, +8.5, +4.5 ps | sign-off |
| Scan shift mode | 10 ns, setup and hold >= 0 | +282.5 ps setup at SS, +4.5 ps hold at FF | +283.0 ps, +4.5 ps | +216.3 ps, +4.3 ps | +216.3 ps, +4.5 ps | sign-off |
| Register clock | 4.0 ns, asynchronous | timed in every mode and corner, crossings pass | as base | as standard | as standard | sign-off |
| Port budgets | 380 ps host, 475 ps back-end, 1.8 ns register port | met, port skew 14.5 ps | met, port skew 14.5 ps | met, port skew 12.3 ps | met, port skew 12.3 ps | sign-off |
| Unchained interval | at most 4.0 cycles | 4.0 | 4.0 | 4.0 | 4.0 | bench +test=workload |
| Chained interval | at most 1,280 / (4 x 3) = 106.7 cycles | 104.5 (ratio 0.980) | 104.5 (ratio 0.980) | 104.5 (ratio 0.980) | 104.5 (ratio 0.980) | bench +test=chained |
| West-to-east latency | at most 8 cycles | 7 | 7 | 7 | 7 | bench +test=latency |
| Outline | 3:2, long axis east-west, fixed at RTL freeze | die 334.04 x 224.14 um, 74,872 um2, 1.490:1 | unchanged (frozen) | as standard | unchanged (frozen) | sign-off |
| Utilization | 62% at the start | 62.0% at the floorplan, 66.0% routed, of which the spares take 0.24 points | 66.0% routed | 62.2% at the floorplan, 66.2% routed, of which the spares take 0.24 points | 66.2% routed | floorplan check, sign-off, spare report |
| Signal layers | M1 to M7, M8 and M9 power only | met, 0 router violations, 0 DRC markers judged | met, the ECO changes M1 to M7 and their vias only | met, 0 router violations, 0 DRC markers judged | met, the ECO changes M1 to M7 and their vias only | sign-off, ECO layers report |
| SLVT share of cells | at most 25% | 3.2% (3,027 of 93,202) | 3.2% (same cells) | 4.2% (3,950 of 93,773) | 4.2% (same cells) | final cell report |
| Static IR drop | at most 3% per rail | 1.55% (10.8 mV) | 1.55% | 1.69% (11.8 mV) | 1.69% | sign-off |
| Clock-pin slew at TT | at most 60 ps | 25.0 ps | 25.0 ps | 23.8 ps | 23.8 ps | sign-off |
| Placed cells | about 80,000 | 92,191 function cells and 1,638 spares at 3 lanes | the same cells | 92,762 function cells and 1,638 spares | the same cells | sign-off, spare check |
| Power, sustained workload | reported | 185.0 mW at 1.05 GHz | 185.1 mW | 201.1 mW at 1.2 GHz | 201.1 mW | sign-off |
| Walk loop margin for the ECO | +40 ps at base sign-off in both grades | +82.7 ps | +70.3 ps (>= 0) | +66.9 ps | +49.7 ps (>= 0) | route check |
| ECO cells added or moved | at most 400 | | 0 added, 0 moved, 0 resized, 0 removed; 44 spares used, 213 nets rerouted | | 0, 0, 0, 0; 37 spares used, 204 nets rerouted | ECO sign-off (frozen with base layers) |

Mixed traffic has no target: with every third request chained, the bench measures 35.00 cycles a request
(`+test=interleaved`). Slack, power and IR drop rest on typical-only SRAM views with a 10% derate and on the
macro powers that the specification gives, so they are estimates. The throughput and latency figures are in
cycles of each grade's own clock, and the bench's host answers a chain fetch in 1,280 of them (Plinth-MQE
specification, Speed grades).

## Eight-lane derivative

![Layout of the eight-lane derivative](runs/layout_mqe8.png)

The routed top `mqe8` of run d15 (runs/levels.rst, `make mqe8-picture`), 437.778 x 291.87 um, with the 8 copies of
the hardened chain walker side by side in the south row (outlined, tinted by lane group), the host-side queues,
tracking table and frame pool in the north row, the reply frame buffer and dispatch FIFOs in the east column, and
the frame walkers of all lanes in the band under the pool, with the top's 87 spare clusters. Each block is one
chain pair with a strip of walker logic on its north edge, where all its pins stand (Plinth-MQE specification,
Eight-lane derivative). Runs b5 and d15 are the flows of b4 and d14 (the RTL with all three mends) with the
block's abstract blocked whole on every layer but M6, up to its pins, so that the top routes across a block on
M6 alone; b5 is b4's flow again.

| Target | Specification | `mqe8` (top) | `mqe_chain_walker` (block) | Run |
| --- | --- | --- | --- | --- |
| Stage reached | GDS, signed off | routed to GDS, 0 router violations; whole sign-off `SIGNOFF OPEN`: lvs, drc, routing, equiv, rtl, bench, coverage, mutants, gatesim, goals, size, structure, placement, grid, macros, power, parasitics, electrical, corners, clocks, sdc, constrained, levels and record pass; crossings, slack and IR drop open in signoff/pending | SIGNOFF PASS (28 passed) | d15 sign-off on the 8-lane cases, b5 sign-off |
| Core clock at SS | 0.952 ns, setup slack >= 0 | -122.8 ps at sign-off and -105.4 ps in the route check (the reply unit's frame SRAMs to the host port's beat registers), no repair after global routing | +19.2 ps | d15 sign-off, route check, b5 sign-off |
| Hold at FF | >= 0 | -14.1 ps at sign-off, -12.9 ps in the route check (the reply unit's ready entries into a frame SRAM's write data), -3.3 ps at TT, met at SS | +6.5 ps (SS +24.9, TT +12.5) | d15 sign-off, route check, b5 sign-off |
| Walk loop and chain loop | +40 ps at base sign-off | walk loop -60.1 ps at placement, -139.6 ps at global route, -83.6 ps in the route check | chain loop +120.9 ps at global route | d15, b5 stage reports, route check |
| Static IR drop | 3% shared as 1.5% per level | 77.165% on VDD and 66.099% on VSS (MISS) in the three cell rows under the grid's clearance over the blocks' pin edges | 0.93% (6.5 mV) | d15 and b5 sign-off |
| Outline | 3:2, 62% starting | die 437.778 x 291.87 um (1.500:1), 62.5% of the core at the floorplan | 41.58 x 125.28 um | floorplan check |
| Cells | top: 160,000 at most; block: 12,000 at most | 76,391 synthesized (blocks apart), 108,403 in the final cell report, 2,262 spare cells in 87 clusters | 4,426 synthesized | sign-off, final cell report |
| Block's Liberty models against its layout | within 2 ps | | 264 of 264 figures at SS, TT and FF | block-views-compare |
| Flat timing of both levels | >= 0 | setup -105.1 ps at SS (-41.2 ps into a block, -15.8 ps out of one), hold +1.2, -3.2 and -12.9 ps at SS, TT and FF; misses pending | | flat-timing on d15 and b5 |
| Own checks | pass | floorplan and scan rules, route check with its misses pending, scan shift of 32 chains through the blocks, four-state, equivalence, traces (26,153 identical): pass | floorplan and scan rules, route check, equivalence: pass | levels-checks on d15 and b5 |
| Unchained interval, latency | 4.0 and 8 cycles at most | 4.0, 7 | as the top | d15 sign-off on the 8-lane cases |
| Bench, coverage, mutants, gate-level runs | all runs pass; sign-off's bars: 90% of lines and of branches, 85% of mutants and 70% in control logic | 12 of 12 runs on the 8-lane cases; 99.8% of lines, 99.1% of branches; 28 of 30 mutants caught, 18 of 20 in control logic; the 12 runs pass on the synthesized and the final netlist | pass in its own sign-off, on the released bench where the block stands as lanes 0 to 2 | d15 sign-off on the 8-lane cases, b5 sign-off |
| Chained interval | 1,280 / (4 x 8) = 40 cycles at most | 39.767 (ratio 0.994) | as the top | d15 sign-off on the 8-lane cases |

The top's slack rests on a flow that does not yet repair after global routing, which did not converge at 8 lanes
(runs/levels.rst). Slack, power and IR drop rest on typical-only SRAM views, so they are estimates.

## Status

Closed: the specification (doc/), the reference model, the RTL of every unit at 3 lanes with the three mends after
release 1.2 and their assertions, the testbench with all twelve runs passing, coverage (99.8% of lines, 99.1% of
branches), the frame-read spacing at the port, the review findings V6, V10 and R3, constraints for the functional,
shift and flow modes of both grades, the fixed outline, the spare-cell plan in both grades' bases and its review
(P1 to P13), both bases and both metal-only ECO revisions of run s11 to GDS with SIGNOFF PASS, the frozen base
layers of both ECO revisions (0 cells added, moved, resized or removed), the spare, scan shift, four-state,
register port, equivalence and port-trace checks of all four layouts, the hand-off views of both revisions of
both grades (run s11: 408 of 408 figures within 2 ps in each, largest 0.58 ps; runs/claim.rst), and releases
1.0, 1.1 and 1.2.

Open:

- the mutants check of the s11 sign-off runs catches 29 of 30 (and 20 of 20 control mutants): the survivor,
  stage 1 of the register side's running-flag synchronizer stuck at 1, changes no port in the bench's runs. The
  register port's own bench (`make regs-check`) fails on it, and so does the full bench through the assertion
  `a_retake_running` with that mutant written into the RTL, but the mutants check runs the full bench on the RTL
  without its assertions and still counts it as a survivor (runs/claim.rst),
- in the register port, the held copy is steady when the core takes it on leaving reset only because a core
  reset lasts at least 15 `clk` cycles and `reg_clk` runs at 4 ns, so that a copy made before the core's claim
  reaches the register side is at least 4.5 ns old (Plinth-MQE specification, Resets); this is argued and
  simulated in the register port's own bench, with the simulator's synchronizers resolving at once, and not
  proved. A register reset that starts less than three `clk` edges before the core leaves its own reset finds
  the claim standing, so the core takes the copy as written and holds it until the register domain leaves
  reset and the reset values come,
- at 8 lanes the mixed run's two-segment walks do not reach the chain walker's fault on the RTL before its mend,
  so only the 3-lane bench shows that test failing (runs/mends.rst),
- the fast grade's ECO closes only with a setup reserve in its base for the patch's registers and the walk loop,
  which the standard grade does not need, and with the reset pins' nets kept out of its repairs; the patch takes
  LVT spares for SLVT gates, and a new patch may need a reserve of its own (runs/claim.rst),
- the eight-lane derivative's top is routed but not closed: run d15 gives setup -105.4 ps at SS and hold -12.9 ps
  at FF in the route check (-122.8 and -14.1 ps at sign-off, and -3.3 ps at TT), with the reply unit's frame
  SRAMs, which stand in the east column across the die from the host port they serve, first for both; with the
  blocks closed to the top on every layer but M6, its global route has 7,958 tracks of overflow (672 in d12); the
  top has no repair after global routing, which did not converge at this size, and the reset bypass of its
  synthesis keeps `rst_n` on the logic reset in functional mode (runs/levels.rst; Plinth-MQE design review, L1,
  L2),
- the derivative's top signs off as `SIGNOFF OPEN`, not PASS: beside slack, its IR drop reads 77.165% on VDD in
  the three cell rows that the top's grid leaves without straps over the blocks' pin edges, and crossings fails
  on the reset bypass above (runs/levels.rst),
- the mutants check of the derivative's sign-off on the 8-lane cases catches 28 of 30 mutants and 18 of 20 in
  control logic; the bench passes with each of four survivors: `u_pool.bank_grant[2]` inverted in the setting of
  `bank_mask` (`rtl/mqe_pool.sv`), stage 1 of the register side's running-flag synchronizer stuck at 1 (the
  released grades' survivor, which the register port's own bench catches), lane 6's `walk_no_data` stuck at 0
  (`rtl/mqe_frame_walker.sv`) and bit 2 of lane 4's `context_outstanding` write condition stuck at 0
  (`rtl/mqe_chain_walker.sv`); no test yet catches the other three (runs/levels.rst),
- skew between the levels, the IR split's M8 share and the block's scan chain balance are open findings of the
  derivative's review (Plinth-MQE design review, L4, L7, L9, L11),
- detailed routing starts with 2 tracks of global-route overflow in the standard grade and 4 in the fast
  grade, all on edges with free tracks, where release 1.1 had none,
- `make signoff` runs one sign-off run at a time within the machine's memory (26.5 GB at its peak at `-j 8` in
  run s11), so the four runs of the grades and the derivative's two follow one another; `make signoff` has not
  been run to its end as one command with the derivative in it (its parts have: the grades in run s11, the
  derivative's `make signoff-levels` in run d15), and clones of the build once filled the machine's disk, which
  failed one sign-off run (runs/claim.rst),
- walker cells in the macro rows' channels stand up to 37.5 um from a spare, beyond the 27 um that the spare
  check holds elsewhere; a change that needs a flop has no register map for its equivalence proof yet, and a
  gated register cannot take a spare flop without its enable as logic (Plinth-MQE design review, P2, P6, P7),
- the ECO stage has a substitute only for the masters that the current patch needs (Plinth-MQE specification,
  Metal-only changes),
- no flat timing of a chip around the block was run (doc/integration.rst),
- the DRC deck of the sign-off ran on 157 of the die's 782 windows, and the kit has no LVS deck, so the GDS's
  wiring was traced to the cell pins without device extraction (runs/release.rst),
- the flow's own make file redoes a stage when the date of its hook script changes, whatever its content
  (tools/README.rst).

Only `SIGNOFF PASS` counts as signed off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

CI runs the checks of the sources, the register port's own bench and the fast grade's bench, then three flows side
by side: both grades through detailed routing, each with its route check, spare check, scan shift, equivalence and
early sign-off, and the eight-lane derivative's block and top through detailed routing, with early sign-off of
both levels on their placed layouts, the route check of each level against signoff/pending, equivalence of each
level's netlist with its RTL and the bench on the 8-lane cases (`ci-levels`). Then it runs the standard grade's
metal-only ECO stage and its checks (route check, changed layers, equivalence, scan shift, bench). To stay near an hour it
leaves out the fast grade's ECO stage, the bad inputs of the own checks in the fast grade (they do not depend on
the grade), the spare report, the hand-off views, the derivative's flat timing and its scan, four-state and trace
checks, and the whole sign-off runs, which `make signoff` does. The derivative's sequence runs at one job
(`serial-ci-levels`), since the layout flow's own make file is not safe under a parent's job server. A CI run of
dae8ba5 in a clean clone with an empty HOME exited 0 in 25 minutes and rebuilt the final DEFs of both bases and of
the standard ECO revision of run s11 byte for byte. A CI run of 21fb0a8, the same way, ran to its end in 26 minutes
with no failing step (its exit status was not captured), beside the derivative's `make signoff-levels`, and
rebuilt both derivative levels of runs b5 and d15 byte for byte; the commits after it change documents and
records only.

`make signoff` rebuilds both revisions of both grades and the derivative from clean builds and runs the sign-off
runs and every own check, the grades and the derivative side by side (`make signoff-grade GRADE=standard` or
`GRADE=fast` does one grade, `make signoff-levels` the derivative). Each sign-off run holds a reservation of the
machine's memory and waits until it fits (runs/memory.rst), so the sign-off runs follow one another. The released
grades alone took 3 hours 27 minutes as one command (runs/release.rst). The derivative's part, `make
signoff-levels`, took 1 hour 30 minutes in run d15 (beside a CI run for 26 minutes of it), of which the top's
sign-off run took 52 minutes; the top's and the grades' sign-off runs follow one another, so the whole command
takes about four hours, beyond the three hours aimed at, and it has not been timed as one command
(runs/levels.rst).
`GRADE=fast` selects the fast grade for every target below and builds it in `build/fast/`. Other
targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make eco-layout`
(the metal-only ECO on the routed base), `make spares-check` and `make spare-report` (the spare plan's check
and cost), `make eco-layers` (the layers that the ECO changed), `make views-all` (hand-off views of both revisions), `make traces` (port traces of
both revisions, RTL and netlist), `make picture`, the derivative's `make mqe8-layouts` (block and top to GDS),
`make block-final`, `make block-views`, `make top8-final`, `make flat-timing` and `make levels-checks`, the own
checks `make xcheck`, `make regs-check` (the register port alone, in reset orders that the bench cannot time), `make scan-check`,
`make equiv-check`, `make eco-equiv`, `make trace-compare TRACE_BASE=REV`, and `make cases` to regenerate the
testbench's case files from the model (`make eco-cases` for the ECO's). `build/` should be a link to a folder
outside the checkout (for example under /var/cache).

## Tools

The project needs the installed sign-off command `signoff`, which judges the design (configuration in signoff/,
locked limits in signoff/mqe.limits.toml and signoff/mqe_fast.limits.toml). Only its verdict SIGNOFF PASS counts
as signed off. Synthesis, place and route, simulation and equivalence run on the tools listed in
tools/README.rst, through OpenROAD-flow-scripts and the ASAP7 platform in `$FLOW_HOME`, with KLayout for
pictures, OpenSTA for the views' comparison and Verilator for the testbench.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| sram/ | simulation models of the three SRAM macros |
| model/ | Python reference model and the generator of the testbench's cases |
| tb/ | self-checking testbench and the four-state reset bench |
| tests/cases/ | generated cases and the bad inputs of the own checks |
| constraints/ | SDC of the functional, shift and flow modes, and the core period of each grade |
| flow/ | floorplan, pins, macros, power grid, scan, clock tree and repair scripts, and each grade's flow settings |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| scripts/ | the project's own checks |
| eco/ | the ECO revision's RTL and testbench patches and its design file |
| mk/ | make rules of the hand-off views and of the ECO's patched copy |
| signoff/ | sign-off configurations of both grades and revisions, locked limits and open items |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the run table and the records of runs that decided something |
