r24: release 1.0, the closing database rebuilt, its views, the netlist switching run and the release run
========================================================================================================

The machine that held r23's database was replaced, so its build folder was
empty. ``make signoff`` ran once more in a fresh clone of commit 1a9937e with
build/ empty, at the Makefile's thread counts (8 for the flow, 14 for
detailed routing, 10 for the ECO). Commit 1a9937e differs from r23's d88d7ff
only in the README, so every stage read the same inputs as in r23. As in r23,
the ECO stage stopped once on a pin without access (DRT-1231, cell
u_scoreboard_pipe.export_current_q[7]) and its second attempt, with that
cell's nets routed anew, routed clean.

Once the flow had written the GDS, ``make signoff`` was stopped before its
own ``signoff run``, and the clone took commit 8c16353 (the SDF views, the
netlist switching bench and documents; no flow stage reads a file that it
changes). In that clone, from that database, three things then ran side by
side: ``signoff run signoff/murten_rob.toml --release``, ``make views``, and
``make signoff-checks``, the project's own checks of ``make signoff``, which
now include ``check-switching-netlist``.

Result
------

``SIGNOFF PASS murten_rob: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, in 44 minutes 45 seconds beside the other two
(19.5 minutes for the same run on r23's database on the earlier machine).
The record check compared the 20 figures that r23 recorded in
runs/signoff.csv, and all agreed: setup slack +6.2 ps (mode high, SS), hold
slack +4.7 ps (FF), power 53.36 mW at TT, die 26,041 um2, core 25,194 um2,
cells 11,519 um2 without macros, 64,723 synthesized cells, 98,839 timed
endpoints, 40 exceptions over 12,020 endpoints, and the bench's 997.6 MPDU per
1000 cycles. The other figures of the run also equal r23's: 29 of 30
mutants caught (17 of 20 in control logic, the same four survivors), 98.6%
of lines and 97.7% of branches covered, clock slew 40.66 ps at TT with no pin
over 60 ps, and a static drop of 1.74% (12.2 mV, VSS) and 1.58% (11.1 mV,
VDD) at scoreboard bank 2. The checks, in the order they ended:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 88 s
   PASS  placement    4 of 4 items passed, 92 s
   PASS  structure    7 of 7 items passed, 103 s
   PASS  design       14 of 14 items passed, 130 s
   PASS  grid         7 of 7 items passed, 143 s
   PASS  coverage     3 of 3 items passed, 246 s
   PASS  bench        18 of 18 items passed, 300 s
   PASS  equiv        6 of 6 items passed, 405 s
   PASS  crossings    16 of 16 items passed, 535 s
   PASS  lvs          7 of 7 items passed, 579 s
   PASS  macros       11 of 11 items passed, 910 s
   PASS  parasitics   3 of 3 items passed, 1033 s
   PASS  electrical   19 of 19 items passed, 1034 s
   PASS  slack        69 of 69 items passed, 1042 s
   PASS  corners      14 of 14 items passed, 1042 s
   PASS  power        6 of 6 items passed, 1156 s
   PASS  ir           2 of 2 items passed, 1544 s
   PASS  rtl          7 of 7 items passed, 1684 s
   PASS  routing      5 of 5 items passed, 1690 s
   PASS  gatesim      24 of 24 items passed, 1813 s
   PASS  drc          3 of 3 items passed, 1906 s
   PASS  mutants      2 of 2 items passed, 2123 s
   PASS  clocks       21 of 21 items passed, 2670 s
   PASS  exceptions   3 of 3 items passed, 2671 s
   PASS  constrained  26 of 26 items passed, 2671 s
   PASS  sdc          32 of 32 items passed, 2672 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s

The project's checks (``make signoff-checks``, 19 minutes 47 seconds) all
passed, with r23's figures: insertion 376.7 ps (high) and 384.9 ps (low),
skew 66.6 ps in both; SLVT 6.40% (4,534 of 70,802 cells); utilization
53.98% at the floorplan and 57.80% at the end; idle to full-load
standard-cell power 5.69% at TT (1.217 of 21.4 mW) and 13.27% at SS (2.547
of 19.2 mW); 56 scan chains of at most 286 flops with the shift simulation
passing; the RTL switching simulation (shortest core_clk phase 555 ps); the
four-state check; and check-switching-netlist.

Rate switches on the routed netlist
-----------------------------------

check-switching-netlist ran the switching bench on build/views/murten_rob.v
with murten_rob_slow.sdf (maximum delays) and murten_rob_fast.sdf (minimum
delays), and the two short-phase faults on the SS netlist, four Icarus runs
side by side. Each timed run took about 5 minutes (297 s at SS, 290 s at
FF). Both passed with no error; both faults failed at the mux output, the
ungated register and, during the switch, the gated register.

Shortest high and low phase in ps, mux output / ungated register clock pin /
gated register clock pin:

.. list-table::
   :header-rows: 1

   * - window
     - SS
     - FF
   * - mac_clk steady
     - 582/529, 606/505, 601/510
     - 569/542, 574/537, 577/534
   * - sys_clk steady
     - 1276/1224, 1300/1200, 1296/1204
     - 1263/1237, 1268/1232, 1272/1228
   * - switch to sys_clk
     - 582/529, 606/505, 601/510
     - 569/542, 574/537, 577/534
   * - switch to mac_clk
     - 582/529, 606/505, 601/510
     - 569/542, 574/537, 577/534
   * - fault: 300 ps high phase during a switch (SS)
     - 326, 350, 345 (high)
     -
   * - fault: 300 ps high phase with mac_clk steady (SS)
     - 326, 350 (high); the gated register's steady window is not judged
     -

Nine switches completed in each run; with RATE_PAUSE at 64 rate_busy stayed
high for 76 to 96 cycles (64 to 67 on the new clock). The bench found no
MPDU lost, duplicated or reordered in 1,831 transfers at SS and 1,816 at FF.

The converter (tb/netlist_delays.py) put delays on 70,550 instances: 141,437
unconditional arcs of the SDF, 145,066 interconnect delays folded into the arcs from the pin they end
at, and 48,324 into the delayed inputs of flops and clock gates. It left out
the interconnect delays into the SRAM pins (at most 36.3 ps, fakeregfile
wdata_in, SS) and into the 339 output ports (at most 21.3 ps). The wire delay
at the 16,241 clock pins, which goes into each cell's output delay rather
than its sampling instant, is 1.9 ps on average at SS and 16.5 ps at most.

While the flow ran, the bench was first tried with Icarus's
``$sdf_annotate`` on the tree stage's netlist and an SDF with placement
parasitics: after 30 minutes it was still annotating interconnect delays, each
looked up by a linear search of the flat scope, and it was stopped. A run
without delays, tried on the power-grid stage's netlist, is not a valid
check: with every delay zero, a register on a gated clock samples data that a
register on the ungated clock has already changed in the same time step, and
the bitmap export's state went unknown that way.

Views
-----

``make views`` at 8c16353 built build/views in 9 minutes 25 seconds:
murten_rob.gds, .lef and .v, murten_rob_slow and _fast .lib, .spef and .sdf,
and the SDC of modes high, low and shift with common.tcl (565 MB in all).

Stage times
-----------

The flow, from synthesis to the GDS, took 4 hours 16 minutes of wall time,
against 2 hours 34 minutes in r23. The placement, tree and tree repair
stages ran beside gate-level simulations of this session and took 2 to 4
times r23's time; the later stages, with nothing else running, took 1.3 to
1.6 times. The ECO's first attempt stopped after about 24 minutes; the
times below are its second attempt.

::

   1_synth 186.71 s
   2_1_scan 12.69 s
   2_2_floorplan 1.69 s
   2_3_pdn 62.54 s
   3_1_place_gp 310.43 s
   3_place 802.66 s
   4_1_tree 1251.42 s
   4_cts 4440.43 s
   5_1_grt 1086.10 s
   5_2_route 2008.26 s
   6_1_leakage 1010.40 s
   6_final 562.32 s
   7_eco 2083.96 s
   7_eco_gds 25.08 s

CI (``bash .ci/run``) on a clean clone at 8c16353 passed in 23 minutes 51
seconds, beside the release run and the project's checks.

The layout is r23's; its picture is runs/floorplan.png.
