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

![the routed block of release 1.1, run r28: the SRAM row on the north edge, cell density, and the port groups on each side](runs/r28_routed.png)

The specification is doc/plan.rst with doc/interface.rst, the review table is
doc/design_review.rst, the protocol models are described in doc/models.rst,
and the integration notes are in doc/integration.rst.

## Releases

| release | commit | run | verdict | main figures |
|---|---|---|---|---|
| 1.0 | 9b4802e (design, flow and checks of 8c16353) | r24 | SIGNOFF PASS (`signoff run --release`) | setup +6.2 ps (high, SS), hold +4.7 ps (FF), insertion 376.7 / 384.9 ps (high / low), skew 66.6 ps, idle ratio 13.27% at SS on propagated activity; **on the netlist's own activity the idle ratio is 19.21% at SS, over the limit of 15%** (8.48% at TT, run r25) |
| 1.1 | 9316c50 (design and flow of 8ba88be) | r28; repeated as r29 at ecd81ad | SIGNOFF PASS: `make signoff` in a fresh clone with build/ empty (28 passed, record written), then `signoff run --release` on its database (29 passed, record 20 of 20); r29 gave the same verdicts and figures | setup +4.4 ps (high, SS), hold +2.7 ps (FF), insertion 375.8 / 378.2 ps, skew 67.0 ps, clock slew 47.2 ps, IR 1.74%, idle ratio 12.29% at SS and 7.67% at TT on the netlist activity, clock network 3.88 mW at full load at TT (1.0: 5.26) and 0.208 mW leakage at SS idle (1.0: 1.367); every project check passed |

Release 1.1's figures in this README come from runs r28 (commit 9316c50)
and r29 (commit ecd81ad, the same design and flow), and release 1.0's from
runs r23 to r25 (commits 8c16353 and 6f82996); each table names its run.

The repository holds only its main branch, so the tag v1.0 is not in it.
Release 1.0 is rebuilt from commit 9b4802e: clone the repository, check out
9b4802e, make build/ empty (or a link to an empty folder) and run `make
signoff`, which builds the flow from synthesis to the GDS, runs `signoff run`
in full with `--record` and the project's checks of that commit. The flow
alone took 4 hours 16 minutes in r24 beside other work
(runs/r24_release.rst). `signoff run
signoff/murten_rob.toml --release` then judges that database. The check-power
of 9b4802e judges the ratio on the propagated activity; the netlist measure
that 1.0 misses came later (commit 6f82996).

## Release 1.1

Release 1.1 is the released block rebuilt for power, with the function
exactly as released: the RTL and the testbench are those of 1.0, and the
testbench is part of the locked files. Its design and flow are those of
commit 8ba88be; 9316c50 adds only records. `make signoff` in a fresh clone
of 9316c50 with build/ empty ended SIGNOFF PASS with every project check
passing, and `signoff run --release` on that database passed, with all 20
recorded figures repeated (run r28, runs/r28_release.rst). The same `make
signoff` in a fresh clone of ecd81ad, which changes only records and this
file, on a replacement machine (run r29, runs/r29_repeat.rst) again ended SIGNOFF PASS (28 passed, the same 18 recorded figures) with every project check passing, and its release run passed too (29 passed, record 20 of 20).

What changed against 1.0:
- check-power judges the idle ratio on the routed netlist's own activity
  (commit 6f82996): the workload test runs on the netlist in Verilator
  without delays, every net's toggles in the full-load and idle windows go to
  OpenSTA, and every register must toggle exactly as in an RTL run from the
  same state, which shows that the zero-delay run has no race between gated
  and ungated registers. On 1.0's database this measure gives 19.21% at SS,
  over the limit (runs/r25_power_netlist.rst).
- The clock tree is built for power (commits 2f6464b and 9e57be8,
  doc/plan.rst, Clock tree for power): fine gates at their registers, flat
  LVT gated branches, LVT leaves sized to their load, SLVT only from the mux
  to the builder's levels above the leaves, and no dummy loads
  (runs/r26_power_tree.rst). Its review rows are CT-1 to CT-12 in
  doc/design_review.rst.
- The flow's hold repair allows 20 ps on port paths (commit 10c716d), since
  OpenROAD credits reconvergence on the clock path that a port's reference
  register shares with the capture register and sign-off credits none; the
  ECO frees the hold delay cells only for its hold step (commit 8ba88be); the
  fault verdict of check-switching-netlist also reads the bench's phase
  figures (runs/r27_release.rst).

The targets of the power work and the specification's targets, from release
1.1's runs beside 1.0's. r28 ran at 9316c50 and r29 at ecd81ad, with the
same design and flow; where both are named they gave the same figure, and
figures that only r29's record holds name r29 alone:

| target | limit | 1.0 (r24, r25) | 1.1 | run |
|---|---|---|---|---|
| idle / full-load standard-cell power, mode high, netlist activity | <= 15% at SS and at TT | **19.21% at SS, missed**; 8.48% at TT (r25) | 12.29% at SS (1.327 of 10.80 mW), 7.67% at TT (0.967 of 12.60 mW) | check-power, r28 and r29 |
| clock network leakage, idle window, SS | <= 0.6 mW | 1.367 mW (r25) | 0.208 mW | check-power, r28 and r29 |
| clock network power, full load, TT, netlist activity | at least 20% below 1.0 | 5.263 mW (r25) | 3.881 mW (26.3% below) | check-power, r28 and r29 |
| setup slack, every mode and corner, routed | >= 0 | +6.2 ps (high, SS) | +4.4 ps (high, SS) | signoff slack, r28, r29 |
| hold slack, every mode and corner, routed | >= 0 | +4.7 ps (FF) | +2.7 ps (FF); mode shift +20.2 ps at SS | signoff slack, r28, r29 |
| clock slew at sinks | <= 60 ps at TT | 40.7 ps | 47.2 ps, 0 of 15,924 pins over | signoff clocks, r28, r29 |
| insertion delay, each PLL pin to every sink | <= 420 ps | 376.7 / 384.9 ps (high / low) | 375.8 / 378.2 ps | check-clock, r28, r29 |
| clock skew, modes high and low, SRAM clock pins in | <= 80 ps | 66.6 ps | 67.0 ps; SRAM clock pins at 320.2 to 333.4 ps, inside the registers' 308.8 to 378.2 ps | check-clock, r29 |
| throughput, workload run | >= 990 MPDU per 1000 cycles | 997.6 | 997.6 | signoff goals, r28, r29 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | signoff mutants, r29 |
| coverage of lines and branches | >= 90% | 98.6%, 97.7% | 98.6%, 97.7% | signoff coverage, r29 |
| SLVT share of cells | <= 28% | 6.40% | 2.14% | check-slvt, r28, r29 |
| static IR drop per rail | <= 2.5% | 1.74% | 1.74% (VSS), 1.58% (VDD) | signoff ir, r28, r29 |
| utilization at floorplan | 54% | 53.98% (57.80% at the end) | 53.98% (56.02% at the end) | check-utilization, r28, r29 |
| scan chain length | <= 300 flops | 286 (56 chains) | 286 (56 chains) | check-scan, r29 |
| shortest core_clk pulse in rate switches | >= 555 ps | 555 ps | 555 ps | check-switching, r29 |
| rate switches on the routed netlist, SDF at SS and FF | no phase shorter than with mac_clk steady | none shorter | none shorter; shortest high / low at an ungated register pin 603 / 508 ps at SS | check-switching-netlist, r28, r29 |
| control outputs known after reset (four-state) | no X | pass | pass | check-xcheck, r28, r29 |
| clock tree cells (SLVT), dummy loads | plan: SLVT only where the insertion budget needs it | 2,705 (2,488), 1,238 | 2,191 (227), 0; 1,426 leaf nets of 11.0 sinks | clock_tree_stats, r29 |
| cell area without macros; sign-off power at TT | none | 11,519 um2; 53.36 mW | 11,072 um2; 51.75 mW | signoff record, r28, r29 |

Closed in 1.1: the idle ratio on the netlist's own activity at SS and TT;
the clock tree for power with its review; the port hold of mode shift at SS
that r26 missed; the ECO's setup miss of r27; the fault verdict of the
switching check; release 1.1 itself (r28), with the README's release table
and how 1.0 is rebuilt.

Open in 1.1, noticed and left alone:
- The tree stage's repair and the global-route stage also free the hold
  delay cells before their slew and setup repair; there the parasitics are
  estimated from the placement, so a weak repeater is seen as slow, and in
  r27 and r28 every delay cell of the routed database before the ECO is a
  hold cell (3,189 from the tree repair, 12 from global routing). Left as it
  is, since a change there means a new run from the tree stage.
- The ECO's detailed route can stop on a pin without access (DRT-1231) on a
  cell that no earlier run named; the stage then lists the cell and runs
  again, at the cost of the stopped attempt (about 33 minutes in r27). r28
  and r29 ran in one attempt.
- Beyond its figures, item 3 of the power work changed nothing: the tree
  needs 3,189 hold delay cells after the tree repair (1.0: 3,276); 280 of
  15,924 registers (1.8%) are clocked in the idle window; at SS in the idle
  window the combinational cells leak 0.255 mW, 0.120 mW of it SLVT (r27).
  No change to the leakage stage's thresholds was made, since both ratios
  are met.
- The netlist activity has no cell delays, so glitches are not counted, as
  in sign-off's own power check; the SDF-timed Icarus method of the
  switching check cannot run the testbench (Icarus 13 rejects its unpacked
  structs and classes).
- The SRAMs have typical-only models, so every figure through them is an
  estimate (doc/integration.rst, Estimates and open items).

## Release 1.0

Release 1.0 is commit 9b4802e. Its design, flow and checks are those of
commit 8c16353; 9b4802e adds only the records of the release run and the
figures that come from it. `signoff run signoff/murten_rob.toml --release`,
in which nothing may be open, ended SIGNOFF PASS (29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults) on the release database, in 44
minutes 45 seconds (run r24, runs/r24_release.rst). That database is the
closing layout of r23 (`make signoff`, SIGNOFF PASS in modes high, low and
shift at SS, TT and FF, runs/r23_signoff.rst), built again by the flow of
`make signoff` in a fresh clone with build/ empty after the machine that
held r23's database was replaced; the release run then took the place of
`make signoff`'s own signoff run. Every stage read the same inputs as in
r23, and the release run compared its figures with r23's record
(runs/signoff.csv): all 20 agreed. The project's own checks of `make
signoff` all passed on it, among them the new `check-switching-netlist`, the
rate switches on the routed netlist with the SDF at SS and at FF. The
hand-off views were built from it at 8c16353 (`make views`,
doc/integration.rst). The RTL, frozen with the outline, has two later
changes, each with its reason in doc/plan.rst (RTL freeze).

The targets of release 1.0, from its own runs:

| target | limit | measured | run | commit |
|---|---|---|---|---|
| throughput, workload run | >= 990 MPDU per 1000 cycles | 997.6 | signoff goals, release run r24 | 8c16353 |
| verdict latency, uncontended | <= 8 cycles | within 8 in every run (assertion in every run) | bench, all runs, release run r24 | 8c16353 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 17 of 20 | signoff mutants, release run r24 | 8c16353 |
| coverage of lines and branches | >= 90% | 98.6% and 97.7%, no exclusion | signoff coverage, release run r24 | 8c16353 |
| setup slack, every mode and corner, routed | >= 0 | +6.2 ps (mode high, SS) | signoff slack, release run r24 | 8c16353 |
| hold slack, every mode and corner, routed | >= 0 | +4.7 ps (FF) | signoff slack, release run r24 | 8c16353 |
| clock slew at sinks | <= 60 ps at TT | 40.7 ps, 0 of 15,924 pins over (rate_busy: 27.7 ps, was 82.8 in r21) | signoff clocks, release run r24 | 8c16353 |
| insertion delay, each PLL pin to every sink | <= 420 ps | 376.7 ps (high), 384.9 ps (low), extracted | check-clock on 7_eco, r24 | 8c16353 |
| clock skew, modes high and low | <= 80 ps | 66.6 ps in both; SRAM clock pins at 312.0 to 343.2 ps | check-clock on 7_eco, r24 | 8c16353 |
| idle standard-cell power / full load, mode high, propagated activity | <= 15% | 13.27% at SS (2.55 mW idle, 19.2 mW full load); 5.69% at TT (1.22 of 21.4 mW); extracted | check-power on 7_eco, r24 | 8c16353 |
| idle standard-cell power / full load, mode high, the netlist's own activity | <= 15% | **missed at SS: 19.21%** (2.52 mW idle, 13.10 mW full load); 8.48% at TT (1.19 of 14.00 mW); extracted | check-power on r24's 7_eco, r25 | 6f82996 |
| SLVT share of cells | <= 28% | 6.40% | check-slvt on 7_eco, r24 | 8c16353 |
| static IR drop per rail | <= 2.5% | 1.74% on the worse rail (12.2 mV) | signoff ir, release run r24 | 8c16353 |
| utilization at floorplan | 54% | 53.98% (57.80% after the tree, repair and ECO) | check-utilization on 7_eco, r24 | 8c16353 |
| scan chain length | <= 300 flops | 286 (56 chains); shift simulation passes on the routed netlist | check-scan on 7_eco, r24 | 8c16353 |
| shortest core_clk pulse in rate switches | >= 555 ps | 555 ps (the mac_clk low phase) | check-switching, r24 | 8c16353 |
| rate switches on the routed netlist, SDF at SS and FF: no phase shorter than the same path with mac_clk steady | no shorter phase | none shorter; shortest high/low at the mux 582/529 ps at SS and 569/542 ps at FF, with and without a switch | check-switching-netlist, r24 | 8c16353 |
| control outputs known after reset (four-state) | no X | pass | check-xcheck, r24 | 8c16353 |

Closed: the specification, review table and models; the full RTL at 24
sessions, frozen at 1b87053 with the outline fixed (die 197.640 x 131.760 um,
26,041 um2), with two later changes, one from the RTL comparison of r16 and
r17 and one from a failing reset test (a link's ready stayed high for 10.9 ns
into a rate-switch pause that a core reset had hidden from the ring node); the
reference model and testbench (twelve runs, all passing, with every model
counterexample as a directed case, and an export-merge check that follows the
interface's rule rather than a window of edges); mutants and coverage, both in
CI; the switching, four-state, session-count and scan shift simulations; the
constraints of the three modes; the flow to GDS with its leakage and ECO
stages; sign-off (r23) and the release run on the same layout rebuilt
(r24); the hand-off views with an SDF per corner (`make views`, outside CI,
built on r24's layout at 8c16353 in 9 minutes 25 seconds); the rate switches
on the routed netlist with the SDF at SS and FF (`check-switching-netlist`,
now one of `make signoff`'s checks); the integration notes
(doc/integration.rst) and the released sizes and margins (doc/plan.rst,
Released block); the project's own checks in `make signoff`; the CI checks
(23 minutes 51 seconds on a clean clone at 8c16353, on the replacement
machine and beside the release run; 15 minutes 4 seconds at d412c64 on the
earlier one).

Closed in r24 (runs/r24_release.rst):
- Rate switches on the routed netlist: the switching bench runs on the
  hand-off netlist with the SDF's delays at SS and at FF. No high or low
  phase of core_clk during a switch is shorter than the same path gives
  with mac_clk steady, at the mux output and at two register clock pins; the
  path's own distortion brings mac_clk's 555 ps low phase to 529 ps at the
  mux output at SS (542 ps at FF). A short phase injected during a switch and
  one with mac_clk steady each fail the run.
- Release 1.0: `signoff run --release` passed on the rebuilt closing
  database, with every recorded figure of r23 repeated.

Closed in r23:
- Clock slew: the tree stage gives a register more than 60 um from its leaf
  a buffer halfway to it, fed from the net above the leaf, so it keeps its
  neighbours' depth (rate_busy and four oldest_address registers).
- Idle power at the slow corner: check-power judges the ratio at SS as well as
  TT. r22 read 16.47% at SS, over the limit, since leakage is most of the idle
  power there. The balance's delay buffers are now LVT, and a leakage stage
  (6_1_leakage) moves cells with 80 ps of setup slack to a slower flavour of
  the same outline before the ECO: 13.27% at SS in r23.
- The ECO repairs without gate cloning, and a Vt swap no longer sends a
  cell's nets to be routed again (runs/r23_signoff.rst gives the miss that
  showed each).
- The exceptions: `make report-exceptions` lists each exception command with
  its written reason and the endpoints it covers. The shift mode's reset
  exception covers 5,368 of the 6,010 endpoints (89%); sign-off counts each
  with its hold twin, 12,020 in all (runs/r23_signoff.rst).

Open, noticed and left alone:
- The netlist switching run uses run-time cell models without timing checks,
  with every flop starting at 0, with the wire delays into the SRAM pins and
  output ports left out, and with the SRAMs' clock-to-output delay from their
  typical-only model (doc/integration.rst, Rate switch). Icarus's own SDF
  annotation did not finish within 30 minutes on the flat netlist, so the
  delays go in as instance parameters instead.
- On the replacement machine the flow took about 1.3 times r23's stage times
  when nothing else ran, and more beside other work (runs/r24_release.rst).
- In the session that makes the leakage swaps, OpenROAD's worst setup slack
  read -5,404 ps after the last step on r22's database, while the written
  database read +0.61 ps afresh. The cause was not found; the ECO therefore
  times the stage's result in a session of its own, and sign-off judges it.
- Every timing figure rests on the SRAMs' typical-only models, so paths
  through them are estimates.
- Against core_scan_clk the flow's own timing reads a few ring_out_data ports
  under its 8 ps hold margin, which sign-off passes; the repair lists them and
  cannot put a cell in front of an output port.
- The ordered scan chains carry about 27,000 um more wire than chains
  stitched by location.
- Sign-off counts 40 exceptions where the mode files hold 28 commands; how it
  counts them was not found.

Mutant survivors (signoff --only mutants, at 9b7d46b): 29 of 30 caught, 17
of 20 in control logic. For each of the four that survive a directed case was
tried; none can differ at the ports, for these reasons.

- 13, rate_switch's request_armed takes the inverted next value. The flag is
  0 while switch_request is low and toggles while it is high, so a switch
  request is taken one core cycle later, and ready falls and everything after
  it follows one cycle later too. The request crosses from ring_clk through a
  two-flop synchronizer, so the interface fixes no cycle for it. The flag is
  read only in IDLE, which holds a high request only after a core reset, and
  the ring node drops its request within two ring_clk edges of that reset
  while the reset lasts at least 8 cycles plus two synchronizer edges. The
  reset run sweeps a core reset over 41 offsets across a CLOCK_SELECT write,
  and the mutant gave the same results as the RTL at every offset.
- 90, timer 15's first slot is reloaded on every edge of its gated clock. That
  clock also runs on each tick while the timer counts, so first can take the
  slot of another session's operation in P2, and the skip carries a wrong
  slot. P1 accepts a skip only if the head is unchanged and the slot is the
  first reserved one after it, so the wrong skip does nothing. Its own event
  reloads head and first with the session's values and clears timer_issued,
  and the skip is issued again with the right slot, one trip through the
  arbiter, P1 and P2 later (edge 18398 instead of 18393 in the holes run). The
  interface allows a skip from HOLE_TIMEOUT to HOLE_TIMEOUT + 1 ticks plus 64
  cycles, and a skip that finds nothing to do, so no check can reject it.
- 95, release_engine's fill_second held at 1 in the branch that clears
  current_fill_last. fill_second is 1 only when the command has one slot left
  and still owes its fill descriptor. The clock gate lets that branch run only
  on an issued beat or in reset. A beat issued with fill_second set carries
  the last slot and the fill descriptor, so beat_last is 1 and the command
  ends on that edge: current_valid falls, or the next load overwrites every
  command field first. current_fill_last is read only while current_valid is
  1, and in reset current_valid is 0 as well.
- 110, timer 3's expired flag loses its reset. After a core reset every
  session is closed and HOLE_TIMEOUT is 0, so the stale flag forms no skip
  request, and any operation of session 3, its opening among them, clears it.
  If HOLE_TIMEOUT is written before session 3 is opened, the wheel issues one
  skip for a closed session, which P1 rejects and whose event clears the flag.
  Its only traces are that skip's arbitration slot, which can delay one word
  by a cycle within the round-robin order, and wheel_busy holding the desc
  root gate open, which changes power only.

## Building and testing

The project needs the installed `signoff` command, which is the project's
sign-off, together with Yosys (with read_slang), OpenROAD, KLayout, Verilator,
Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` also needs the Debian package rumur.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (lock, design, bench, mutants and coverage by `signoff`, the session-count simulations, the flow through global placement with its checks, `signoff --early` on the placed database, the floorplan and scan check with its self-test, and the self-test of check-switching-netlist's fault verdict); 15 to 27 minutes (21 minutes on a clean clone at ecd81ad, beside the flow of r29) |
| `make bench` | the testbench, every run, with Verilator |
| `make model` | the Murphi models (outside CI) |
| `make flow-place` | synthesis, scan, floorplan, power grid and placement, with timing reports per mode |
| `make flow-backend` | the rest of the flow to GDS: clock tree, timing repair, global and detailed route, fill and extraction, leakage recovery, ECO |
| `make signoff` | everything from a clean checkout: the flow to GDS, `signoff run` in full, and the project's own checks (`check-clock`, `check-slvt`, `check-utilization`, `check-power`, `check-scan`, `check-switching`, `check-switching-netlist`, `check-xcheck`); hours, outside CI |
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
