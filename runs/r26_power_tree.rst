r26: the clock tree for power, through the flow
===============================================

The flow of commit 2f6464b ran from r24's placement (``3_place.odb``, whose
inputs are unchanged since r23) with the tree of Clocks and modes, Clock tree
for power: fine gates at their registers, flat LVT gated branches, LVT leaves
sized to their load, no dummy loads. Its tree stage is the second trial of
r25. Commit 9e57be8 then added a second sizing pass on the legal placement
(below), which r26's tree stage does not have; the later stages read no file
that it changed.

Tree stage
----------

The stage took 993 s. Sizes were chosen before the last legalisation, which
moved gates and leaves, and 48 gates stayed at ICGx1 with up to 69 ps at
their leaf buffers at SS against the target of 45 ps::

   gate slew 69.47 {u_scoreboard_pipe.g_session[5].u_lap_gate.u_icg} ICGx1_ASAP7_75t_L gate_leaf_44/A

The same pass run again on the legal placement (commit 9e57be8, tried on the
same placement) raised them to ICGx2 and left no gate over the target; the
worst setup and hold slacks of the tree stage moved by at most 0.3 ps.

Tree repair
-----------

.. list-table::
   :header-rows: 1

   * - after the tree repair (4_cts)
     - r24
     - r26
   * - setup WNS, SS
     - +2.3 ps
     - +1.9 ps
   * - hold WNS, FF
     - -5.3 ps (1 endpoint)
     - +0.1 ps
   * - hold delay cells
     - 3,276
     - 3,056
   * - slew violations
     - 9
     - 0
   * - design area
     - 14,559 um2 (58%)
     - 14,100 um2 (56%)
   * - stage time
     - 4,440 s
     - 2,937 s

Routing and ECO
---------------

Global routing had no overflow (setup -31.6 ps before its repair against
-36.2 ps in r24, +3.2 ps after it). Detailed routing ended with no
violation after 64 iterations. The leakage stage moved 27,419 cells to a
slower flavour. The final report read -8.4 ps of setup at SS (30 endpoints,
on the scoreboard's lookup and the descriptor store's oldest-entry paths,
as in r24) and the ECO stage closed it in one attempt::

   eco_before setup slow WNS     -7.6 ps  TNS      -75.4 ps  violating endpoints 23
   eco        setup slow WNS      6.4 ps  TNS        0.0 ps  violating endpoints 0
   eco        hold  fast WNS      5.1 ps  TNS        0.0 ps  violating endpoints 0
   eco        slew violations 0, capacitance violations 0

The flow from the tree stage to the GDS took 3 hours 7 minutes.

Clock tree
----------

``make report-clock-tree`` and ``check-clock`` on the routed database
(extracted, SS):

.. list-table::
   :header-rows: 1

   * - figure
     - r24 (release 1.0)
     - r26
   * - tree cells
     - 2,705: 1,899 BUFx12f SL, 269 BUFx8 SL, 9 BUFx16f SL, 217 BUFx12f L,
       307 ICGx2 SL, 4 ICGx4 SL
     - 2,191: 208 BUFx12f SL, 6 BUFx8 SL, 9 BUFx16f SL, 4 ICGx4 SL;
       1,034 BUFx4f L, 334 BUFx6f L, 14 BUFx8 L, 8 BUFx10 L, 267 BUFx12f L,
       307 ICG L (57 x1, 143 x2, 17 x3, 42 x4, 19 x5, 27 x6p67DC, 2 x8DC)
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
   * - leaf depth below the mux
     - 9 to 14
     - 8 to 13
   * - registers, mode high
     - 310.1 to 376.7 ps
     - 307.8 to 374.3 ps
   * - SRAM clock pins, mode high
     - 312.0 to 334.9 ps
     - 319.1 to 332.1 ps
   * - registers, mode low
     - 318.4 to 384.9 ps
     - 313.4 to 379.8 ps
   * - insertion / skew, high
     - 376.7 / 66.6 ps
     - 374.3 / 66.5 ps
   * - insertion / skew, low
     - 384.9 / 66.6 ps
     - 379.8 / 66.5 ps
   * - SLVT share of all cells
     - 6.40%
     - 2.12%
   * - utilization after the ECO
     - 57.80%
     - 55.98%

The tree stage's picture is runs/clock_tree_r26.png and the routed block
runs/r26_routed.png.

Sign-off
--------

``signoff run signoff/murten_rob.toml -j 8 --out build/signoff/r26`` on the
routed database (commit 9e57be8 checked out, whose checks and constraints are
those of 2f6464b):

::

   FAIL  slack        68 of 69 items passed, 690 s
           fail hold/shift/SS: -0.000471 ns (at least 0), scan_in[48] to u_descriptor_store.g_unread[23].bits[19]$_SDFF_PN0_/SI; 1 of 32567 endpoints miss, by 0.000471 ns in all
   FAIL  record       18 of 20 items passed, 0 s
           fail cell_area_um2: 11059, recorded as 11519 (within 230)
           fail power_mw: 51.715, recorded as 53.359 (within 1.07)
   SIGNOFF FAIL murten_rob (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares with release 1.0's recorded figures, which a
changed tree must move; the release's own ``make signoff`` records anew.
The one timing miss is a hold path from the scan_in[48] port in mode shift
at SS. The port's input delay is referred to the clock of a link ingress
register, which now arrives at 299.5 ps, while the chain's first flop, in
the descriptor store behind a flattened gate, is clocked at 367.8 ps; the
port buffer and wire bring the data at 377.2 ps, 0.5 ps short. The flow's
own timing read +14.2 ps of hold at SS after the ECO, so its view of this
port path differs from sign-off's by about 15 ps; that difference was not
analysed in this run. Everything else passed: setup +6.4 ps (SS), clock slew
49.3 ps at TT (limit 60; 1.0: 40.7), static drop 1.74%, 0 router and DRC
violations, the bench, mutants and coverage as in 1.0, and gate-level
simulation of every run. Sign-off's own power (TT, full load, its zero-delay
simulation) reads 51.72 mW with the SRAMs, 12.56 mW for the standard cells
(1.0: 14.20) and 3.93 mW in the clock network (1.0: 5.56).

Power
-----

``make check-power`` on the routed database, netlist activity (15,924 of
15,924 registers toggle as in the RTL run, 69,930 cell outputs annotated):

.. list-table::
   :header-rows: 1

   * - mW
     - 1.0 (r25)
     - r26
   * - standard cells, full / idle, TT
     - 14.00 / 1.19 (8.48%)
     - 12.60 / 0.94 (7.44%)
   * - standard cells, full / idle, SS
     - 13.10 / 2.52 (19.21%)
     - 10.70 / 1.29 (12.03%)
   * - clock network, full load, TT (internal / switching / leakage)
     - 5.263 (3.032 / 2.045 / 0.186)
     - 3.876 (2.056 / 1.799 / 0.022)
   * - clock network, full load, SS
     - 5.728 (2.823 / 1.656 / 1.249)
     - 3.383 (1.753 / 1.457 / 0.173)
   * - clock network, idle, SS
     - 1.728 (0.231 / 0.131 / 1.367)
     - 0.509 (0.187 / 0.114 / 0.207)
   * - tree buffers, full load, TT
     - 5.071
     - 3.690
   * - clock gates, full load, TT
     - 0.180
     - 0.175
   * - registers, full load, TT
     - 3.974
     - 3.964
   * - combinational, full load, TT
     - 4.714
     - 4.723

::

   FIGURE netlist_idle_power_ratio_pct 7.44
   FIGURE netlist_idle_power_ratio_slow_pct 12.03
   PASS

The clock network's full-load power at TT fell by 26% and its idle leakage
at SS by 85%. Registers and combinational cells are within 0.3% of 1.0's,
as the function is unchanged. The propagated estimate reads 20.0 mW at full
load at TT.

Rate switching on the netlist
-----------------------------

``make check-switching-netlist`` on r26's views: the switches pass at SS and
FF, and the shortest mac_clk phases are (high / low, ps):

.. list-table::
   :header-rows: 1

   * - probe, SS
     - 1.0 (r24)
     - r26
   * - mux output
     - 582 / 529
     - 582 / 529
   * - register clock pin, no gate (rate_switch)
     - 606 / 505
     - 603 / 508
   * - register clock pin behind a gate (link 0 input data)
     - 601 / 510
     - 597 / 514

At FF the mux reads 568 / 543, the ungated register 574 / 537 and the gated
one 576 / 535 ps, the same with mac_clk steady and during both switch
directions. The short phase with mac_clk steady fails at the mux as it must.
The short phase injected as the first switch to sys_clk starts (1962.9 ns)
made registers release and answer wrongly from 1967 ns, and the bench
printed no more errors after its 40th at 3075 ns, so the check's demand
that this fault fail at the mux was not met (correction, from r27's
analysis: the run went on to its end, and its phase figures show the
326 ps phase at the mux in window to_sys; only the error line was left
out)::

   ERROR 1967.055 ns: session 5 released sn 1654, expected sn 1654 next
   ERROR 1987.053 ns: link 1 verdict 2 for session 10 sn 3388, expected 0

On 1.0's netlist the same fault left the function intact and failed at the
mux only. Why the new tree lets the 855 ps cycle upset registers was not
analysed in this run.
