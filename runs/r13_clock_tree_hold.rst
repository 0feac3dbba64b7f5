r13: clock tree with stitched chains, and hold repair
====================================================

The first clock tree run on the stitched placement (commit 1b87053, eight
threads) built the tree in about six minutes and then
spent over 90 minutes in hold repair without finishing. The repair log showed
one endpoint that never moved while buffers kept going in::

    [INFO RSZ-0046] Found 7444 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -170.389 | -37361.246 | u_config_ring.u_request_sync.stage1$_DFF_P_/D
         2650 |      12 |    2508 |            0 |    +2.0% |  -89.670 |   -244.852 | u_config_ring.u_request_sync.stage1$_DFF_P_/D
         2940 |      12 |    2793 |            0 |    +2.2% |  -89.670 |   -244.852 | u_config_ring.u_request_sync.stage1$_DFF_P_/D

The run was stopped.

Cause
-----

The tree stage now writes its database before repair (4_1_tree.odb), and
the worst hold paths were read from it. Two kinds stood out.

Once the tree is built, the flow's constraints add scan_clk on the core mux
output, since test_mode is free there. The ring node's registers then launch
on scan_clk through the ring test mux and a small tree of 183 sinks, 80 ps
from the pin at the fast corner, while the core's registers capture 281 ps
from the pin. Every path from the ring node into the core missed hold by up
to 170 ps (134 endpoints), among them the request synchronizer::

    79.60 ^ u_config_ring.core_request$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
   280.78 ^ u_config_ring.u_request_sync.stage1$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  -170.39   slack (VIOLATED)

The sign-off shift mode has the same two trees on scan_clk, and the D pin of
SDFHx1 keeps a hold check with scan_en at 1, so these paths must be met.

The other kind was the shift paths themselves. The chains join QN to SI with
bare wires across branches of the core tree, and 1,773 SI pins missed hold at
each corner. OpenROAD's repair mends about one endpoint an iteration, at
roughly one iteration a second on this block.

Fixes
-----

- The tree stage lifts the ring tree to the middle of the core's window with
  14 delay buffers at its root (sinks from 170 to 375 ps at the slow corner,
  core middle 397 ps). The ring-to-core misses fell from 134 endpoints to 58,
  but the flag from the mux's scan_clk register into the ring node's status
  synchronizer then missed by 234 ps, which the second run's repair could not
  mend either: it looped at -40.7 ps and was stopped.
- Repair after the tree became a stage of its own (4_cts), restartable from
  4_1_tree.odb.
- repair_timing -hold gave way to a bulk repair (flow/scripts/hold_fix.tcl).
  Each round takes every endpoint that misses hold by more than the margin at
  either corner, sizes one delay cell by the miss, and puts it in front of
  that pin where the pin's setup slack leaves room. On 4_1_tree.odb two
  rounds took 118 s and left 2 endpoints, against over an hour for
  repair_timing. It uses more cells than repair_timing, which mends shared
  drivers: 8,540 against about 2,100 for the same margin.

Result
------

The third run (commit fc98444) went through in 853 s for the repair stage
and 303 s for the tree, eight threads.

.. list-table::
   :header-rows: 1

   * - figure
     - tree, before repair
     - after setup and bulk hold repair
   * - setup WNS, slow corner
     - -143.6 ps (127 endpoints)
     - +4.3 ps
   * - hold WNS, slow corner
     - -233.9 ps (1,154 endpoints)
     - +15.9 ps
   * - hold WNS, fast corner
     - -167.8 ps (4,315 endpoints)
     - -12.3 ps (1 endpoint)
   * - hold delay cells
     - none
     - 8,825 in five rounds (7,385, 1,156, 281, 2, 1)
   * - standard cell and macro area
     - not reported
     - 14,786 um2, 59% of the core
   * - insertion delay, modes high and low
     - not reported
     - 410.9 and 410.0 ps (limit 420)
   * - skew, modes high and low
     - not reported
     - 60.8 ps (limit 80)

Insertion and skew are from scripts/clock_report.tcl on 4_cts.odb, with
placement estimates for the wires, and the latest sinks are the clock pins of
scoreboard bank 2. The delay cells raised the area by about 5% of the core,
which is what bulk insertion costs over repair at shared drivers. Timing here
rests on placement estimates and on typical-only SRAM models.
