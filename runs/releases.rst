Murten-ROB releases
===================

These are the records of releases 1.0 and 1.1 as the README gave them while
each was the current release, and of the 1.2 ECO, which was not released.

Release 1.1
-----------

Release 1.1 is the released block rebuilt for power, with the function
exactly as released: the RTL and the testbench are those of 1.0, and the
testbench is part of the locked files. Its design and flow are those of
commit 8ba88be; 9316c50 adds only records. ``make signoff`` in a fresh clone
of 9316c50 with build/ empty ended SIGNOFF PASS with every project check
passing, and ``signoff run --release`` on that database passed, with all 20
recorded figures repeated (run r28, runs/r28_release.rst). The same ``make
signoff`` in a fresh clone of ecd81ad, which changes only records and this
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

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.0 (r24, r25)
     - 1.1
     - run
   * - idle / full-load standard-cell power, mode high, netlist activity
     - <= 15% at SS and at TT
     - **19.21% at SS, missed**; 8.48% at TT (r25)
     - 12.29% at SS (1.327 of 10.80 mW), 7.67% at TT (0.967 of 12.60 mW)
     - check-power, r28 and r29
   * - clock network leakage, idle window, SS
     - <= 0.6 mW
     - 1.367 mW (r25)
     - 0.208 mW
     - check-power, r28 and r29
   * - clock network power, full load, TT, netlist activity
     - at least 20% below 1.0
     - 5.263 mW (r25)
     - 3.881 mW (26.3% below)
     - check-power, r28 and r29
   * - setup slack, every mode and corner, routed
     - >= 0
     - +6.2 ps (high, SS)
     - +4.4 ps (high, SS)
     - signoff slack, r28, r29
   * - hold slack, every mode and corner, routed
     - >= 0
     - +4.7 ps (FF)
     - +2.7 ps (FF); mode shift +20.2 ps at SS
     - signoff slack, r28, r29
   * - clock slew at sinks
     - <= 60 ps at TT
     - 40.7 ps
     - 47.2 ps, 0 of 15,924 pins over
     - signoff clocks, r28, r29
   * - insertion delay, each PLL pin to every sink
     - <= 420 ps
     - 376.7 / 384.9 ps (high / low)
     - 375.8 / 378.2 ps
     - check-clock, r28, r29
   * - clock skew, modes high and low, SRAM clock pins in
     - <= 80 ps
     - 66.6 ps
     - 67.0 ps; SRAM clock pins at 320.2 to 333.4 ps, inside the registers' 308.8 to 378.2 ps
     - check-clock, r29
   * - throughput, workload run
     - >= 990 MPDU per 1000 cycles
     - 997.6
     - 997.6
     - signoff goals, r28, r29
   * - mutants caught
     - 26 of 30, and 14 of 20 in control logic
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - signoff mutants, r29
   * - coverage of lines and branches
     - >= 90%
     - 98.6%, 97.7%
     - 98.6%, 97.7%
     - signoff coverage, r29
   * - SLVT share of cells
     - <= 28%
     - 6.40%
     - 2.14%
     - check-slvt, r28, r29
   * - static IR drop per rail
     - <= 2.5%
     - 1.74%
     - 1.74% (VSS), 1.58% (VDD)
     - signoff ir, r28, r29
   * - utilization at floorplan
     - 54%
     - 53.98% (57.80% at the end)
     - 53.98% (56.02% at the end)
     - check-utilization, r28, r29
   * - scan chain length
     - <= 300 flops
     - 286 (56 chains)
     - 286 (56 chains)
     - check-scan, r29
   * - shortest core_clk pulse in rate switches
     - >= 555 ps
     - 555 ps
     - 555 ps
     - check-switching, r29
   * - rate switches on the routed netlist, SDF at SS and FF
     - no phase shorter than with mac_clk steady
     - none shorter
     - none shorter; shortest high / low at an ungated register pin 603 / 508 ps at SS
     - check-switching-netlist, r28, r29
   * - control outputs known after reset (four-state)
     - no X
     - pass
     - pass
     - check-xcheck, r28, r29
   * - clock tree cells (SLVT), dummy loads
     - plan: SLVT only where the insertion budget needs it
     - 2,705 (2,488), 1,238
     - 2,191 (227), 0; 1,426 leaf nets of 11.0 sinks
     - clock_tree_stats, r29
   * - cell area without macros; sign-off power at TT
     - none
     - 11,519 um2; 53.36 mW
     - 11,072 um2; 51.75 mW
     - signoff record, r28, r29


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

Release 1.0
-----------

Release 1.0 is commit 9b4802e. Its design, flow and checks are those of
commit 8c16353; 9b4802e adds only the records of the release run and the
figures that come from it. ``signoff run signoff/murten_rob.toml --release``,
in which nothing may be open, ended SIGNOFF PASS (29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults) on the release database, in 44
minutes 45 seconds (run r24, runs/r24_release.rst). That database is the
closing layout of r23 (``make signoff``, SIGNOFF PASS in modes high, low and
shift at SS, TT and FF, runs/r23_signoff.rst), built again by the flow of
``make signoff`` in a fresh clone with build/ empty after the machine that
held r23's database was replaced; the release run then took the place of
``make signoff``'s own signoff run. Every stage read the same inputs as in
r23, and the release run compared its figures with r23's record
(runs/signoff.csv): all 20 agreed. The project's own checks of ``make
signoff`` all passed on it, among them the new ``check-switching-netlist``, the
rate switches on the routed netlist with the SDF at SS and at FF. The
hand-off views were built from it at 8c16353 (``make views``,
doc/integration.rst). The RTL, frozen with the outline, has two later
changes, each with its reason in doc/plan.rst (RTL freeze).

The targets of release 1.0, from its own runs:

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
     - commit
   * - throughput, workload run
     - >= 990 MPDU per 1000 cycles
     - 997.6
     - signoff goals, release run r24
     - 8c16353
   * - verdict latency, uncontended
     - <= 8 cycles
     - within 8 in every run (assertion in every run)
     - bench, all runs, release run r24
     - 8c16353
   * - mutants caught
     - 26 of 30, and 14 of 20 in control logic
     - 29 of 30, 17 of 20
     - signoff mutants, release run r24
     - 8c16353
   * - coverage of lines and branches
     - >= 90%
     - 98.6% and 97.7%, no exclusion
     - signoff coverage, release run r24
     - 8c16353
   * - setup slack, every mode and corner, routed
     - >= 0
     - +6.2 ps (mode high, SS)
     - signoff slack, release run r24
     - 8c16353
   * - hold slack, every mode and corner, routed
     - >= 0
     - +4.7 ps (FF)
     - signoff slack, release run r24
     - 8c16353
   * - clock slew at sinks
     - <= 60 ps at TT
     - 40.7 ps, 0 of 15,924 pins over (rate_busy: 27.7 ps, was 82.8 in r21)
     - signoff clocks, release run r24
     - 8c16353
   * - insertion delay, each PLL pin to every sink
     - <= 420 ps
     - 376.7 ps (high), 384.9 ps (low), extracted
     - check-clock on 7_eco, r24
     - 8c16353
   * - clock skew, modes high and low
     - <= 80 ps
     - 66.6 ps in both; SRAM clock pins at 312.0 to 343.2 ps
     - check-clock on 7_eco, r24
     - 8c16353
   * - idle standard-cell power / full load, mode high, propagated activity
     - <= 15%
     - 13.27% at SS (2.55 mW idle, 19.2 mW full load); 5.69% at TT (1.22 of 21.4 mW); extracted
     - check-power on 7_eco, r24
     - 8c16353
   * - idle standard-cell power / full load, mode high, the netlist's own activity
     - <= 15%
     - **missed at SS: 19.21%** (2.52 mW idle, 13.10 mW full load); 8.48% at TT (1.19 of 14.00 mW); extracted
     - check-power on r24's 7_eco, r25
     - 6f82996
   * - SLVT share of cells
     - <= 28%
     - 6.40%
     - check-slvt on 7_eco, r24
     - 8c16353
   * - static IR drop per rail
     - <= 2.5%
     - 1.74% on the worse rail (12.2 mV)
     - signoff ir, release run r24
     - 8c16353
   * - utilization at floorplan
     - 54%
     - 53.98% (57.80% after the tree, repair and ECO)
     - check-utilization on 7_eco, r24
     - 8c16353
   * - scan chain length
     - <= 300 flops
     - 286 (56 chains); shift simulation passes on the routed netlist
     - check-scan on 7_eco, r24
     - 8c16353
   * - shortest core_clk pulse in rate switches
     - >= 555 ps
     - 555 ps (the mac_clk low phase)
     - check-switching, r24
     - 8c16353
   * - rate switches on the routed netlist, SDF at SS and FF: no phase shorter than the same path with mac_clk steady
     - no shorter phase
     - none shorter; shortest high/low at the mux 582/529 ps at SS and 569/542 ps at FF, with and without a switch
     - check-switching-netlist, r24
     - 8c16353
   * - control outputs known after reset (four-state)
     - no X
     - pass
     - check-xcheck, r24
     - 8c16353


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
(r24); the hand-off views with an SDF per corner (``make views``, outside CI,
built on r24's layout at 8c16353 in 9 minutes 25 seconds); the rate switches
on the routed netlist with the SDF at SS and FF (``check-switching-netlist``,
now one of ``make signoff``'s checks); the integration notes
(doc/integration.rst) and the released sizes and margins (doc/plan.rst,
Released block); the project's own checks in ``make signoff``; the CI checks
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
- Release 1.0: ``signoff run --release`` passed on the rebuilt closing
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
- The exceptions: ``make report-exceptions`` lists each exception command with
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

Release 1.2 (ECO, not released)
-------------------------------

This is release 1.2's state as the README gave it at commit 119c0d6, the
last commit at which make runs the ECO (eco/eco.mk, eco/scripts,
signoff/murten_rob_eco.toml and its [frozen] table). From the next commit on,
make builds the patched copy with the flow instead (runs/r35_mended.rst), and
those ECO files stay in the tree unused.

Release 1.2 widens HOLE_TIMEOUT from 8 to 12 bits (doc/interface.rst,
Timeouts and Register map; doc/plan.rst, Release 1.2) as a functional ECO on
1.1's routed database. 1.1's RTL, testbench and flow stay as they are and
are locked. The RTL and testbench changes are the patches in eco/, which
``make eco-sources`` applies to a copy in build/eco/src, and the ECO is the
stage 8 scripts in eco/scripts, driven by eco/eco.mk on 1.1's 7_eco. Its
sign-off configuration is signoff/murten_rob_eco.toml with the [frozen]
table in signoff/murten_rob_eco.frozen.toml, which eco/scripts/frozen.py
writes from the ECO run and which the ECO stage compares with its run.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured on the ECO database of r32
     - from
   * - sign-off of the ECO configuration in modes high, low and shift at SS, TT and FF
     - SIGNOFF PASS
     - 29 checks passed; record failed, since that run had no ``--record`` (only ``make signoff`` writes the row); **not yet SIGNOFF PASS**
     - ``signoff run``, r32
   * - setup and hold slack, every mode and corner
     - >= 0
     - setup +2.3 ps (high, SS), hold +1.1 ps (FF)
     - signoff slack, r32
   * - ports, pins, pin order, outline; start cells moved; clock tree cells and places
     - unchanged, 0
     - 0 changes beyond the listed ones; 0 start cells moved
     - signoff frozen, r32
   * - start cells removed
     - only in the changed cones, each listed
     - 2,590, each listed with its cone
     - signoff frozen, r30, r32
   * - function of the patched copy: bench, coverage, mutants
     - 1.1's bars
     - 12 runs pass; 98.6% / 97.7%; 29 of 30 and 17 of 20 caught, the same four survivors as 1.1; 997.6 MPDU per 1000 cycles
     - signoff bench, coverage, mutants, r32, and CI
   * - equivalence with the patched RTL and with the ECO's synthesis
     - pass
     - pass (scan_en and test_mode at 0; 25 of 49,108 points on random cycles)
     - signoff rtl, equiv, r32
   * - insertion delay / skew
     - <= 420 ps / <= 80 ps
     - 377.2 / 379.5 ps (high / low), 67.5 ps
     - eco-check-clock, r32
   * - clock slew at sinks
     - <= 60 ps at TT
     - 47.2 ps
     - signoff clocks, r32
   * - idle / full-load standard-cell power, netlist activity
     - <= 15%
     - 12.63% at SS, 7.69% at TT
     - eco-check-power, r32
   * - static IR drop
     - <= 2.5%
     - 1.74%
     - signoff ir, r32
   * - SLVT share
     - <= 28%
     - 2.88%
     - eco-check-slvt, r32
   * - scan
     - 56 chains, at most 300 flops, no new port
     - 56 chains shifted, the longest 298 (13 chains took the 100 new flops)
     - eco-check-scan, r32
   * - DRC, router, antenna
     - 0
     - 0 (signoff drc), 0 router and 0 antenna violations (ECO routing)
     - signoff drc, r32
   * - rate switches, RTL and routed netlist; four-state reset
     - >= 555 ps at the RTL, no X
     - 555 ps; netlist 529 ps (SS) and 542 ps (FF) against the window's own phases, faults caught; no X
     - eco-check-switching, eco-check-switching-netlist, eco-check-xcheck, r32
   * - hand-off views against 1.1
     - LEF and pins unchanged
     - LEF the same file; Liberty the same pins and 20 arcs, at most 0.36 ps apart
     - eco-report-views, r32
   * - ECO run time, 7_eco to GDS
     - recorded
     - 4,448 s of stage time, against 11,205 s for 1.1's flow (r29)
     - eco-flow, r32
   * - ``make signoff`` in a fresh clone, then ``signoff run --release``
     - SIGNOFF PASS for 1.1 and 1.2, every check passing
     - r33: 1.1 SIGNOFF PASS and every 1.1 check; ECO database as r32; the ECO's sign-off with ``--record``, started by hand after make's own run stopped on a race (fixed in 37dc8e4), SIGNOFF PASS (29 passed); eco-check-switching-netlist failed on the views rule fixed in 434ad8d; release run **not done**
     - make signoff, r33

Open in 1.2 (runs/r32_eco_signoff.rst, runs/r33_release.rst):

- The release itself (runs/r33_release.rst): in r33's fresh clone, make
  signoff's ECO sign-off run stopped at once on a race between two makes
  preparing the patched copy (fixed in 37dc8e4), and the same command
  started by hand gave SIGNOFF PASS (29 passed, figures recorded).
  eco-check-switching-netlist at 434ad8d or later on that database, and
  ``signoff run --release`` remain. make signoff's parallel makes also race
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
