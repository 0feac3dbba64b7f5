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

![the routed block of release 1.2 (run r32): release 1.1's layout with the 3,455 cells that the ECO added marked](runs/r32_eco_routed.png)

## Releases

| release | commit | run | verdict | main figures |
|---|---|---|---|---|
| 1.0 | 9b4802e (design, flow and checks of 8c16353) | r24 | SIGNOFF PASS (`signoff run --release`) | setup +6.2 ps (high, SS), hold +4.7 ps (FF), insertion 376.7 / 384.9 ps, skew 66.6 ps; idle ratio 19.21% at SS on the netlist's own activity, **over the limit** (r25) |
| 1.1 | 9316c50 (design and flow of 8ba88be) | r28, repeated as r29 at ecd81ad | SIGNOFF PASS: `make signoff` in a fresh clone, then `signoff run --release` (29 passed, record 20 of 20) | setup +4.4 ps (high, SS), hold +2.7 ps (FF), insertion 375.8 / 378.2 ps, skew 67.0 ps, clock slew 47.2 ps, IR 1.74%, idle ratio 12.29% at SS and 7.67% at TT |
| 1.2 | not released | r33: `make signoff` in a fresh clone of d93b9c7 (ECO figures as r32, the same database) | **open**: 1.1 SIGNOFF PASS again; the ECO built byte for byte as in r32, its checks pass but eco-check-switching-netlist (views rule, fixed in 434ad8d); the ECO's sign-off with `--record`, started by hand after make's own run stopped on a race (fixed in 37dc8e4), SIGNOFF PASS (29 passed) | HOLE_TIMEOUT 12 bits; 3,455 cells added, 2,590 removed, 19 resized, 0 moved; setup +2.3 ps (high, SS), hold +1.1 ps (FF); idle ratio 12.63% at SS; longest chain 298; ECO 74 minutes from 7_eco to GDS (r32) |

Release 1.1 is the current release. Its figures come from runs r28 (commit
9316c50) and r29 (commit ecd81ad). Release 1.2's figures come from runs r32
(ECO scripts of commit f59c4a5, views and checks of 434ad8d, on r29's
database of 1.1) and r33 (`make signoff` in a fresh clone of d93b9c7, which
rebuilt 1.1 and the ECO database byte for byte).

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

| target | limit | measured on the ECO database of r32 | from |
|---|---|---|---|
| sign-off of the ECO configuration in modes high, low and shift at SS, TT and FF | SIGNOFF PASS | 29 checks passed; record failed, since that run had no `--record` (only `make signoff` writes the row); **not yet SIGNOFF PASS** | `signoff run`, r32 |
| setup and hold slack, every mode and corner | >= 0 | setup +2.3 ps (high, SS), hold +1.1 ps (FF) | signoff slack, r32 |
| ports, pins, pin order, outline; start cells moved; clock tree cells and places | unchanged, 0 | 0 changes beyond the listed ones; 0 start cells moved | signoff frozen, r32 |
| start cells removed | only in the changed cones, each listed | 2,590, each listed with its cone | signoff frozen, r30, r32 |
| function of the patched copy: bench, coverage, mutants | 1.1's bars | 12 runs pass; 98.6% / 97.7%; 29 of 30 and 17 of 20 caught, the same four survivors as 1.1; 997.6 MPDU per 1000 cycles | signoff bench, coverage, mutants, r32, and CI |
| equivalence with the patched RTL and with the ECO's synthesis | pass | pass (scan_en and test_mode at 0; 25 of 49,108 points on random cycles) | signoff rtl, equiv, r32 |
| insertion delay / skew | <= 420 ps / <= 80 ps | 377.2 / 379.5 ps (high / low), 67.5 ps | eco-check-clock, r32 |
| clock slew at sinks | <= 60 ps at TT | 47.2 ps | signoff clocks, r32 |
| idle / full-load standard-cell power, netlist activity | <= 15% | 12.63% at SS, 7.69% at TT | eco-check-power, r32 |
| static IR drop | <= 2.5% | 1.74% | signoff ir, r32 |
| SLVT share | <= 28% | 2.88% | eco-check-slvt, r32 |
| scan | 56 chains, at most 300 flops, no new port | 56 chains shifted, the longest 298 (13 chains took the 100 new flops) | eco-check-scan, r32 |
| DRC, router, antenna | 0 | 0 (signoff drc), 0 router and 0 antenna violations (ECO routing) | signoff drc, r32 |
| rate switches, RTL and routed netlist; four-state reset | >= 555 ps at the RTL, no X | 555 ps; netlist 529 ps (SS) and 542 ps (FF) against the window's own phases, faults caught; no X | eco-check-switching, eco-check-switching-netlist, eco-check-xcheck, r32 |
| hand-off views against 1.1 | LEF and pins unchanged | LEF the same file; Liberty the same pins and 20 arcs, at most 0.36 ps apart | eco-report-views, r32 |
| ECO run time, 7_eco to GDS | recorded | 4,448 s of stage time, against 11,205 s for 1.1's flow (r29) | eco-flow, r32 |
| `make signoff` in a fresh clone, then `signoff run --release` | SIGNOFF PASS for 1.1 and 1.2, every check passing | r33: 1.1 SIGNOFF PASS and every 1.1 check; ECO database as r32; the ECO's sign-off with `--record`, started by hand after make's own run stopped on a race (fixed in 37dc8e4), SIGNOFF PASS (29 passed); eco-check-switching-netlist failed on the views rule fixed in 434ad8d; release run **not done** | make signoff, r33 |

Open in 1.2 (runs/r32_eco_signoff.rst, runs/r33_release.rst):
- The release itself (runs/r33_release.rst): in r33's fresh clone, make
  signoff's ECO sign-off run stopped at once on a race between two makes
  preparing the patched copy (fixed in 37dc8e4), and the same command
  started by hand gave SIGNOFF PASS (29 passed, figures recorded).
  eco-check-switching-netlist at 434ad8d or later on that database, and
  `signoff run --release` remain. make signoff's parallel makes also race
  on the flow's stage-hash scratch files (flow/flow.mk, 1.1's rule); no
  stage ran twice in r33.
- Review rows ER-9 (a skip against a reopened session) and ER-13 (an
  access while core_clk is stopped) have no covering run; both are 1.1
  behaviour that the change leaves as it was. ER-6 (a TICK_RELOAD of 0) is
  covered by a case in the holes run's timeout cases, added after run r32,
  whose sign-off run did not include it (the case passes on the patched
  copy and fails on a copy whose reload of 0 counts 65,536 cycles).
- The placement estimates read 1.1's own timer paths up to -22.5 ps at SS
  after the pre-route repair, with launch clocks about 40 ps later than in
  the extraction (r31); the routed extraction and sign-off see no miss. Which
  of the five pins that the repair round left over the slew limit before
  its nets were routed was not read; none is over it at the end.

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
| `make eco-report-views` | the ECO's LEF and Liberty views against 1.1's (the same LEF, the same pins and arcs, and the largest changes) |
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
