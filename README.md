# Murten-ROB

Murten-ROB is the multi-link receive reorder engine of a Wi-Fi 7 client SoC.
Three link receive paths deliver validated MPDUs, a match table maps their keys
to block-ack sessions, and one read-modify-write pipeline marks each sequence
number in its session's 1024-bit scoreboard and answers the link with a
verdict. Out-of-order descriptors wait in 32-slot rings per session and are
released in order on a 128-bit AXI4-Stream to host DMA, while BlockAck bitmaps
stream to MAC-TX. The block is one flat level in ASAP7 with full scan (56
chains) and clock gating, and runs at 900 MHz (mode high) and 400 MHz (mode
low). It is built with NUM_SESSIONS = 24 (three scoreboard and three
descriptor SRAMs), the setting whose synthesized size lies nearest the
specification's 48,000 logic cells (runs/r01_sizing.rst).

![routed layout, signal layers M3 to M7 and the supply straps, run r19](runs/r19_routed.png)

The specification is doc/plan.rst with doc/interface.rst, the review table is
doc/design_review.rst, the protocol models are described in doc/models.rst,
and the integration notes are in doc/integration.rst.

## Status

Not signed off. The figures below come from commit f55dd45 unless the table
names another. The frozen RTL has been taken through every stage to a routed
GDS: synthesis, scan stitching, floorplan and grid, placement, the clock tree
with timing repair, global and detailed routing, fill and extraction, and a
scripted ECO on the routed database (r18). A complete `signoff run` in every
mode at the slow, typical and fast corners was made on the ECO stage's
database and GDS (r19), and an earlier one on the previous layout (r17).

r19 ended SIGNOFF OPEN: 27 checks passed, among them setup in every mode at
every corner, hold in modes high and low, clocks, electrical, IR drop, DRC,
LVS, equivalence, the RTL comparison, crossings, gate simulation, power,
mutants and coverage; the one open item is hold in mode shift at FF, -4.7 ps
on 72 paths from the link data ports (runs/r19_signoff.rst). Each failure of
r17, the first complete run, was traced to its cause and is mended in r19.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| throughput, workload run | >= 990 MPDU per 1000 cycles | 997.6 | signoff goals, r19 | f55dd45 |
| verdict latency, uncontended | <= 8 cycles | within 8 in every run (assertion in every run) | bench, all runs | 5cba732 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 17 of 20 | signoff --only mutants, CI | 5cba732 |
| coverage of lines and branches | >= 90% | 98.1% and 97.5%, no exclusion | signoff --only coverage, CI | 5cba732 |
| setup slack, every mode and corner, routed | >= 0 | passes in signoff (slack check); +6.1 ps at SS in the flow's own timing | r19, r18 | f55dd45 |
| hold slack, modes high and low, routed | >= 0 | passes in signoff; +2.1 ps at FF in the flow's own timing | r19, r18 | f55dd45 |
| hold slack, mode shift, routed | >= 0 | -4.7 ps at FF on 72 link data inputs (open); passes at SS and TT | r19 | f55dd45 |
| insertion delay, each PLL pin to every sink | <= 420 ps | 390.4 ps (high), 392.0 ps (low), extracted | check-clock on 7_eco | f55dd45 |
| clock skew, modes high and low | <= 80 ps | 89.1 ps (open): SRAM clock pins at 301 to 340 ps | check-clock on 7_eco | f55dd45 |
| idle standard-cell power / full load, mode high | <= 15% | 6.15% (22.4 mW full load, 1.38 mW idle, typical corner, extracted) | check-power on 7_eco | f55dd45 |
| SLVT share of cells | <= 28% | 10.24% | check-slvt on 7_eco | f55dd45 |
| static IR drop per rail | <= 2.5% | 1.58% VDD, 1.74% VSS (12.2 mV) | r19 | f55dd45 |
| utilization at floorplan | 54% | 53.84% (58.82% after the tree, repair and ECO) | check-utilization on 7_eco | f55dd45 |
| scan chain length | <= 300 flops | 286 (56 chains); shift simulation passes on the routed netlist | check-scan on 7_eco | f55dd45 |
| shortest core_clk pulse in rate switches | >= 555 ps | 555 ps (the mac_clk low phase) | check-switching | f55dd45 |
| control outputs known after reset (four-state) | no X | pass | check-xcheck | f55dd45 |

Closed: the specification, review table and models; the full RTL at 24
sessions, frozen at 1b87053 with the outline fixed (die 197.640 x 131.760 um,
26,041 um2, 53.84% at floorplan), with one later change whose reason came
from the RTL comparison of r16 and r17 (doc/plan.rst, RTL freeze); the
reference model and testbench (twelve runs, all passing, with every model
counterexample as a directed case); mutants and coverage, both in CI; the
switching, four-state, session-count and scan shift simulations; the
constraints of the three modes; the flow to GDS with its ECO stage; the
hand-off views (`make views`: GDS, LEF, netlist, Liberty and SPEF at the slow
and fast corners, the three modes' SDC; built outside CI at f55dd45); the
project's own checks in `make signoff`; the CI checks (14 minutes 23 seconds
on a clean clone at 6339ce1).

Open, as listed in signoff/pending: hold in mode shift at FF on the link data
inputs (-4.7 ps, 72 endpoints), which the flow's constraints time against
core_clk only; the project's skew target (89.1 ps against 80), since the
SRAM clock pins arrive 50 to 90 ps before the latest register. The flow's figures and
every timing figure rest on the SRAMs' typical-only models, so paths through
them are estimates. The ECO lists two cells whose nets it always routes
again, because the router stopped on their SE pins (DRT-1231) without them
(runs/r18_flow.rst). The hold repair spends more delay cells than a repair at
shared drivers would (9,168 after the tree, about 5% of the core).

Mutant survivors (signoff --only mutants in CI at 5cba732), each with the
reason no directed test catches it: rate_switch's request flag inverted
(survivor 13) delays taking a switch request by one cycle, which the
specification does not time; a timeout-wheel slot register reloaded on every
event (90) costs one arbitration round inside the 64-cycle slack;
release_engine's second-fill flag stuck at 1 (95) and the lost reset of a
timer's expired flag (110) change nothing that reaches a port.

## Building and testing

The project needs the installed `signoff` command, which is the project's
sign-off, together with Yosys (with read_slang), OpenROAD, KLayout, Verilator,
Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` also needs the Debian package rumur.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (lock, design, bench, mutants and coverage by `signoff`, the session-count simulations, the flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan and scan check with its self-test); about 15 minutes |
| `make bench` | the testbench, every run, with Verilator |
| `make model` | the Murphi models (outside CI) |
| `make flow-place` | synthesis, scan, floorplan, power grid and placement, with timing reports per mode |
| `make flow-backend` | the rest of the flow to GDS: clock tree, timing repair, global and detailed route, fill and extraction, ECO |
| `make signoff` | everything from a clean checkout: the flow to GDS, `signoff run` in full, and the project's own checks (`check-clock`, `check-slvt`, `check-utilization`, `check-power`, `check-scan`, `check-switching`, `check-xcheck`); hours, outside CI |
| `make views` | hand-off views of the routed block (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode), outside CI |
| `make layout-image` | the layout picture in runs/ |

Make `build/` a link to a folder outside the checkout before long runs. Each
flow stage is redone when the content of its inputs changes. Results repeat
exactly only at a fixed thread count: r18 ran with FLOW_THREADS=8, detailed
routing with ROUTE_THREADS=14 and the ECO stage with ROUTE_THREADS=10
(`make flow-eco FLOW_THREADS=8 ROUTE_THREADS=14`, then the ECO stage again
with `ROUTE_THREADS=10`). At other counts the router can stop on other pins
(DRT-1231), which then join eco_reroute_cells in flow/settings/eco.tcl.
