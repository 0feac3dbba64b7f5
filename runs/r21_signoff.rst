r21: make signoff from a clean checkout
=======================================

``make signoff`` ran in a fresh clone of commit 476797a with build/ empty and
an empty HOME, at the thread counts that the Makefile fixes (8, 14 for
detailed routing, 10 for the ECO stage). It rebuilt synthesis, scan,
floorplan, grid, placement, the tree, routing, finish and the ECO stage, and
was to run ``signoff run --record`` and the project's checks after them.

The first go stopped in the ECO stage. The incremental global route around
the 56 new hold cells and their 562 neighbours ended with overflow
(GRT-0116), which the stage treated as fatal:

::

   cells added or resized: 56
   cells beside a changed one: 562
   [ERROR GRT-0116] Global routing finished with congestion.

Commit 601d5b8 lets that route end with overflow, since the detailed router
that follows clears it and the stage still fails on any marker that is left.
``make signoff`` was then run again in the same clone after ``git pull``.
Only the ECO stage's inputs had changed, so the stages before it were kept,
and the run went on from the finish stage. There the ECO stage stopped once
on a pin without access (DRT-1231) on u_bitmap_export.g_row[14].row[56],
named the cell, and routed clean in its next attempt with that cell's nets
rerouted, as it is written to do.

The sign-off run ended SIGNOFF FAIL with 26 checks passed and two failed,
both by one endpoint or pin:

::

   FAIL  slack        68 of 69 items passed
     fail setup/high/SS: -0.000448 ns, u_scoreboard_pipe.lookup_sn[2]$_DFF_P_/QN
       to u_scoreboard_pipe.g_session[5].reserved[25]$_DFF_P_/D; 1 of 32577 endpoints miss
   FAIL  clocks       18 of 21 items passed
     fail slew/high/TT: 82.809 ps (at most 60), rate_busy$_SDFFE_PN0P_/CLK; 1 of 15924 pins over
   SIGNOFF FAIL murten_rob (not signed off): 26 passed; failed: slack, clocks

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - notes
   * - synthesis to placement
     - 978
     - not repaired
     - not repaired
     - 161 s synthesis, 268 s global and 461 s detailed placement
   * - tree (4_1_tree)
     - 380
     - not repaired
     - not repaired
     - sinks balanced to 343.8 to 403.5 ps (placement estimate); chains
       ordered by leaf, 12,474 leaf changes to 5,348
   * - timing repair (4_cts)
     - 2,713
     - +2.7
     - -5.3 (1 endpoint)
     - 3,286 hold cells; 14,569 um2. Ran beside r20's stages, which slowed it
   * - global route (5_1_grt)
     - 1,061
     - +0.4
     - +0.5
     - no overflow, 628,751 um; 33 hold cells
   * - detailed route (5_2_route)
     - 1,499
     - not timed
     - not timed
     - no marker
   * - finish (6_final)
     - 361
     - -1.1 (1 endpoint)
     - -11.7 (6 endpoints)
     - no slew violation
   * - ECO (7_eco)
     - 1,438 (last attempt)
     - -0.4 (1 endpoint)
     - +2.1
     - 56 hold cells, 1,168 nets routed again, no marker; 14,575 um2

Hold delay cells of the tree stage
----------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - r18
     - r21
   * - scan shift, across branches
     - 7,500
     - 2,166
   * - scan shift, same leaf or sibling leaves
     - 0
     - 7
   * - scan shift, from scan_in
     - 201
     - 105
   * - functional data, same leaf
     - 77
     - 28
   * - functional data, across branches
     - 349
     - 154
   * - functional data, from a port
     - 747
     - 821
   * - SRAM inputs
     - 294
     - 5
   * - total
     - 9,168
     - 3,286

Clock arrival by sink class
---------------------------

From ``make check-clock`` (scripts/clock_report.tcl) on the ECO stage with its
extracted parasitics, at SS, latest rising arrival from the PLL pin.

.. list-table::
   :header-rows: 1

   * - sink class
     - r18, high (ps)
     - r21, high (ps)
     - r18, low (ps)
     - r21, low (ps)
   * - registers (15,717)
     - 326.7 to 390.4
     - 310.7 to 378.4
     - 328.3 to 392.0
     - 320.8 to 388.5
   * - SRAM clock pins (9)
     - 301.3 to 338.9
     - 317.8 to 331.1
     - 302.9 to 340.6
     - 327.9 to 341.2
   * - clock gates (316)
     - 10.1 to 332.5
     - 17.5 to 321.3
     - 10.1 to 334.2
     - 17.5 to 331.5
   * - mux synchronizers (16)
     - 52.6 to 53.7
     - 58.1 to 68.4
     - 52.6 to 53.7
     - 58.1 to 68.4
   * - insertion (latest sink)
     - 390.4
     - 378.4
     - 392.0
     - 388.5
   * - skew (registers and SRAM pins)
     - 89.1
     - 67.7
     - 89.1
     - 67.7

The clock gates include the mux and root gates beside the pins, so their range
starts near the pins. The mux synchronizers run on mac_clk and sys_clk behind
one buffer per port and are not sinks of core_clk, so they count in neither
insertion nor skew.

runs/clock_tree_r18.png and runs/clock_tree_r21.png show the tree stage of
both runs: clock buffers by kind, each leaf's cluster of sinks, and the SRAM
branches.

Sign-off
--------

Every hold check passed, in mode shift too: the 72 link inputs that r19
failed by 4.7 ps are no longer among the worst paths, and the worst hold slack
of the run is +2.1 ps. Setup failed by 0.45 ps on one path in mode high at SS.
The ECO stage's setup repair had met it on its own estimate (+1.0 ps, with no
margin), and the reroute of 1,168 nets took 1.4 ps from it. The ECO stage now
repairs setup to a 5 ps margin (eco_setup_margin), which r22 tries on this
run's finish stage.

The clock slew fails at one pin. rate_busy drives its port at the south-east
corner and was placed beside it, 91 um east of the leaf buffer that the tree
builder gave it together with six registers beside the root gates
(clknet_3_5_0_trunk_1_core_clk_ungated_net). That wire reads 82.8 ps of slew
at TT against 60. In r18 the register shared a leaf with the rate_switch
registers and passed. A buffer on the
long branch, or a tree stage that moves such outliers to a nearer leaf, is
the next work.

Other figures of the run: IR drop 1.74% on the worse rail (12.2 mV), power
54.2 mW, 64,723 cells after synthesis, 498,792 um of routed wire, DRC, LVS,
equivalence and the RTL comparison passed (25 of 48,808 compare points on
random cycles), mutants 29 of 30 with survivors 13, 90, 95 and 110, coverage
98.6% of lines and 97.7% of branches. runs/signoff.csv holds the run's
recorded figures.

.. list-table::
   :header-rows: 1

   * - project check (make signoff-checks)
     - figure
   * - check-clock
     - insertion 378.4 ps (high), 388.5 ps (low); skew 67.7 ps in both
   * - check-slvt
     - 13.22%
   * - check-utilization
     - 53.98% at the floorplan, 57.85% at the end
   * - check-power
     - idle power ratio 6.20% (22.7 mW standard cells at full load, 1.41 mW
       idle)
   * - check-scan
     - 56 chains, longest 286, shift simulation passes on the routed netlist
   * - check-switching, check-xcheck
     - pass; shortest core_clk pulse 555 ps

The first go took 7,504 s up to its stop in the ECO stage; the second, from
the finish stage, took 4,453 s including two ECO attempts, the sign-off run
and the project checks. ``make signoff`` exits with status 2, since the
sign-off run failed; every project check passed.
