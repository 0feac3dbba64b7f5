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

![floorplan of the routed block, run r21: the SRAM row on the north edge, cell density, and the port groups on each side](runs/floorplan.png)

The specification is doc/plan.rst with doc/interface.rst, the review table is
doc/design_review.rst, the protocol models are described in doc/models.rst,
and the integration notes are in doc/integration.rst.

## Status

Not signed off. The figures below come from run r21 unless the table names
another: `make signoff` in a fresh clone of commit 476797a with build/
empty, whose ECO stage ran again at 601d5b8 after its first attempt stopped
in global routing (runs/r21_signoff.rst). r22 ran the ECO stage of 96074b0,
which repairs setup to a 5 ps margin, on a copy of r21's finish stage, with a
complete `signoff run` after it (runs/r22_eco_margin.rst). The RTL, frozen
with the outline, has two later changes, each with its reason in doc/plan.rst
(RTL freeze).

r21 ended SIGNOFF FAIL with 26 checks passed: setup missed by 0.45 ps on one
endpoint in mode high at SS, and one register's clock slew (rate_busy, 82.8
ps against 60 at TT), which the tree left on a 91 um unbuffered wire. r22
passes setup (+9.9 ps) and hold (+2.1 ps) in every mode and corner, mode
shift included, and 27 checks; the clock slew of rate_busy is the one open
item (signoff/pending). Electrical, IR drop, DRC, LVS, equivalence, the RTL
comparison, crossings, gate simulation, power, mutants and coverage pass in
both runs. The project's skew target, open since r18, now passes (67.7 ps
against 80).

| target | limit | measured | run | commit |
|---|---|---|---|---|
| throughput, workload run | >= 990 MPDU per 1000 cycles | 997.6 | signoff goals, r21 | 476797a |
| verdict latency, uncontended | <= 8 cycles | within 8 in every run (assertion in every run) | bench, all runs, r21 | 476797a |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 17 of 20 | signoff mutants, r21 | 476797a |
| coverage of lines and branches | >= 90% | 98.6% and 97.7%, no exclusion | signoff coverage, r21 | 476797a |
| setup slack, every mode and corner, routed | >= 0 | +9.9 ps (r22); r21 missed by 0.45 ps on 1 endpoint in mode high at SS | signoff slack, r22 | 96074b0 |
| hold slack, every mode and corner, routed | >= 0 | +2.1 ps (r21 and r22) | signoff slack, r22 | 96074b0 |
| clock slew at sinks | <= 60 ps at TT | 82.8 ps at rate_busy (open), 1 of 15,924 pins | signoff clocks, r21 | 601d5b8 |
| insertion delay, each PLL pin to every sink | <= 420 ps | 378.4 ps (high), 388.5 ps (low), extracted | check-clock on 7_eco, r21 | 601d5b8 |
| clock skew, modes high and low | <= 80 ps | 67.7 ps in both; SRAM clock pins at 317.8 to 341.2 ps | check-clock on 7_eco, r21 | 601d5b8 |
| idle standard-cell power / full load, mode high | <= 15% | 6.20% (22.7 mW full load, 1.41 mW idle, typical corner, extracted) | check-power on 7_eco, r21 | 601d5b8 |
| SLVT share of cells | <= 28% | 13.22% | check-slvt on 7_eco, r21 | 601d5b8 |
| static IR drop per rail | <= 2.5% | 1.74% on the worse rail (12.2 mV) | signoff ir, r21 | 601d5b8 |
| utilization at floorplan | 54% | 53.98% (57.85% after the tree, repair and ECO) | check-utilization on 7_eco, r21 | 601d5b8 |
| scan chain length | <= 300 flops | 286 (56 chains); shift simulation passes on the routed netlist | check-scan on 7_eco, r21 | 601d5b8 |
| shortest core_clk pulse in rate switches | >= 555 ps | 555 ps (the mac_clk low phase) | check-switching, r21 | 476797a |
| control outputs known after reset (four-state) | no X | pass | check-xcheck, r21 | 476797a |

Closed: the specification, review table and models; the full RTL at 24
sessions, frozen at 1b87053 with the outline fixed (die 197.640 x 131.760 um,
26,041 um2), with two later changes, one from the RTL comparison of r16 and
r17 and one from a failing reset test (a link's ready stayed high for 10.9 ns
into a rate-switch pause that a core reset had hidden from the ring node); the
reference model and testbench (twelve runs, all passing, with every model
counterexample as a directed case, and an export-merge check that follows the
interface's rule rather than a window of edges); mutants and coverage, both in
CI; the switching, four-state, session-count and scan shift simulations; the
constraints of the three modes; the flow to GDS with its ECO stage, rebuilt in
one `make signoff` from a clean checkout (r21, one restart of the ECO stage);
the hand-off views (`make views`, built outside CI at f55dd45 on r18's
layout, not rebuilt since); the project's own checks in `make signoff`; the CI
checks (14 minutes 53 seconds on a clean clone at a5ed8a1).

Closed since r19: hold in mode shift, which r19 failed by 4.7 ps on 72 link
data inputs because OpenROAD credits 8 to 11 ps of reconvergence pessimism on
port paths that sign-off does not, and which the flow's hold repair now
allows for; skew, which fell from 89.1 ps to 67.7 ps once each SRAM got a
buffer at its clock pins on a repeated branch; and the hold repair's delay
cells, which fell from 9,168 to 3,286 after the tree once the tree stage
ordered each scan chain by clock leaf (runs/r20_flow.rst, runs/r21_signoff.rst).

Open, as listed in signoff/pending: the clock slew of rate_busy (82.8 ps
against 60 at TT), which the tree builder clustered with registers 91 um
away. r21's setup miss (-0.45 ps), lost when the ECO stage's changed nets were
routed again, passes in r22 with the stage's 5 ps margin, but no single
`make signoff` has yet run with that margin.
Every timing figure rests on the SRAMs' typical-only models, so paths through
them are estimates. Against core_scan_clk the flow's own timing reads some
ring_out_data ports under its 8 ps hold margin (two in r21, ten in r20),
which sign-off passes; the repair lists them and
cannot put a cell in front of an output port. The
ordered chains carry about 27,000 um more wire than the chains stitched by
location.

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
| `bash .ci/run` | the test command: `make ci` (lock, design, bench, mutants and coverage by `signoff`, the session-count simulations, the flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan and scan check with its self-test); about 15 minutes |
| `make bench` | the testbench, every run, with Verilator |
| `make model` | the Murphi models (outside CI) |
| `make flow-place` | synthesis, scan, floorplan, power grid and placement, with timing reports per mode |
| `make flow-backend` | the rest of the flow to GDS: clock tree, timing repair, global and detailed route, fill and extraction, ECO |
| `make signoff` | everything from a clean checkout: the flow to GDS, `signoff run` in full, and the project's own checks (`check-clock`, `check-slvt`, `check-utilization`, `check-power`, `check-scan`, `check-switching`, `check-xcheck`); hours, outside CI |
| `make views` | hand-off views of the routed block (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode), outside CI |
| `make images` | the floorplan picture (runs/floorplan.png) and the clock-tree picture of the tree stage |
| `make report-hold-classes` | the tree stage's hold delay cells by class |

Make `build/` a link to a folder outside the checkout before long runs. Each
flow stage is redone when the content of its inputs changes. Results repeat
exactly only at a fixed thread count, so the counts are set in the Makefile
and flow/backend.mk: 8 for the flow, 14 for detailed routing and 10 for the
ECO stage. When the ECO's router stops on a pin without access (DRT-1231), the
stage lists the cell in build/flow/eco_stuck_cells.txt and runs again from the
finish stage with that cell's nets routed anew.
