r22: the ECO stage with a setup margin, on r21's finish stage
=============================================================

The ECO stage of commit 96074b0 (setup repaired to eco_setup_margin = 5 ps)
ran on a copy of r21's finish stage (6_final.odb and its SPEF) in
build/r22, by hand with the stage's own script at 10 threads, and the GDS was
streamed from its DEF as the flow's GDS rule does. Its first attempt stopped
on a pin without access (DRT-1231) on the same cell as r21's,
u_bitmap_export.g_row[14].row[56], and the second, with that cell listed,
routed clean. A complete ``signoff run`` followed on the copy.

.. list-table::
   :header-rows: 1

   * - figure
     - r21 (no margin)
     - r22 (5 ps margin)
   * - cells added or resized
     - 56
     - 65
   * - nets routed again
     - 1,168
     - 1,393
   * - setup WNS at SS, flow timing after extraction
     - -0.4 ps (1 endpoint)
     - +9.9 ps
   * - hold WNS at FF, flow timing
     - +2.1 ps
     - +2.1 ps
   * - sign-off slack
     - setup/high/SS -0.45 ps
     - passes, worst setup +9.9 ps, worst hold +2.1 ps
   * - skew and insertion (check-clock)
     - 67.7 ps, 378.4 and 388.5 ps
     - 67.7 ps, 378.4 and 388.5 ps

The run ended with 27 checks passed and clocks open on the pending row of
rate_busy's clock slew (82.8 ps at TT, unchanged, since the ECO stage does not
touch the tree). Its one failure was the pending row of r21's setup miss,
under which nothing failed any more, and which has been removed:

::

   FAIL  slack        69 of 70 items passed
     fail pending/setup/high/SS: nothing fails under the pending row
       murten_rob:slack:setup/high/SS: remove the row
   OPEN  clocks       18 of 21 items passed
   SIGNOFF FAIL murten_rob (not signed off): 27 passed; failed: slack; open: clocks

IR drop 1.74% on the worse rail, power 54.2 mW, DRC, LVS, equivalence, the RTL
comparison, gate simulation, mutants and coverage passed as in r21. r22 is
not a run of ``make signoff``: the flow before the ECO stage is r21's, and the
ECO stage ran by hand on its copy. A complete ``make signoff`` at 96074b0 or
later has not been run.
