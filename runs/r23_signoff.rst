r23: make signoff from a fresh clone, with far registers buffered and leakage recovered
======================================================================================

``make signoff`` ran once, in one go, in a fresh clone of commit 0438d17
with build/ empty, at the Makefile's thread counts (8 for the flow, 14 for
detailed routing, 10 for the ECO). While it ran, three later commits were
pulled into the clone before the stages that read them had started: 211663f
and 58c90a6 change only flow/scripts/eco.tcl (pulled during detailed routing
and during the finish stage), and d88d7ff empties signoff/pending (pulled
during the ECO stage, before ``signoff run`` began). No stage that had run
reads a file that those commits change, so the database and reports are those
of d88d7ff; ``make flow-backend`` in the clone afterwards recomputed every
stage's input hash and ran no stage. The ECO stage stopped once on a pin
without access (DRT-1231, cell u_scoreboard_pipe.export_current_q[7]) and
its second attempt, with that cell's nets routed anew, routed clean, as the
stage's loop provides.

Result
------

``SIGNOFF PASS murten_rob: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. The project's own checks that ``make
signoff`` runs after it all passed. ``make signoff`` took 11,542 s (3 hours
12 minutes) of wall time, the signoff run 31 minutes of it.

.. list-table::
   :header-rows: 1

   * - figure
     - r21
     - r23
   * - setup slack, worst mode and corner (signoff slack)
     - -0.45 ps, high at SS
     - +6.2 ps, high at SS (rel_tready to u_release_engine.out_data[0][158])
   * - hold slack, worst mode and corner (signoff slack)
     - +2.1 ps
     - +4.7 ps, FF (a scan link into u_scoreboard_pipe.clear_from_q[85])
   * - clock slew at TT (signoff clocks)
     - 82.8 ps at rate_busy
     - 40.7 ps at g_link[0].u_ingress.input_valid, 0 of 15,924 pins over 60
   * - insertion, high and low (check-clock)
     - 378.4 and 388.5 ps
     - 376.7 and 384.9 ps
   * - skew, high and low (check-clock)
     - 67.7 ps
     - 66.6 ps; SRAM clock pins 312.0 to 334.9 ps (high)
   * - idle / full-load standard-cell power, mode high (check-power)
     - 6.20% at TT; not measured at SS
     - 13.27% at SS (2.55 of 19.2 mW), 5.69% at TT (1.22 of 21.4 mW)
   * - SLVT share of cells (check-slvt)
     - 13.22%
     - 6.40% (4,534 of 70,802)
   * - power at TT, workload (signoff power)
     - 54.2 mW
     - 53.4 mW (leakage 1.0 mW)
   * - hold delay cells after the tree
     - 3,286
     - 3,276
   * - ECO: cells added or resized, nets routed again
     - 56, 1,168
     - 2, 152
   * - utilization at floorplan, final (check-utilization)
     - 53.98%, 57.85%
     - 53.98%, 57.80%
   * - IR drop, worse rail (signoff ir)
     - 1.74%
     - 1.74% (12.2 mV)

Stage times (the ECO's second attempt; the first stopped after about 17
minutes):

::

   1_synth 123.97 s 462040 kB
   2_1_scan 12.40 s 609796 kB
   2_2_floorplan 1.82 s 205620 kB
   2_3_pdn 53.68 s 971700 kB
   3_1_place_gp 232.50 s 1422568 kB
   3_place 405.41 s 1999640 kB
   4_1_tree 315.57 s 3296144 kB
   4_cts 2016.37 s 4557012 kB
   5_1_grt 749.99 s 5011080 kB
   5_2_route 1552.47 s 14418916 kB
   6_1_leakage 759.45 s 5582848 kB
   6_final 355.18 s 4211092 kB
   7_eco 1520.51 s 18171440 kB
   7_eco_gds 16.99 s 937632 kB

The flow took 2 hours 34 minutes of wall time from synthesis to the GDS.

Clock slew at rate_busy
-----------------------

r21 and r22 read 82.8 ps of slew at TT at rate_busy's clock pin, against 60.
The tree builder had put that register, placed beside its port at the east
edge, in a leaf cluster of registers 91 um away beside the root gates. The
tree stage (flow/scripts/cts.tcl, far sinks) now gives a register more than
60 um from its leaf a BUFx8 of its own, halfway to it and fed from the net
above the leaf, so that it keeps the depth of its neighbours. Five registers
got one: rate_busy (91.2 um) and four oldest_address registers of
descriptor_store's write head (71.8 to 84.6 um).

Two other forms were tried first, on r21's placement, tree stage only:

* a chain of repeaters fed from the leaf put those registers 50 ps after the
  rest before the balance (latest sink 453.3 ps against 403.6), and the
  balance then lifted every other branch to them;
* the same applied to clock gates too put a repeater ahead of the
  scoreboard's request gate, which delayed its whole branch the same way.

With the buffer halfway, the balance ended on 344.2 to 404.2 ps at the slow
corner (r21: 343.8 to 403.5). The project's own STA script (TT libraries,
mode high, the routed SPEF) reads rate_busy's clock pin at 27.7 ps on this
run's finish stage, and 82.81 ps on r21's ECO stage, as sign-off did there;
the worst clock pin of this run reads 54.3 ps, an input gate of link 1 (44.3
ps in r21), since the halfway buffer adds load to the net above that gate's
leaf. Sign-off's clocks check: 21 of 21 items passed; the worst register clock pin at TT reads 40.7 ps.

Idle power at the slow corner
-----------------------------

check-power now measures the idle and full-load windows at the slow corner
(SS, 0.63 V, 100 C), where the specification states its targets, as well as
at the typical corner, and judges both. On r22's ECO stage the slow corner
read 16.47% (3.56 mW idle, 21.6 mW full load), over the 15% limit, while the
typical corner read 6.20%: the check failed there, the first bad input it
was seen to fail on. At SS, leakage was 2.48 mW of standard-cell power, and
by the kit's Liberty an SLVT cell leaks about six times as much as its LVT
twin, which leaks about seven times as much as its RVT twin. By master, the
largest share was the tree's 2,200 SLVT BUFx12f (1.08 mW), then the LVT scan
flops (0.39 mW).

Two changes:

* The balance's delay buffers are LVT BUFx12f (0.077 uW at SS, against 0.49
  uW SLVT) with a 22 ps step; the ring keeps SLVT 16 ps steps, since one LVT
  step on its single net read 17 ps and left the ring 45 ps under the core's
  middle in a trial.
* A new stage, 6_1_leakage (flow/scripts/leakage.tcl), runs on the routed
  database before the ECO: every signal cell whose worst setup slack is 80
  ps or more moves from SLVT to LVT, then from LVT to RVT, and a moved cell
  whose setup slack falls under 20 ps, or whose hold slack falls under the
  ECO's 2 ps margin and below its value before, moves back. Twins share one
  outline and pin layout, so no wire changes. Clock-tree cells and clock
  gates stay as they are. The ECO then reads the result in a session of its
  own. A tree-buffer swap to BUFx8 was tried and dropped: it raised the
  balanced latest sink by 30 ps (BUFx4: 68 ps), against 420 ps of insertion.

In this run the stage moved 4,696 cells to LVT and 25,003 to RVT and moved
back 93 and 2,477 of them (27,129 kept), in 12.7 minutes. check-power on the ECO stage, with the routed SPEF, read 13.27% at SS
(2.55 mW idle, 19.2 mW full load) and 5.69% at TT (1.22 of 21.4 mW). The
SLVT share fell from 13.22% to 6.40%. Setup at sign-off is +6.2 ps, so the
recovery left the closing margin of the ECO in place.

Two findings from trying the stage on r22's finish stage:

* In the session that made the swaps, the timer's worst setup slack read
  -5,404 ps after the last step, while the same database read +0.61 ps when
  loaded afresh; swapping 23,685 cells to RVT and back in a fresh session
  returned exactly to the original slack. The cause was not found. The stage
  therefore writes its database, and the ECO times it in a new session.
* The ECO's one gate clone (an inverter taking 14 of its original's loads)
  read +8.7 ps before routing and -27 ps on 67 endpoints after it. The ECO
  now repairs without cloning (211663f), and a Vt swap by the repair no
  longer counts as a changed cell whose nets are routed again (58c90a6).

Exceptions
----------

Sign-off counted 40 exceptions and 12,020 excepted endpoints.
scripts/exception_report.tcl (``make report-exceptions``), run on this run's
ECO stage, lists the 28
exception commands of the three mode files with the reason written above
each and the endpoints it covers on this run's database, by its own rule:
for ports, the register and port endpoints in their fanout or fanin; for a
pair of clocks, the data pins of registers clocked by a -to clock with a
startpoint register clocked by a -from clock, with each mode's case analysis.
Each set_false_path -hold covers the same endpoints as the set_max_delay
above it. By that rule the commands cover 6,010 endpoints, each once with its
hold twin, which is half of sign-off's figure; how sign-off counts 40
exceptions from the 28 commands was not found.

.. list-table::
   :header-rows: 1

   * - mode, exception
     - endpoints
     - reason written in the constraints
   * - shift, set_max_delay -from $reset_inputs (and its hold twin)
     - 5,368
     - The reset ports stay asynchronous in shift. They reach the registers
       through the synchronizer bypass and, together, clear the clock mux.
   * - high and low, set_max_delay from ring_clk to core_clk, mac_clk,
       sys_clk
     - 136 each
     - Every path between asynchronous clocks ends in the first stage of a
       synchronizer or in a register loaded under a synchronized handshake.
       Each is bounded by the mac_clk period, with no hold check.
   * - high and low, -from $scan_inputs, -to $scan_outputs
     - 56 and 56 each
     - scan_in carries nothing while scan_en is low, but stays bounded;
       scan_out follows the last register of its chain, unused outside shift
   * - high and low, -from $reset_inputs
     - 35 each
     - core_rst_n and ring_rst_n are asynchronous. They assert the reset
       synchronizers and, together, clear the clock mux and CLOCK_SELECT.
   * - high, from core_clk and mac_clk to ring_clk, sys_clk, scan_clk; low,
       from core_clk and sys_clk to ring_clk, mac_clk, scan_clk
     - 34 each
     - handshake, read data and mux flags out of the core_clk and mac_clk
       (low: sys_clk) domain
   * - high, from sys_clk to the others; low, from mac_clk to the others
     - 3 each
     - mux flags out of the sys_clk (low: mac_clk) domain
   * - shift, from scan_clk to mac_clk and sys_clk
     - 2
     - The scan_clk active flag of the mux reaches its mac_clk and sys_clk
       sides through two-stage synchronizers.

The shift mode's reset exception covers 89% of the endpoints: with test_mode
high the reset synchronizers are bypassed, so the reset ports reach every
synchronously reset register directly, and they are held still during shift.
