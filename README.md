# Murten-ROB

Murten-ROB is the multi-link receive reorder engine of a Wi-Fi 7 client SoC.
Three link receive paths deliver validated MPDUs, a match table maps their keys
to block-ack sessions, and one read-modify-write pipeline marks each sequence
number in its session's 1024-bit scoreboard and answers the link with a
verdict. Out-of-order descriptors wait in 32-slot rings per session and are
released in order on a 128-bit AXI4-Stream to host DMA, while BlockAck bitmaps
stream to MAC-TX, and a timeout wheel skips holes that persist. The block is
one flat level in ASAP7 with full scan (56 chains) and clock gating, and runs
at 900 MHz (mode high) and 400 MHz (mode low). It is built with NUM_SESSIONS =
24 (three scoreboard and three descriptor SRAMs).

The specification is doc/plan.rst with doc/interface.rst, the review table is
doc/design_review.rst, the protocol models are described in doc/models.rst,
and the integration notes are in doc/integration.rst. Earlier releases are
described in runs/releases.rst, and each run in its record under runs/.

![the routed block of release 1.1 (run r28) with the 3,445 cells that the 1.2 ECO adds marked, spread by the global placer, after the repair step of run r31](runs/r31_eco_placed.png)

## Releases

| release | commit | run | verdict | main figures |
|---|---|---|---|---|
| 1.0 | 9b4802e (design, flow and checks of 8c16353) | r24 | SIGNOFF PASS (`signoff run --release`) | setup +6.2 ps (high, SS), hold +4.7 ps (FF), insertion 376.7 / 384.9 ps, skew 66.6 ps; idle ratio 19.21% at SS on the netlist's own activity, **over the limit** (r25) |
| 1.1 | 9316c50 (design and flow of 8ba88be) | r28, repeated as r29 at ecd81ad | SIGNOFF PASS: `make signoff` in a fresh clone, then `signoff run --release` (29 passed, record 20 of 20) | setup +4.4 ps (high, SS), hold +2.7 ps (FF), insertion 375.8 / 378.2 ps, skew 67.0 ps, clock slew 47.2 ps, IR 1.74%, idle ratio 12.29% at SS and 7.67% at TT |
| 1.2 | not released | r30 and r31 (ECO development, this README's commit) | **open**: the ECO's function checks pass; its layout is routed but not yet signed off | HOLE_TIMEOUT 12 bits; 100 new flops and 3,249 copied cells in, 2,590 cells of the old cones out; chains at most 300 flops; 0 router violations |

Release 1.1 is the current release. Its figures come from runs r28 (commit
9316c50) and r29 (commit ecd81ad). Release 1.2's figures come from runs r30
(commit fbcbab5) and r31 (commit f59c4a5), on r29's database of 1.1.

## Release 1.1 against its targets

| target | limit | measured | run |
|---|---|---|---|
| setup slack, every mode and corner, routed | >= 0 | +4.4 ps (high, SS) | signoff slack, r28, r29 |
| hold slack, every mode and corner, routed | >= 0 | +2.7 ps (FF); mode shift +20.2 ps at SS | signoff slack, r28, r29 |
| insertion delay, each PLL pin to every sink | <= 420 ps | 375.8 / 378.2 ps (high / low) | check-clock, r28, r29 |
| clock skew, modes high and low, SRAM clock pins in | <= 80 ps | 67.0 ps | check-clock, r29 |
| clock slew at sinks | <= 60 ps at TT | 47.2 ps | signoff clocks, r28, r29 |
| idle / full-load standard-cell power, mode high, netlist activity | <= 15% | 12.29% at SS, 7.67% at TT | check-power, r28, r29 |
| SLVT share of cells | <= 28% | 2.14% | check-slvt, r28, r29 |
| static IR drop per rail | <= 2.5% | 1.74% (VSS), 1.58% (VDD) | signoff ir, r28, r29 |
| utilization at floorplan | 54% | 53.98% (56.02% at the end) | check-utilization, r28, r29 |
| scan chain length | <= 300 flops | 286 (56 chains) | check-scan, r29 |
| throughput, workload run | >= 990 MPDU per 1000 cycles | 997.6 | signoff goals, r28, r29 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 17 of 20 | signoff mutants, r29 |
| coverage of lines and branches | >= 90% | 98.6%, 97.7% | signoff coverage, r29 |
| shortest core_clk pulse in rate switches | >= 555 ps | 555 ps; no shorter phase on the routed netlist at SS and FF | check-switching, check-switching-netlist, r29 |

## Release 1.2: what is done and what is open

Release 1.2 widens HOLE_TIMEOUT from 8 to 12 bits (doc/interface.rst,
Timeouts and Register map; doc/plan.rst, Release 1.2) as a functional ECO on
1.1's routed database. 1.1's RTL, testbench and flow stay as they are and
are locked. The RTL and testbench changes are the patches in eco/, which
`make eco-sources` applies to a copy in build/eco/src, and the ECO is the
stage 8 scripts in eco/scripts, driven by eco/eco.mk on 1.1's 7_eco. Its
sign-off configuration is signoff/murten_rob_eco.toml with the [frozen]
table in signoff/murten_rob_eco.frozen.toml, which eco/scripts/frozen.py
writes from the ECO run and which the ECO stage compares with its run.

| target | limit | state in r30 and r31 |
|---|---|---|
| function of the patched copy: bench, coverage, mutants | 1.1's bars | pass: 12 runs, the timeout cases inside the holes run; 98.6% / 97.7%; 29 of 30 and 17 of 20 caught, the same four survivors as 1.1; throughput 997.6 (signoff --only, r30, and CI) |
| rate switches (RTL) and four-state reset simulation on the patched copy | >= 555 ps, no X | pass: 555 ps, no X (`make eco-check-switching`, `make eco-check-xcheck`, r30) |
| sign-off of the ECO configuration in modes high, low and shift at SS, TT and FF | SIGNOFF PASS | **not run**: the ECO database is not finished |
| ports, pins, pin order, outline; start cells moved; clock tree cells and places | unchanged, 0 | not judged yet ([frozen] is written; every placement and repair step locks the start cells) |
| start cells removed | only in the changed cones, each listed | 2,590, each listed with its cone (r30) |
| scan | 56 chains, at most 300 flops | 300 at most (nine chains took the 100 new flops); the shift simulation not run yet |
| routing of the ECO | 0 violations, no open net | r31: 0 router violations in one attempt (990 s detailed), 0 antenna violations; the repair round's nets not yet routed |
| equivalence, clocks, power, idle ratio, views, release run | as the issue states | not run |

Open in 1.2, with their causes (runs/r31_eco.rst):
- Setup on the first routed ECO database (r31, before its repair round)
  read -50.5 ps at SS on 78 endpoints, with 127 pins over the slew limit:
  copied cones take no buffers, so new loads joined their drivers' nets
  (event_head[4]: 33 loads, 401 ps of slew), and the repair before routing
  did not see them, since 1.1's SPEF read over the placement estimates had
  left those nets without wire. The repair now works on estimates alone
  before routing (33 nets buffered for slew) and on the ECO's own
  extraction after it. On r31's second routed database the extraction
  read setup -16.8 ps at SS (30 endpoints), hold -1.9 ps at FF and 13 pins
  over the slew limit; the repair round on it reports +2.2 ps and +2.0 ps
  with its ten new cells' nets unrouted, and 5 pins still over the limit.
  Its routing, the finish stage and the GDS did not finish in r31.
- The placement estimates read 1.1's own timer paths up to -22.5 ps at SS
  and hold misses down to -26.2 ps at FF after the pre-route repair, on
  paths whose nets the repair may not change; their launch clocks read
  about 40 ps later than in the extraction. Hold is repaired only after
  routing, on the extraction.
- `make signoff` builds 1.1, signs it off, applies the ECO and signs that
  off, and runs the project's checks on both; it has not been run in full.
  A fresh clone of fbcbab5 rebuilt 1.1's database bit for bit (r31).
- Review rows ER-6 (a TICK_RELOAD of 0), ER-9 (a skip against a reopened
  session) and ER-13 (an access while core_clk is stopped) have no
  covering run.

Open since 1.1, noticed and left alone: the tree and global-route stages
free the hold delay cells before their slew and setup repair; the ECO's
detailed route of 1.1 may stop with DRT-1231 on an unlisted pin; netlist
activity has no glitches; the SRAMs have typical-only models, so every
figure through them is an estimate.

## Building a release

The current release, 1.1, is built by `make signoff` in a fresh clone of
9316c50 with build/ empty. Release 1.0 is rebuilt the same way from
9b4802e. From this commit on, `make signoff` builds 1.1 and then the 1.2
ECO on it. runs/releases.rst holds the full records of 1.0 and 1.1.

## Building and testing

The project needs the installed `signoff` command, which is the project's
sign-off, together with Yosys (with read_slang), OpenROAD, KLayout, Verilator,
Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` also needs the Debian package rumur.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (lock, design, bench, mutants and coverage by `signoff` for 1.1 and, beside them, design, bench, mutants and coverage of the 1.2 ECO configuration on the patched copy; the session-count simulations, the flow through global placement with its checks, `signoff --early` on the placed database, the floorplan and scan check with its self-test, and the self-test of check-switching-netlist's fault verdict); 22 minutes on a clean clone at 30728b5, beside the ECO runs of r30 |
| `make bench` | the testbench, every run, with Verilator |
| `make model` | the Murphi models (outside CI) |
| `make flow-place` | synthesis, scan, floorplan, power grid and placement, with timing reports per mode |
| `make flow-backend` | the rest of the flow to GDS: clock tree, timing repair, global and detailed route, fill and extraction, leakage recovery, ECO |
| `make signoff` | everything from a clean checkout: 1.1's flow to GDS and its `signoff run` with `--record`, the 1.2 ECO (`make eco-flow`) and its own `signoff run` with `--record`, and the project's checks on both (`check-*` on 1.1, `eco-check-*` on the ECO); hours, outside CI |
| `make eco-flow` | the 1.2 ECO on 1.1's 7_eco: synthesis of the patched RTL, cones, patch, placement, scan, repair, routing, extraction, the repair round on the routed wires, routing, fill and extraction (8_eco), GDS, and the [frozen] table compared with the run |
| `make eco-bench`, `make eco-bench-signoff` | the patched testbench on the patched RTL, by its own script and by `signoff` |
| `make eco-views`, `make eco-image` | the hand-off views of the ECO database in build/eco/views, and its picture with the new cells marked |
| `make views` | hand-off views of the routed block (GDS, LEF, Liberty, SPEF and SDF per corner, netlist, SDC per mode), outside CI |
| `make check-switching-netlist` | the rate-switching simulation on the routed netlist with the SDF at SS and at FF, and its two faults, which must fail; builds the views it needs |
| `make images` | the floorplan picture (runs/floorplan.png) and the clock-tree picture of the tree stage |
| `make report-hold-classes` | the tree stage's hold delay cells by class |
| `make report-exceptions` | each timing exception of the three modes, with its reason and the endpoints it covers |
| `make check-power` | the idle ratio at SS and TT, judged on the routed netlist's own activity (the workload test on the netlist in Verilator, every net's toggles in the full-load and idle windows, each register compared with the RTL run), with the power of each group (tree buffers, clock gates, mux, registers, combinational, SRAMs); the RTL activity propagated through the logic is printed beside it as an estimate |
| `make report-clock-arrivals` | the clock report of check-clock at TT and FF: arrivals at the mux output, the root gates, the registers, the SRAM clock pins, the clock gates and the mux synchronizers (doc/integration.rst, Clocks) |
| `make report-clock-tree` | the core_clk tree's cells by master and flavour, dummy loads, leaf nets with their sinks and spans, and the clock gates that drive registers directly |

Make `build/` a link to a folder outside the checkout before long runs. Each
flow stage is redone when the content of its inputs changes. Results repeat
exactly only at a fixed thread count, so the counts are set in the Makefile
and flow/backend.mk: 8 for the flow, 14 for detailed routing and 10 for the
ECO stage. When the ECO's router stops on a pin without access (DRT-1231), the
stage lists the cell in build/flow/eco_stuck_cells.txt and runs again from the
leakage stage's database with that cell's nets routed anew.
