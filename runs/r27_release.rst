r27: release 1.1, ``make signoff`` in a fresh clone and the release run
=========================================================================

Before the release: the two misses of r26
-----------------------------------------

Port hold in mode shift
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off on r26 failed one hold endpoint in mode shift at SS: scan_in[48] to
u_descriptor_store.g_unread[23].bits[19]/SI, -0.5 ps, where the flow's own
timing after the ECO had read +14.2 ps. Its sign-off report (shift, SS)::

   0.2995 ^ g_link[1].u_ingress.input_data[11]$_DFF_P_/CLK   (reference pin, early)
   0.3772 v u_descriptor_store.g_unread[23].bits[19]$_SDFF_PN0_/SI
   0.3678 ^ u_descriptor_store.g_unread[23].bits[19]$_SDFF_PN0_/CLK   (late)
   0.0000   clock reconvergence pessimism
  -0.0005   slack (VIOLATED)

The same path in the flow's timing (constraints/flow.sdc, slow and fast
loaded, r26's 7_eco.odb and SPEF) credits -16.7 ps of clock reconvergence
pessimism at SS, the early/late difference on the path from the scan_clk
port to the core clock mux, which the reference register and the capture
register share; sign-off credits none on a port path. The flow's hold
repair allowed 12 ps more on port paths than on register paths, a figure
taken from release 1.0's tree (8 to 11 ps then).

Compared endpoint by endpoint (sign-off's per-endpoint hold slacks of r26
in modes high, low and shift, against the flow's view of every input-port
hold path under 80 ps), the flow read 84 port endpoints at SS 17.0 ps above
sign-off (the largest difference, and the median) and 401 at FF at most
10.4 ps above (median 8.3 ps). Timing the port paths with the credit
turned off (``sta::set_crpr_enabled 0``) does not give sign-off's figure in
the flow's session: with both corners loaded, the generated clock
core_scan_clk takes the slow corner's late latency up to the mux at the
fast corner, and the credit is what cancels it; without it the path read
-31.5 ps at FF and -29.7 ps at SS, and 640 port endpoints fell under
20 ps. Commit 10c716d therefore raises the allowance to 20 ps (17.0 ps and
3 ps for the rerouting after a repair).

Trial on r26's database: the ECO stage of commit 10c716d ran on r26's
6_1_leakage.odb (6 threads, a trial only; the flow's ECO uses 10) in
2,805 s. It inserted 32 delay cells where r26's ECO inserted 8. ``signoff
run --only slack`` on its result: PASS, 69 of 69 items; setup +6.4 ps
(high, SS), hold +5.2 ps (FF); in mode shift at SS the worst hold is
+12.3 ps (scan_in[49]) and scan_in[48]'s endpoint +33.3 ps.

The fault run of check-switching-netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On r26 the fault run with a short phase during the first switch (a 300 ps
high phase of mac_clk, 326 ps at the mux output) failed, as it must, but
the check did not find the bench's error line for the mux. The run's
registers take one 855 ps cycle from that phase, against the 1111 ps less
30 ps of uncertainty that mode high times, and on r26's netlist the
released sequence numbers went wrong from 1967 ns on; which paths failed
was not traced, and 1.0's netlist came through the same cycle. The bench
prints only its first 40 errors, and those 40 came before its phase
summary, whose figures read::

   FIGURE phase_ps probe=mux window=steady_mac high=582 low=529 ...
   FIGURE phase_ps probe=mux window=to_sys high=326 low=529 usual_high=582 usual_low=529 phases=1282

The check now reads the mux's figures when the error line is missing and
applies the bench's own limit (the shortest phase with mac_clk steady less
5 ps, here 577 ps): scripts/switch_fault.awk. On r26's four logs it finds
the fault at the mux in both fault runs, in their own windows only, and
fails the clean runs; its self-test (``make
check-switch-fault-selftest``, in CI) passes two made-up logs and fails
five.

``make signoff`` in a fresh clone (r27)
---------------------------------------

Commit 10c716d was cloned into an empty folder and ``make signoff`` ran
there with build/ empty, at the Makefile's thread counts (8 for the flow,
14 for detailed routing, 10 for the ECO), with a clean environment. It
started at 02:27 and wrote the GDS at 06:25 (3 hours 58 minutes); sign-off
and the project's checks then ran side by side.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, scan, floorplan, grid
     - 332
     -
   * - placement (global, then detailed)
     - 665
     - the same inputs as r23 and r24
   * - tree
     - 694
     - 1,051 builder buffers taken out of gated branches; 74 gates drive
       their registers, 155 drive 484 leaf buffers, 78 keep the builder's
       tree; one gate over 45 ps at its leaves at its largest size
   * - tree repair
     - 2,121
     - setup -1.8 ps (13 endpoints), hold +0.1 ps (FF); 3,189 hold delay cells
   * - global route and repair
     - 1,775
     - no overflow; setup +2.0 ps, hold +5.1 ps (FF); 12 hold cells
   * - detailed route
     - 2,303
     - 0 violations
   * - finish
     - 545
     - setup -4.0 ps (6), hold -0.8 ps (FF, 2)
   * - leakage
     - 1,062
     - 26,788 cells to a slower flavour
   * - ECO, first attempt
     - about 2,000
     - stopped: DRT-1231 on a pin of u_bitmap_export.g_row[14].row[56]
   * - ECO, second attempt
     - 2,747
     - setup -60.5 ps (6 endpoints, TNS -328.7 ps), hold +2.7 ps (FF); 2 hold cells
   * - GDS
     - 23
     -

The ECO's miss
~~~~~~~~~~~~~~

Before the ECO the routed database read -3.2 ps (5 endpoints). The slew
repair inserted 3 buffers in 2 nets and the setup repair ended at +7.0 ps,
but after rerouting the worst path read -60.5 ps::

   u_descriptor_store.even_bank_q[2]$_DFFE_PP_/QN ...
     916.6 ^ _099072_/Y (AOI21x1_ASAP7_75t_SL)
    1023.4 ^ wire13957/Y (HB1xp67_ASAP7_75t_R)    slew 173.3
    1167.2 ^ wire13956/Y (HB1xp67_ASAP7_75t_R)    slew 191.2
    1244.8 ^ place8220/Y (BUFx2_ASAP7_75t_L)
    1438.3 v rel_tdata[85]$_DFFE_PP_/D
     -60.5   slack (VIOLATED)

wire13956 and wire13957 are repeaters of the ECO's slew repair (they are
not in 6_final.v). The ECO freed the hold delay cells before that repair,
so it took HB1xp67 as a buffer; their new nets had no parasitics in the
session (EST-0027, wire load models), so neither repair saw how slow they
are. Every delay cell of the database before the ECO is a hold cell (3,189
named cts_hold, 12 grt_hold). Commit 8ba88be frees the delay cells after
the setup repair, for the hold step alone, and lists the cell whose pin
stopped the first attempt.

Sign-off
~~~~~~~~

``signoff run signoff/murten_rob.toml -j 8 --record --out
build/signoff/full`` (the Makefile's signoff-run):

::

   FAIL  slack        68 of 69 items passed, 820 s
           fail setup/high/SS: -0.060527 ns (at least 0), u_descriptor_store.even_bank_q[2]$_DFFE_PP_/QN to rel_tdata[85]$_DFFE_PP_/D; 6 of 32577 endpoints miss, by 0.3287 ns in all

Every other check passed: 27 passed, slack failed, and the record check
only wrote the figures (a run with ``--record`` compares nothing). ``SIGNOFF
FAIL murten_rob (not signed off)``. Hold slack: +2.7 ps (FF), and in mode
shift +20.2 ps at SS (r26: -0.5 ps), +11.5 ps at TT and +2.7 ps at FF, so
the port allowance of 10c716d closed r26's miss. Clock slew 47.2 ps at TT
(limit 60), static drop 1.74% (12.2 mV), cell area 11,072 um2 without
macros, sign-off's power 51.75 mW at TT with the SRAMs, bench 997.6 MPDU
per 1000 cycles, mutants and coverage passed. The clone's runs/signoff.csv,
rewritten by the run, was not committed, since the run failed: the
committed record stays release 1.0's. ``make signoff`` took 4 hours 48
minutes (17,263 s) to its end and exited 2.

Project checks
~~~~~~~~~~~~~~

All passed (build/signoff_checks.log of the clone, no check listed as
failed):

::

   check-clock        FIGURE clock_insertion_high_ps 376.0   clock_skew_high_ps 67.1
                      FIGURE clock_insertion_low_ps 378.3    clock_skew_low_ps 67.1
   check-slvt         FIGURE slvt_share_pct 2.15
   check-utilization  FIGURE utilization_floorplan_pct 53.98  utilization_final_pct 56.02
   check-power        FIGURE netlist_idle_power_ratio_pct 7.67  netlist_idle_power_ratio_slow_pct 12.29
   check-scan         FIGURE scan_chains 56  max_chain_length 286
   check-switching    FIGURE min_core_clk_pulse_ps 555
   check-switching-netlist
     slow  PASS  mux 582 / 529 ps, register (no gate) 603 / 508, register behind a gate 596 / 515,
                 the same in every window
     fast  PASS  mux 569 / 542 ps, register (no gate) 574 / 536, behind a gate 575 / 536
     fault_switch  FAIL, as it must: high phase of 326 ps at probe mux in window to_sys,
                   below 577 ps (from the FIGURE lines; the bench printed no error line for it)
     fault_steady  FAIL, as it must: high phase of 326 ps at probe mux in window steady_mac
   check-xcheck       PASS

The shortest mac_clk phases at a register clock pin at SS (high / low):
1.0 606 / 505 ps (ungated) and 601 / 510 ps (gated); r27 603 / 508 ps and
596 / 515 ps.

Clock tree (``scripts/clock_tree_stats.tcl`` on the routed database; the
tree stage's picture is runs/clock_tree_r27.png, the routed block
runs/r27_routed.png):

.. list-table::
   :header-rows: 1

   * - figure
     - r24 (release 1.0)
     - r27
   * - tree cells
     - 2,705: 1,899 BUFx12f SL, 269 BUFx8 SL, 9 BUFx16f SL, 217 BUFx12f L,
       307 ICGx2 SL, 4 ICGx4 SL
     - 2,191: 208 BUFx12f SL, 6 BUFx8 SL, 9 BUFx16f SL, 4 ICGx4 SL;
       1,025 BUFx4f L, 343 BUFx6f L, 14 BUFx8 L, 8 BUFx10 L, 267 BUFx12f L,
       307 ICG L (9 x1, 191 x2, 17 x3, 42 x4, 18 x5, 28 x6p67DC, 2 x8DC)
   * - SLVT tree cells
     - 2,488
     - 227
   * - dummy loads
     - 1,238
     - 0
   * - leaf nets, sinks per leaf
     - 1,691, 9.3
     - 1,426, 11.0 (68 driven by a gate)
   * - leaf span, median / 90th percentile
     - 14.8 / 28.9 um
     - 19.6 / 29.1 um
   * - insertion / skew, high
     - 376.7 / 66.6 ps
     - 376.0 / 67.1 ps
   * - insertion / skew, low
     - 384.9 / 66.6 ps
     - 378.3 / 67.1 ps
   * - hold delay cells after the tree repair
     - 3,276
     - 3,189
   * - SLVT share of all cells
     - 6.40%
     - 2.15%
   * - utilization after the ECO
     - 57.80%
     - 56.02%

The second sizing pass of commit 9e57be8 left 9 gates at ICGx1, where r26
had 57.

Power on the netlist's activity, against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

check-power on r27's routed database (15,924 of 15,924 registers toggle as
in the RTL run in both windows):

.. list-table::
   :header-rows: 1

   * - mW
     - 1.0 (r25)
     - r26 (trial)
     - r27
   * - standard cells, full / idle, TT
     - 14.00 / 1.19 (8.48%)
     - 12.60 / 0.94 (7.44%)
     - 12.60 / 0.967 (7.67%)
   * - standard cells, full / idle, SS
     - 13.10 / 2.52 (19.21%)
     - 10.70 / 1.29 (12.03%)
     - 10.80 / 1.327 (12.29%)
   * - clock network, full load, TT (internal / switching / leakage)
     - 5.263 (3.032 / 2.045 / 0.186)
     - 3.876 (2.056 / 1.799 / 0.022)
     - 3.882 (2.062 / 1.798 / 0.022)
   * - clock network, full load, SS
     - 5.728
     - 3.383
     - 3.387 (1.758 / 1.456 / 0.173)
   * - clock network, idle, SS
     - 1.728 (0.231 / 0.131 / 1.367)
     - 0.509 (0.187 / 0.114 / 0.207)
     - 0.510 (0.187 / 0.115 / 0.208)
   * - tree buffers / clock gates / mux, full load, TT
     - 5.071 / 0.180 / 0.01
     - 3.690 / 0.175 / 0.011
     - 3.695 / 0.176 / 0.011
   * - registers / combinational, full load, TT
     - 3.974 / 4.714
     - 3.964 / 4.723
     - 3.983 / 4.730
   * - propagated estimate, standard cells, full load, TT
     - 21.4
     - 20.0
     - 20.0

Against 1.0 the clock network takes 26.2% less at full load at TT (target:
at least 20%), and leaks 0.208 mW in the idle window at SS (target: at most
0.6 mW; 1.0: 1.367 mW). Both idle ratios are under 15%. In the idle window
280 of 15,924 registers are clocked (1.8%); at SS the combinational cells
leak 0.255 mW there, 0.120 mW of it SLVT.

Trial of commit 8ba88be on r27's database
-----------------------------------------

The ECO stage of commit 8ba88be ran on r27's own 6_1_leakage.odb and
6_final.spef, at the flow's 10 threads, outside the clone's make (a trial:
the release needs the whole ``make signoff`` again). It took 2,874 s in one
attempt, since the listed cell's nets were routed anew from the start, and
ended with 0 router violations::

   eco        setup slow WNS      4.4 ps  TNS        0.0 ps  violating endpoints 0
   eco        hold  fast WNS      2.7 ps  TNS        0.0 ps  violating endpoints 0
   eco        slew violations 0, capacitance violations 0

Its slew repair again inserted 3 buffers in 2 nets, none of them a delay
cell: the database's delay cells are the 3,189 of the tree repair, 12 of
global routing and 2 of the ECO's hold step.

``signoff run signoff/murten_rob.toml --only slack`` on the trial's
database (-j 12, a partial run, no sign-off): PASS, 69 of 69 items; setup
+4.4 ps (high, SS), hold +2.7 ps (FF). The other checks were not run on it.

Not done
--------

- The release itself: ``make signoff`` at 8ba88be in a fresh clone with
  build/ empty, and ``signoff run --release`` on its database. r27's run
  failed, so neither its record nor a release run was kept.
