# Plinth-MQE

Plinth-MQE is the message queue engine of a tri-mode RAID-on-chip adapter, behind its PCIe Gen5 x8 host
port. The host posts request descriptors, the engine reads each 128-byte request frame, walks the
scatter-gather list in the frame and in its chained segments, and sends one 256-bit I/O descriptor per element
to the back-end protocol engines. For each back-end completion it writes a reply frame and a reply descriptor
into host memory. It is one flat level, `mqe`, in ASAP7 at 1.05 GHz, built with three walker lanes
(27 SRAM macros).

![Placed layout](runs/layout.png)

The picture is the placed design of run place-l3 (runs/runs.rst): frame pool and one lane's chain buffer in
the north row, tracking, queues and two lanes' chain buffers in the south row, reply frame buffer and dispatch
FIFO in the east column.

**The design is not signed off.** It has reached global routing; detailed routing, extraction and the whole
sign-off run are open (see Status).

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 0.952 ns, setup slack >= 0 | +37.6 ps at global route, placement parasitics | place-l3, before 03e87cb |
| Hold at FF | >= 0 | +1.6 ps at global route | place-l3, before 03e87cb |
| Register clock | 4.0 ns, asynchronous | constrained; not yet timed after routing | |
| Unchained interval | at most 4.0 cycles | 3.999 | bench +test=workload, 07328e7 |
| Chained interval | at most 1,280 / (4 x 3) = 106.7 cycles | 104.44 | bench +test=chained, 07328e7 |
| West-to-east latency | at most 8 cycles | 7 | bench +test=latency, 07328e7 |
| Outline | 3:2, long axis east-west | 331.6 x 222.5 um die (1.49:1) | place-l3 |
| Utilization | 62% at the start | 62% set, 65% after placement | place-l3 |
| SLVT share of cells | at most 25% | 7.5% at global route | place-l3 |
| Signal layers | M1 to M7, M8 and M9 power only | set in the flow; not yet routed | |
| Static IR drop | at most 3% per rail | not yet run | |
| Placed cells | about 80,000 | 83,501 | place-l3 |
| Walk loop margin for the ECO | +40 ps at base sign-off | +40.1 ps at global route | place-l3 |

Figures from placement and global routing use placement parasitics and ideal or estimated clocks, and the
SRAM timing rests on typical-only macro views with a 10% derate, so they are estimates.

## Status

Closed: the specification (doc/), the reference model, the RTL of every unit at 3 lanes, the testbench with
all eleven runs passing, constraints for the functional, shift and flow modes, synthesis, the floorplan,
placement with 32 stitched scan chains, the clock tree and global routing.

Open: global-route overflow in the band under the pool, detailed routing, antenna repair, fill, GDS, the whole
sign-off run, IR drop, the hand-off views (LEF, Liberty, SPEF) and the ECO. The RTL is not frozen.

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
