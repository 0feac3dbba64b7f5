r11: global route layer adjustments and repair
==============================================

Global routing uses M2 to M7 for signals and M4 to M7 for clocks, with M1
left to the cells' pins. The first run on the 24-session clock tree database
used the platform's flat adjustment of 0.25 on every layer. It needed seven
extra iterations to clear its overflow, and its congestion report shows the
demand piled on the lowest layers::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              482529        217243           45.02%             0 /  0 /  0
    M3              702081        268109           38.19%             0 /  0 /  0
    M4              540335        151145           27.97%             0 /  0 /  0
    M5              549040         52798            9.62%             0 /  0 /  0
    M6              380776         35886            9.42%             0 /  0 /  0
    M7              403249          6442            1.60%             0 /  0 /  0

M2 and M3 also carry every pin access, so the detailed router's work is
there, while M5 to M7 stay under 10% used and give up a quarter of their
tracks for nothing. The adjustments were changed to 0.45 on M2, 0.35 on M3,
0.25 on M4 and 0.10 on M5 to M7 (flow/settings/route.tcl). On the same
database, global route alone then gave:

.. list-table::
   :header-rows: 1

   * - adjustments
     - demand M2
     - demand M3
     - demand M4 to M7
     - extra iterations
     - wire length (um)
     - vias
   * - 0.25 on all
     - 217,243
     - 268,109
     - 246,271
     - 7
     - 539,690
     - 507,037
   * - 0.45, 0.35, 0.25, 0.10
     - 160,138
     - 223,863
     - 333,218
     - 3
     - 530,444
     - 569,299

About 100,000 track units moved from M2 and M3 to M4 to M6, the wire length
fell by 2%, and 12% more vias were used. Neither run ended with overflow.

Timing at global route
----------------------

Parasitics from the global routes read worse than the placement estimates of
the clock tree stage, so the stage repairs timing when anything fails, and
routes the changed nets again incrementally.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS slow (ps)
     - setup TNS slow (ps)
     - failing endpoints
     - hold WNS fast (ps)
   * - scratch database, 0.25, before repair
     - -73.7
     - -2,879.9
     - 401
     - +2.3
   * - scratch database, 0.25, after repair
     - +1.4
     - 0.0
     - 0
     - +5.0
   * - build/flow, new adjustments, before repair
     - -28.3
     - -3,787.6
     - 326
     - -2.9
   * - build/flow, new adjustments, after repair
     - +0.5
     - 0.0
     - 0
     - +5.0

The worst endpoints before repair were clock gate enables (for example
u_release_engine.u_walk_gate.u_icg/ENA), whose clock arrives one gate and one
subtree ahead of the registers, and configuration registers loaded from the
ring. The repair took about 20 minutes of the stage's 28. check_antennas found
no net breaking a rule, since the technology LEF has no antenna rules.

Detailed routing was started on build/flow only after this run, with no
overflow and setup slack above zero.
