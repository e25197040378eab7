# Plinth-MQE

Plinth-MQE is the message queue engine of a tri-mode RAID-on-chip adapter, behind its PCIe Gen5 x8 host
port. The host posts request descriptors, the engine reads each 128-byte request frame, walks the
scatter-gather list in the frame and in its chained segments, and sends one 256-bit I/O descriptor per element
to the back-end protocol engines. For each back-end completion it writes a reply frame and a reply descriptor
into host memory. It is one flat level, `mqe`, in ASAP7 at 1.05 GHz, built with three walker lanes
(27 SRAM macros).

![Routed layout](runs/layout.png)

The picture is the routed layout of the routing record (runs/route_n14.rst): frame pool and one lane's chain
buffer in the north row, tracking, queues and two lanes' chain buffers in the south row, reply frame buffer and
dispatch FIFO in the east column, the logic in the band between the rows and in the west strip.

**The design is not signed off.** The whole sign-off run on the routed layout of RTL fb8ba0f ended SIGNOFF FAIL
with 27 checks passed and two failed: the reset crossing of the port flops and the missing record of figures
(runs/signoff_full.rst). The reset crossing was fixed in the RTL at 048ed91 and passes on the layout rebuilt from
it, but the whole sign-off has not been run again on that layout. The record stands in signoff/pending.

## Targets and results

Figures are from the whole sign-off run on the routed layout of RTL fb8ba0f (runs/signoff_full.rst) unless the
row names another run. The layout rebuilt at 048ed91, after the reset change, gives +56.4 ps of setup at SS, +3.3 ps
of hold at FF and a walk loop of +108.4 ps in the flow's own route check.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 0.952 ns, setup slack >= 0 | +0.102 ns | sign-off |
| Hold at SS, TT and FF | >= 0 | +0.0041, +0.0031, +0.0016 ns | sign-off |
| Scan shift mode | 10 ns, setup and hold >= 0 | +0.289 ns setup at SS, +0.0016 ns hold at FF | sign-off |
| Register clock | 4.0 ns, asynchronous | timed in every mode and corner, crossings bounded to 0.952 ns | sign-off |
| Port budgets | 380 ps host, 475 ps back-end, 1.8 ns register port | met, port registers within 12 ps of the mean arrival | sign-off |
| Unchained interval | at most 4.0 cycles | 4.0 | bench +test=workload |
| Chained interval | at most 1,280 / (4 x 3) = 106.7 cycles | 104.44 (ratio 0.979) | bench +test=chained |
| West-to-east latency | at most 8 cycles | 7 | bench +test=latency |
| Outline | 3:2, long axis east-west | die 334.04 x 224.14 um (1.49:1) | route_n14 |
| Utilization | 62% at the start | 62% at the floorplan, 65.9% placed and routed | sign-off |
| Signal layers | M1 to M7, M8 and M9 power only | met, 0 router violations, 0 DRC markers judged | sign-off |
| SLVT share of cells | at most 25% | 3.4% | route_n14 |
| Static IR drop | at most 3% per rail | 1.17% (8.2 mV) | sign-off |
| Clock-pin slew at TT | at most 60 ps | 24.8 ps | sign-off |
| Placed cells | about 80,000 | 93,055 at 3 lanes | sign-off |
| Walk loop margin for the ECO | +40 ps at base sign-off | +124.1 ps (flow report, extracted) | route_n14 |

Slack, power and IR drop rest on typical-only SRAM views with a 10% derate and on the macro powers that the
specification gives, so they are estimates. The DRC deck ran on 157 of the die's 782 windows.

## RTL freeze

The RTL is frozen at fb8ba0f, and with it the outline: a die of 334.04 x 224.14 um (core 329.67 x 219.78 um,
72,455 um2), 3:2 with the long axis east-west, from 62% utilization of the frozen netlist (78,820 cells and 27
macros, 44,960 um2). After the freeze an RTL change needs a reason from a report, a review or a failing test;
the one made since is the port reset change named above (doc/spec.rst, RTL freeze).

## Status

Closed: the specification (doc/), the reference model, the RTL of every unit at 3 lanes (frozen at fb8ba0f),
the reset crossing of the port flops (fixed after the freeze, at 048ed91), the testbench with all ten runs passing, coverage and mutants (29 of 30 and 20 of 20), constraints for the
functional, shift and flow modes, synthesis, the floorplan, placement with 32 stitched scan chains, the clock
tree, routing with no violation, the GDS, the scan shift simulation, the four-state reset check and the
equivalence of the final netlist to the RTL.

Open (signoff/pending):

- runs/signoff.csv, which needs a recording run of the whole sign-off,
- the 16-cycle frame-read spacing of the specification, which the RTL does not meet (`+strict_spacing`),
- `scan_out` unknown in functional mode on the netlist.

Not done: the hand-off views (LEF, Liberty, SPEF as deliverables), the functional ECO, and the review findings
V6 and V10 (doc/design_review.rst). Only `SIGNOFF PASS` counts as signed off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make picture`, the own
checks `make xcheck`, `make scan-check`, `make equiv-check`, `make trace-compare TRACE_BASE=REV`, and
`make cases` to regenerate the testbench's case files from the model. `build/` should be a link to a folder
outside the checkout (for example under /var/cache).

## Tools

The project needs the installed sign-off command `signoff`, which judges the design (configuration in
signoff/, locked limits in signoff/mqe.limits.toml). Only its verdict SIGNOFF PASS counts as signed off.
Synthesis, place and route, simulation and equivalence run on the tools listed in tools/README.rst, through
OpenROAD-flow-scripts and the ASAP7 platform in `$FLOW_HOME`, with OpenROAD for pictures and Verilator for the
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
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, design review and integration notes |
| runs/ | the run table and the records of runs that decided something |
