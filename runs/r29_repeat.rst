r29: release 1.1 repeated on a replacement machine
==================================================

Commit ecd81ad (design and flow of 8ba88be, as release 1.1's 9316c50; the
commits between change only records and the README) was cloned into an
empty folder on a replacement machine and ``make signoff`` ran there with
build/ empty and a clean environment (PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE
and an empty HOME), at the Makefile's thread counts (8 for the flow, 14 for
detailed routing, 10 for the ECO). It started at 17:27 and ended with exit
0 at 21:21 (3 hours 53 minutes); CI ran beside it for its first 21 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, scan, floorplan, grid
     - 344
     -
   * - placement (global, then detailed)
     - 972
     -
   * - tree
     - 939
     -
   * - tree repair
     - 2,519
     - setup -1.8 ps (13 endpoints), hold +0.1 ps (FF), as in r27
   * - global route and repair
     - 1,447
     - no overflow
   * - detailed route
     - 1,936
     - 0 violations
   * - finish
     - 394
     -
   * - leakage
     - 750
     -
   * - ECO
     - 1,882
     - one attempt; setup and hold met in the flow's timing (hold +2.7 ps,
       FF), no slew or capacitance miss
   * - GDS
     - 22
     -

The flow took 11,205 s in all, about twice r28's 5,679 s on the earlier
machine; the tree repair alone took 2,519 s against 1,177 s.

Sign-off
--------

``signoff run signoff/murten_rob.toml -j 8 --record`` (the Makefile's
signoff-run): ``SIGNOFF PASS murten_rob: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. It rewrote runs/signoff.csv with
the same 18 figures that r28 recorded (``git status`` in the clone showed
no change). Figures from its report:

- setup +4.354 ps (mode high, SS, current_head[3] to a reserved bit of
  session 22); mode low +75.0 ps at SS
- hold +2.716 ps at FF in every mode; mode shift +20.2 ps at SS (scan_in[51])
  and +11.5 ps at TT
- clock slew 47.218 ps at TT, 0 of 15,924 register clock pins over 60 ps;
  port skew of core_clk 27.9 ps at SS (limit 55.6)
- static drop 1.7424% on VSS and 1.5833% on VDD, at scoreboard bank 2
- power 51.75 mW at TT on the workload test, SRAMs included
- bench 997.6 MPDU per 1000 cycles; mutants 29 of 30 caught, 17 of 20 in
  control logic (survivors 13, 90, 95 and 110, as in release 1.0); coverage
  98.6% of lines and 97.7% of branches
- cell area 11,072 um2 without macros, 499,061 um of wire

Project checks
--------------

build/signoff_checks.log of the clone, every check passed:

::

   check-clock        FIGURE clock_insertion_high_ps 375.8   clock_skew_high_ps 67.0
                      FIGURE clock_insertion_low_ps 378.2    clock_skew_low_ps 67.0
   check-slvt         FIGURE slvt_share_pct 2.14
   check-utilization  FIGURE utilization_floorplan_pct 53.98  utilization_final_pct 56.02
   check-power        FIGURE netlist_idle_power_ratio_pct 7.67  netlist_idle_power_ratio_slow_pct 12.29
                      15924 of 15924 registers compared with the RTL run, 0 toggle a different number of times
   check-scan         FIGURE scan_chains 56
   check-switching    FIGURE min_core_clk_pulse_ps 555
   check-switching-netlist
     slow  PASS  mux 582 / 529 ps, register (no gate) 603 / 508, register behind a gate 596 / 515,
                 the same in every window
     fast  PASS  mux 569 / 542 ps, register (no gate) 574 / 536, behind a gate 575 / 536
     fault_switch  FAIL, as it must: high phase of 326 ps at probe mux in window to_sys, below 577 ps
     fault_steady  FAIL, as it must: high phase of 326 ps at probe mux in window steady_mac
   check-xcheck       PASS

Clock tree and arrivals
-----------------------

``scripts/clock_tree_stats.tcl`` on the routed database: 2,191 tree cells
(227 SLVT: 208 BUFx12f, 6 BUFx8, 9 BUFx16f, 4 ICGx4), no dummy loads, 1,426
leaf nets with 15,726 sinks (11.0 a leaf, 68 leaf nets driven by a gate),
leaf span 19.6 um median and 29.1 um at the 90th percentile: the same as
r27 and r28.

``make report-clock-arrivals`` (commit abc7a49, run on a copy of the routed
database) with check-clock at SS, in ps:

.. list-table::
   :header-rows: 1

   * - point
     - high, SS
     - low, SS
     - high, TT
     - low, TT
     - high, FF
     - low, FF
   * - mux output
     - 69.4
     - 71.7
     - 48.8
     - 50.4
     - 37.6
     - 38.8
   * - root gate outputs
     - 93.2 to 99.7
     - 95.5 to 102.0
     - 66.6 to 70.0
     - 68.2 to 71.6
     - 52.4 to 54.4
     - 53.6 to 55.7
   * - register clock pins
     - 308.8 to 375.8
     - 311.2 to 378.2
     - 229.1 to 286.0
     - 230.7 to 287.6
     - 186.5 to 238.6
     - 187.7 to 239.8
   * - SRAM clock pins
     - 320.2 to 331.1
     - 322.5 to 333.4
     - 240.8 to 251.0
     - 242.4 to 252.6
     - 197.7 to 208.0
     - 199.0 to 209.2

Power on the netlist's activity: release 1.0 against 1.1
--------------------------------------------------------

check-power of r29, beside r25's measurement of release 1.0's database
(runs/r25_power_netlist.rst). Mode high, extracted parasitics, mW:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (r25)
     - 1.1 (r29)
   * - standard cells, full / idle, TT
     - 14.00 / 1.19 (8.48%)
     - 12.60 / 0.967 (7.67%)
   * - standard cells, full / idle, SS
     - 13.10 / 2.52 (19.21%)
     - 10.80 / 1.327 (12.29%)
   * - clock network, full load, TT (internal / switching / leakage)
     - 5.263 (3.032 / 2.045 / 0.186)
     - 3.881 (2.062 / 1.798 / 0.022)
   * - clock network, full load, SS
     - 5.728
     - 3.387 (1.758 / 1.456 / 0.173)
   * - clock network, idle, SS (internal / switching / leakage)
     - 1.728 (0.231 / 0.131 / 1.367)
     - 0.510 (0.187 / 0.115 / 0.208)
   * - tree buffers / clock gates / mux, full load, TT
     - 5.071 / 0.180 / 0.01
     - 3.695 / 0.176 / 0.011
   * - registers / combinational, full load, TT
     - 3.974 / 4.714
     - 3.982 / 4.730
   * - tree buffers / clock gates / mux, full load, SS
     - not in r25's record
     - 3.203 / 0.173 / 0.011
   * - registers / combinational, full load, SS
     - not in r25's record
     - 3.319 / 4.083
   * - tree buffers / registers / combinational, idle, SS
     - not in r25's record
     - 0.480 / 0.287 / 0.530
   * - SRAMs (Liberty), full load / idle
     - 22.6 / 0.77
     - 22.606 / 0.773
   * - propagated estimate, standard cells, full load, TT / SS
     - 21.4 / 19.2
     - 20.0 / 16.9

Against 1.0 the clock network takes 26.3% less at full load at TT (target:
at least 20%) and leaks 0.208 mW in the idle window at SS (target: at most
0.6 mW). Both idle ratios are under 15%. 14,572 registers are clocked in
the full-load window and 280 in the idle window.

The release run
---------------

``signoff run signoff/murten_rob.toml -j 12 --release --out
build/signoff/release`` on the clone's database, after ``make signoff``:
``SIGNOFF PASS murten_rob: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``; the record check compared all 20 figures of
runs/signoff.csv (r28's) and all agreed. It took 45 minutes 44 seconds
(21:28 to 22:14), against r28's 1,105 s on the earlier machine.

Not done
--------

- No picture of the routed block was drawn from r29; every figure above
  equals r28's, whose picture is runs/r28_routed.png.
- The hand-off views that ``make check-switching-netlist`` needs (Liberty,
  SPEF and SDF at SS and FF, abstract and netlist) were built by the run;
  the GDS and SDC copies of ``make views`` were not.
