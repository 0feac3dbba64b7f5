r32: release 1.2 ECO to its GDS, and its first sign-off run
===========================================================

Run r32 finishes r31: the ECO of release 1.2 (HOLE_TIMEOUT widened to 12
bits) on r29's 7_eco, in build/eco_b, from the ECO scripts of commit f59c4a5
(``make eco-flow ECO_OUT=build/eco_b``). The stages up to the repair round
(8_7_timing) are r31's; this run added the second routing, the finish stage,
the GDS and the [frozen] comparison, and then ran the ECO configuration's
sign-off and the project's checks on the result.

Stages from 1.1's 7_eco to the GDS
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - stage
     - time (s)
     - result
   * - 8_0 synthesis of the patched RTL
     - 252
     - 1.1's synthesis script and settings
   * - 8_0 cones
     - 6
     - 332 cones
   * - 8_1 patch
     - 8
     - 3,349 cells added, 2,590 removed
   * - 8_2 placement
     - 53
     - new cells spread by the global placer, start cells locked
   * - 8_3 scan
     - 18
     - 100 new flops in 13 chains, the longest 298 flops (r31's record
       said nine chains, the figure of r30's placement)
   * - 8_4 repair
     - 684
     - 96 buffers in 33 nets for slew
   * - 8_5 routing
     - 19 global, 990 detailed
     - 7,851 nets; 0 router violations in one attempt
   * - 8_6 extraction
     - 415
     - setup -16.8 ps (SS), hold -1.9 ps (FF), 13 slew pins
   * - 8_7 repair round
     - 762
     - 2 buffers, 8 hold delay cells, 1 flavour swap
   * - 8_8 routing again
     - 11 global, 816 detailed
     - 299 nets (19 made again); 0 router violations in one attempt, 0
       antenna violations
   * - 8_9 finish (fill, extraction, reports)
     - 396
     - setup +2.3 ps (SS), hold +1.1 ps (FF), no slew or capacitance miss
   * - GDS
     - 17
     - no orphan cells
   * - all
     - 4,448
     - 74 minutes of stage time

The ECO's stages took 4,448 s from 7_eco to the GDS, synthesis included,
against 11,205 s for 1.1's whole flow in r29 (the same stages' sum on the
replacement machine) and 13,895 s for the fresh clone of r31: about 40% and
32% of them. The flow's own final report (build/eco_b/reports/8_eco.rpt)::

    8_eco      setup slow WNS      2.3 ps  TNS        0.0 ps  violating endpoints 0
    8_eco      setup fast WNS    209.5 ps  TNS        0.0 ps  violating endpoints 0
    8_eco      hold  slow WNS     14.0 ps  TNS        0.0 ps  violating endpoints 0
    8_eco      hold  fast WNS      1.1 ps  TNS        0.0 ps  violating endpoints 0
    8_eco      slew violations 0, capacitance violations 0

The five pins that the repair round's own report left over the slew limit
(r31) are not over it once the round's nets are routed and extracted; which
pins they were was not read. The [frozen] table that the run wrote equals
the committed signoff/murten_rob_eco.frozen.toml.

Sign-off of the ECO configuration
---------------------------------

``signoff run signoff/murten_rob_eco.toml -D eco=build/eco_b -j 5 --out
build/signoff/eco_b``, without ``--record`` (57 minutes, beside a fresh
clone's flow): ``SIGNOFF FAIL murten_rob_eco (not signed off): 29 passed;
failed: record; not applicable: antenna, rebuilt, levels, faults``. The one
failed check is record: runs/signoff.csv has no row for murten_rob_eco,
since only ``make signoff``'s run writes it (``--record``). Every other
check passed, among them:

- frozen: ports, pins, pin order, outline, placement and clock tree with 0
  changes outside the listed ones (2,590 removed cells, 100 new flops);
  cells added 3,455, removed 2,590, resized 19, moved 0; nets rerouted
  9,619
- slack in modes high, low and shift at SS, TT and FF: setup +2.3 ps (high,
  SS, event_head[0] to timer 12's first[0]), hold +1.1 ps (FF, every mode)
- equiv and rtl: the ECO netlist against its synthesis and against the
  patched RTL (with scan_en and test_mode at 0; 25 of 49,108 compare points
  rest on 20,000 random cycles)
- clocks, drc (0 violations), lvs (metal and vias traced to the cells'
  pins; the kit has no LVS deck), ir (1.74%), power (51.87 mW at TT),
  gatesim, bench (997.6 MPDU per 1000 cycles), mutants (29 of 30, 17 of 20;
  the same four survivors as 1.1), coverage (98.6% / 97.7%)

The project's checks
--------------------

``make eco-signoff-checks ECO_OUT=build/eco_b`` at d93b9c7:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - eco-check-clock
     - insertion 377.2 / 379.5 ps (high / low, SS), skew 67.5 ps
   * - eco-check-slvt
     - 2.88% (2,011 of 69,800 cells)
   * - eco-check-utilization
     - 53.98% at the floorplan, 56.53% at the end
   * - eco-check-power
     - idle ratio on the netlist's own activity 12.63% at SS and 7.69% at
       TT (limit 15%)
   * - eco-check-scan
     - 56 chains shifted, the longest 298 flops
   * - eco-check-switching, eco-check-xcheck
     - pass (555 ps at the RTL; no X)
   * - eco-check-switching-netlist
     - **failed**: the views' make was called with the ECO's folder as the
       flow's folder, and the flow's rules for the stage hash files joined
       the ECO's, so the views asked for the flow from synthesis (scan.tcl:
       cannot read build/eco_b/1_synth.v). Fixed in 434ad8d (the views read
       the ECO database through links in a folder of their own); run again
       at 434ad8d it passed: shortest core_clk phase on the netlist 529 ps
       at SS and 542 ps at FF against the phases of the same window, and
       both faults failed as they must

The views built at 434ad8d: the ECO's LEF is the same file as 1.1's
(``make eco-report-views``), and both Liberty views hold the same pins and
20 arcs as 1.1's, with arc values at most 0.36 ps (SS) and 0.15 ps (FF)
apart and pin capacitance at most 0.30 fF apart (scan_out[28]).

Picture: runs/r32_eco_routed.png (``make eco-image``), the routed ECO
database with the 3,455 added cells marked.

Not run
-------

``make signoff`` in a fresh clone and the release run. The ECO database of
this run was built in steps across sessions r30 to r32, not by one make.
