r14: global route of the stitched block
=======================================

Global route ran on the clock tree database of r13 (commit fc98444, eight
threads, 1,093 s) with the layer adjustments of r11 (0.45 on M2, 0.35 on M3,
0.25 on M4 and 0.10 on M5 to M7). It ended with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              383923        189723           49.42%             0 /  0 /  0
    M3              663932        271760           40.93%             0 /  0 /  0
    M4              612011        198873           32.50%             0 /  0 /  0
    M5              703102         76326           10.86%             0 /  0 /  0
    M6              549858         60175           10.94%             0 /  0 /  0
    M7              594295          4535            0.76%             0 /  0 /  0
    Total          3507121        801392           22.85%             0 /  0 /  0

M2 demand rose from 45% in r11 to 49%, since the 8,825 hold delay cells of
r13 sit mostly on short SI nets in the lower layers. check_antennas found no
net breaking a rule.

Parasitics from the global routes read 40 ps worse than the placement
estimates of r13, on 424 setup endpoints. The stage repaired setup first and
then hold in bulk (flow/scripts/hold_fix.tcl): 101 endpoints missed the 5 ps
margin in the first round, 1 in the second and none in the third, for 102
delay cells.

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - setup WNS, slow corner
     - -35.4 ps (424 endpoints, TNS -4,336 ps)
     - +0.3 ps
   * - setup WNS, fast corner
     - +270.9 ps
     - +269.0 ps
   * - hold WNS, slow corner
     - +2.0 ps
     - +16.4 ps
   * - hold WNS, fast corner
     - -13.9 ps (70 endpoints)
     - +0.7 ps
   * - slew violations
     - 2
     - 0
   * - area with macros
     - 14,786 um2
     - 14,793 um2

The slack is that of the flow's own constraints, with both corners in one
session and typical-only SRAM models, and it is not the sign-off figure.
Detailed routing was started from this database with no overflow and setup
slack above zero.
