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

![routed layout, signal layers M3 to M7, run r15](runs/r15_routed.png)

The specification is doc/plan.rst with doc/interface.rst, the review table is
doc/design_review.rst, the protocol models are described in doc/models.rst,
and the integration notes are in doc/integration.rst.

## Status

Not signed off. The frozen RTL has been taken through scan stitching, the
clock tree and global routing at full size, with timing met in the flow's own
constraints (setup +0.3 ps at SS, hold +0.7 ps at FF, no overflow, r14).
Detailed routing is clean (no marker after seven passes), and the finish
stage's database has setup +4.9 ps at SS and hold -1.9 ps at FF on 14
endpoints in the flow's own timing (r15). A `signoff run` on that routed
database (r16) passed setup in every mode at every corner, DRC, LVS,
equivalence, crossings, gate simulation, mutants and the bench, and failed
hold in mode shift and by 1.9 ps at FF, the IR drop and the RTL comparison.
It was still running clocks, sdc, constrained, exceptions and the last
project checks at landing, so it is not yet a
complete sign-off run. The table gives every target with the run and commit
that measured it.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| throughput, workload run | >= 990 MPDU per 1000 cycles | 997.6 | bench, test=workload | 4010d87 |
| verdict latency, uncontended | <= 8 cycles | within 8 in every run (assertion in every run) | bench, all runs | 4010d87 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 16 of 20 | signoff --only mutants | 4010d87 |
| coverage of lines and branches | >= 90% | 98.1% and 97.5%, no exclusion | signoff --only coverage | 4010d87 |
| setup slack, every mode and corner, routed | >= 0 | pass in signoff (slack check) | r16 | 084ab6d |
| setup slack, mode high, SS, flow | >= 0 | +13.5 ps placed, ideal clocks; +4.9 ps routed (OpenRCX) | r03, r15 | 1b87053, 084ab6d |
| setup slack, mode low, SS | >= 0 | +823.9 ps placed, ideal clocks | r03 | 1b87053 |
| setup slack, mode shift, SS | >= 0 | +379.4 ps placed, ideal clocks | r03 | 1b87053 |
| hold slack, modes high and low, FF, routed | >= 0 | -1.9 ps on 7 scan inputs (open) | r16 | 084ab6d |
| hold slack, mode shift, routed | >= 0 | -84.3 ps at SS, -55.2 ps at FF, from the scan_in ports (open) | r16 | 084ab6d |
| insertion delay, each PLL pin to every sink | <= 420 ps | 410.9 ps (high), 410.0 ps (low), placement estimates | r13, check-clock | fc98444 |
| clock skew, modes high and low | <= 80 ps | 60.8 ps, placement estimates | r13, check-clock | fc98444 |
| idle standard-cell power / full load, mode high | <= 15% | 6.08% after the tree (22.0 mW full load, 1.34 mW idle, typical corner, placement estimates) | check-power on 4_cts.odb | fc98444 |
| SLVT share of cells | <= 28% | 11.68% after the tree | check-slvt on 4_cts.odb | fc98444 |
| static IR drop per rail | <= 2.5% | 4.21% VDD, 4.38% VSS at scoreboard bank 2 (open) | r16 | 084ab6d |
| utilization at floorplan | 54% | 53.83% (58.69% after the tree and its hold cells) | check-utilization | fc98444 |
| scan chain length | <= 300 flops | 286 (56 chains); shift simulation passes | r03, check-scan | 1b87053 |
| shortest core_clk pulse in rate switches | >= 555 ps | 555 ps (the mac_clk low phase) | tb/switch.sh | 81cd238 |
| signoff --early (lock, placement, sdc, constrained, exceptions) | pass | pass | CI on the placed database | fc98444 |
| gate simulation, equivalence, crossings, structure | pass | all four pass on the placed database (structure with two listed allowances) | signoff --only gatesim,equiv,crossings,structure on 3_place | fc98444 |

Closed: the specification, review table and models; the full RTL at 24
sessions, frozen at 1b87053 with the outline fixed (die 197.640 x 131.760 um,
26,041 um2, 53.83% at floorplan); the reference model and testbench (twelve
runs, all passing, with every model counterexample as a directed case);
mutants (29 of 30, and 16 of 20 in control logic) and coverage (98.1% of lines,
97.5% of branches, no exclusion), both in CI; the switching, four-state,
session-count and scan shift simulations; the constraints of the three modes;
the flow through global routing (scan stitching, the clock tree with its
insertion and skew inside the limits, bulk hold repair, global route with
no overflow) detailed routing with no marker, fill, extraction and the GDS of the
finish stage, and the idle-power, SLVT and utilization checks; the CI checks
(15 minutes on a clean clone at fc98444).

Open, as listed in signoff/pending: hold at FF in modes high and low (7 scan
inputs, -1.9 ps) and in mode shift (the scan_in port paths, which the flow's
constraints leave without a hold check); the IR drop; the RTL comparison of
the routed netlist (193 registers of bitmap_export and bit 7 of the
descriptor banks' address, with equivalence to the synthesized netlist
passing). Not yet done: the ECO stage to its end (it was stopped to give the
sign-off run the machine) and its GDS; a complete `signoff run`; the
hand-off views (`make views`, built outside CI). The flow's figures after
the tree rest on placement, global-route or OpenRCX parasitics, and every
timing figure rests on the SRAMs' typical-only models, so they are
estimates. Five mutants survive the bench (listed below), and the hold
repair spends more delay cells than a repair at shared drivers would (8,825,
about 5% of the core).

Mutant survivors, each with the reason no directed test catches it:
rate_switch's request flag inverted delays taking a switch request by one
cycle, which the specification does not time; a timeout-wheel slot register
reloaded on every event costs one arbitration round inside the 64-cycle
slack; release_engine's second-fill flag stuck at 1 and the lost resets of a
timer's tick count and expired flag change nothing that reaches a port.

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
flow stage is redone when the content of its inputs changes.
