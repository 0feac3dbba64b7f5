r36: make signoff of one commit in a fresh clone
===============================================

The mended design of r35 was built again from one commit, 5f1414c, by
``make signoff`` in a fresh clone with build/ empty, a clean environment
(empty HOME) and the Makefile's thread counts, from 06:44 to 09:13. The
commits after r35's flow (fcd2a74) change bench cases, sign-off's crossing
entries, the hand-off SDC rule, documents and records; 5f1414c adds a case
to the switching bench (review row ER-13: a read and a write of RATE_PAUSE
with sys_clk selected and stopped get status 1, and the value read back on
mac_clk is unchanged). ``make signoff`` ended with exit status 0.

Flow
----

Every stage ran. The timing ECO's first attempt stopped on the same pin as
in r35 (``[ERROR DRT-1231] Pin
u_descriptor_store.g_command\[14\].descriptor\[0\]$_DFF_P_/SE does not have
access point``), the stage listed that cell and its second attempt routed
clean; the stage's time file holds the second attempt's time only.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s), r36
     - time (s), r35
   * - synthesis, scan, floorplan, grid
     - 207
     - 160
   * - placement (global, then detailed)
     - 483
     - 464
   * - tree
     - 442
     - 460
   * - tree repair
     - 1,688
     - 1,806
   * - global route and repair
     - 846
     - 903
   * - detailed route
     - 923
     - 1,025
   * - finish
     - 238
     - 272
   * - leakage
     - 636
     - 907
   * - ECO (second attempt)
     - 1,096
     - 1,322
   * - GDS
     - 11
     - 15

The databases equal r35's byte for byte at every stage compared
(1_synth.v, 3_place, 4_cts, 5_1_grt, 5_2_route, 6_final, 6_1_leakage and
7_eco.odb, and the scan chain table). 7_eco.gds differs from r35's only in
its header bytes: KLayout's strmcmp finds no difference in the layout. The
routed SPEF differs only in its date line. The picture of r35
(runs/r35_routed.png) is the picture of this layout.

Sign-off
--------

``signoff run signoff/murten_rob.toml -j 8 --record --out build/signoff/full``
(about 1,030 s)::

   PASS  slack        69 of 69 items passed, 345 s
   PASS  crossings    18 of 18 items passed, 74 s
   PASS  bench        18 of 18 items passed, 183 s
   PASS  mutants      2 of 2 items passed, 933 s
           note: survivor 95 (control): ../../r36build/src/rtl/release_engine.sv:269: '~fill_second' stuck at 1, in the logic of u_release_engine.current_fill_last
   PASS  clocks       21 of 21 items passed, 1033 s
   SIGNOFF PASS murten_rob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 18 figures equal r35's, so runs/signoff.csv did not change: setup
+15.359 ps, hold +1.871 ps, 64,551 synthesized cells, 11,081 um2 of cells,
497,450 um of wire, 51.734 mW, 997.6 MPDU per 1000 cycles. The rtl check
again notes that 25 of 49,048 compare points rest on 20,000 random cycles,
not on a proof.

Project checks
--------------

Every check passed in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check-clock
     - insertion 359.4 / 358.8 ps (high / low), skew 62.2 ps
   * - check-slvt
     - 2.38%
   * - check-utilization
     - 53.90% at the floorplan, 56.06% at the end
   * - check-power
     - idle ratio 12.91% at SS, 7.83% at TT (netlist activity)
   * - check-scan
     - 56 chains shifted, the longest 287 flops
   * - check-switching
     - 555 ps; the write-back sweep 0 of 564 failed; the ER-13 case passes
   * - check-switching-netlist
     - 529 ps at SS and 542 ps at FF at the mux; both faults fail at the
       mux as they must
   * - check-xcheck
     - pass
   * - check-handoff-sdc
     - the three mode files read alone
   * - check-handoff-sdc-selftest
     - refuses the flow's mode file (source, at_mean_arrival, /opt/)

The ER-13 case was seen to fail once, on a copy whose ring node answers
status 0 when its wait for a stopped core ends::

   ERROR 10445.750 ns: read of 010 gave status 0, expected 1
   ERROR 10835.750 ns: write of RATE_PAUSE with core_clk stopped gave status 0, expected 1

Release bars
------------

After ``make signoff``, in the same clone and on the same database,
``signoff run signoff/murten_rob.toml -j 8 --release --out
build/signoff/release`` ran from 09:18 to 09:37::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        69 of 69 items passed, 369 s
   PASS  mutants      2 of 2 items passed, 945 s
   PASS  clocks       21 of 21 items passed, 1112 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS murten_rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's 20 figures with runs/signoff.csv and all
20 passed. The mended design thus meets sign-off's release bars at 5f1414c;
no release is named from it, and release 1.1 stays the current release.

Not run: the CLOCK_SELECT write-back sweep on the netlist, and a sweep of PLL
start times against a CLOCK_SELECT write made while the core is in reset.
Review row ER-9 has no covering run.
