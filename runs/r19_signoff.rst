r19: complete sign-off run on the ECO stage
===========================================

``signoff run signoff/murten_rob.toml -D flow=build/r19 -j 7 --record`` ran
every check, in modes high, low and shift at the slow, typical and fast
corners, on a copy of the ECO stage's database, GDS, netlist and SPEF of r18
(commit f55dd45; the pending list then held the shift-mode row with the
figures of the finish stage, -3.0 ps on 28 paths, since renewed). It took
about 32 minutes. The verdict was SIGNOFF OPEN: 27 checks passed, slack was
open on one item that stood in signoff/pending, and levels, faults and record
had nothing to judge.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, placement, structure, grid, macros, routing
     - pass
   * - bench, coverage, mutants (29 of 30, 17 of 20), goals (997.6 MPDU
       per 1,000 cycles)
     - pass
   * - equiv, rtl, crossings, lvs, drc, gatesim
     - pass (rtl: 25 of 48,808 compare points rest on random cycles)
   * - clocks (21 of 21), electrical (19 of 19), sdc, constrained,
       exceptions, corners, parasitics
     - pass
   * - power (53.7 mW), ir (1.58% on VDD, 1.74% on VSS, 12.2 mV)
     - pass
   * - slack
     - open: hold in mode shift at FF, -4.7 ps on 72 endpoints
   * - levels, faults, record
     - N/A: the block is flat, no project fault is listed, and this run
       wrote runs/signoff.csv (18 figures) rather than comparing with it
   * - antenna, frozen, rebuilt
     - N/A

Worst path of each mode and corner, from the run's setup.rpt and hold.rpt
(register paths, recovery and removal included):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - high, SS
     - +6.1: release_onehot[13] to the clock gate of write-queue entry 6
     - +19.7: descriptor_store command register to command register
   * - high, TT
     - +222.6: rel_tready to release_engine.out_data
     - +8.3: ingress entry_descriptor[20] to entry_descriptor[148] (scan)
   * - high, FF
     - +279.4: rel_tready to release_engine.out_data
     - +2.2: timeout_wheel ticks_left[4] to config_ring core_read_data[7]
   * - low, SS
     - +301.9: config_ring core_index to core_read_data
     - +19.7: as in mode high
   * - low, TT
     - +551.0: as at SS
     - +8.3: as in mode high
   * - low, FF
     - +679.1: as at SS
     - +2.2: as in mode high
   * - shift, SS
     - +285.5: core_rst_n to a descriptor_store unread bit
     - +16.7: link2_valid to its ingress input register
   * - shift, TT
     - +502.6: as at SS
     - +6.6: link0_data[0] to g_link[0].u_ingress.input_data[0]
   * - shift, FF
     - +609.5: as at SS
     - -4.7: link0_data[0] to g_link[0].u_ingress.input_data[0]

The item that failed, as the command printed it::

    fail hold/shift/FF: -0.004706 ns (at least 0), link0_data[0] to g_link[0].u_ingress.input_data[0]$_DFF_P_/D; 72 of 32567 endpoints miss, by 0.1094 ns in all

Cause, as read from hold.rpt: in mode shift the link ports are referred to
scan_clk at its mean arrival, here a scoreboard register's clock pin at
204.6 ps at FF, reached through the pipe gate. The capture registers of the
ingress inputs hang on the ungated branch, whose delay buffers put them
later. The flow constraints time the link ports against core_clk only, so
no hold repair sees the shift mode's reference. The fix is for the next
milestone: time the functional ports against scan_clk as well in the flow
constraints, so that hold repair covers both references.

What r17 failed and r19 passes: clocks (a buffer between each clock port and
its registers), rtl (named row registers, the constant address bit), ir (M7
every 5.4 um, M8 and M9 every 10.8 um), hold in modes high and low and the
scan_in paths of mode shift (scan ports timed against scan_clk in the flow,
and the ECO stage run to its end).

runs/r19_routed.png draws the ECO stage's GDS: M3 to M7 in solid colours,
with the dense M7 supply straps (magenta) over the whole core and the macro
row along the north edge.

runs/signoff.csv is written by ``signoff run --record`` and holds this run's
18 main figures; the check 'record' compares later runs with it.
