r37: the timeout wheel's round robin, laid out from synthesis
==============================================================

Commit 820643f changes the timeout wheel's choice of the next skip from the
expired session of lowest index to a round robin that starts after the
session of the last skip loaded (rtl_fixes.patch), and adds a full-load phase
to the sessions bench (tb_fixes.patch). The lowest-index choice let low
sessions, whose next holes kept falling due, take every skip slot: in the new
phase the worst first skip came 507, 871 and 1,087 cycles after its
duplicate at 24, 32 and 40 sessions, against bounds of 204, 236 and 268.
With the round robin the worst is 139, 171 and 206 cycles.

``make flow-backend`` ran in a fresh clone with the patch, from synthesis on,
with the Makefile's thread counts (13:58 to 15:42), and ``make signoff`` then
ran sign-off and the project's checks on that database after the clone was
brought to 820643f (the later commit changed only bench and document files,
so no flow stage ran again). ``make signoff`` ended with status 2, because
``signoff run`` failed in its clocks check.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (s), r37
     - time (s), r36
   * - synthesis, scan, floorplan, grid
     - 121
     - 207
   * - placement (global, then detailed)
     - 352
     - 483
   * - tree
     - 328
     - 442
   * - tree repair
     - 1,260
     - 1,688
   * - global route and repair
     - 572
     - 846
   * - detailed route
     - 1,083
     - 923
   * - finish
     - 273
     - 238
   * - leakage
     - 548
     - 636
   * - ECO
     - 1,246 (first attempt)
     - 1,096 (second attempt)

Synthesis gave 65,460 cells (64,557 in r36). Global routing ended with no
overflow, detailed routing with no violation, and the ECO stage's router
routed on its first attempt (no DRT-1231). The flow's own reports after the
ECO stage::

   eco        setup slow WNS      5.0 ps  TNS        0.0 ps  violating endpoints 0
   eco        hold  fast WNS      4.7 ps  TNS        0.0 ps  violating endpoints 0
   eco        slew violations 0, capacitance violations 0

Sign-off
--------

``signoff run signoff/murten_rob.toml -j 8 --record --out build/signoff/full``::

   FAIL  clocks       18 of 21 items passed, 1611 s
           fail slew/high/TT: 60.345 ps (at most 60), u_descriptor_store.g_command[4].descriptor[10]$_DFF_P_/CLK; 3 of 16004 pins over
   SIGNOFF FAIL murten_rob (not signed off): 27 passed; failed: clocks

Every other check passed: setup +5.0 ps (high, SS), hold +4.7 ps (FF),
bench 997.6 MPDU per 1000 cycles, mutants with survivor 95 only. The three
pins hang on the leaf net
``clknet_3_0__leaf_u_descriptor_store.g_command[4].u_gate.gated_clk``, a
BUFx8 driving 17 registers within an 18 um box. In an OpenSTA session at TT
with sign-off's SPEF, the buffer's output rises in 25.6 ps and the register's
clock pin in 54.2 ps after 14.9 ps of wire, so the slew comes from the net's
wires, not from its driver. The ECO stage routed 286 nets again (the nets of
its six changed cells and of the 72 cells beside them); whether this net was
one of them was not checked. runs/signoff.csv was not updated from this
failed run, so it still holds r35's figures.

The project's checks all passed in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - r37
     - r36
   * - insertion delay high / low (ps)
     - 380.9 / 381.4
     - 359.4 / 358.8
   * - skew (ps)
     - 72.9
     - 62.2
   * - SLVT share
     - 3.08%
     - 2.38%
   * - utilization at floorplan / end
     - 54.43% / 56.57%
     - 53.90% / 56.06%
   * - idle ratio, netlist activity, SS / TT
     - 12.82% / 7.52%
     - 12.91% / 7.83%
   * - shortest core_clk phase, RTL sweep
     - 555 ps
     - 555 ps

Left open
---------

The clock slew at the three pins must be mended on the routed database by a
scripted ECO stage, and the block signed off again. No ``signoff run
--release`` ran on this database.
