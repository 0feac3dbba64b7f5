r35: the mended design laid out by the flow
===========================================

Seven faults of the RTL and one of the hand-off constraints were mended
together, and the design was laid out once by the flow from synthesis on,
in place of an ECO on 1.1's routed database. The locked RTL and testbench
of 1.1 stay as they are. make applies the patches in eco/ to a copy in
build/src, in order: release 1.2's HOLE_TIMEOUT width (rtl.patch,
tb.patch), then the mends (rtl_fixes.patch) and their bench cases
(tb_fixes.patch). The flow, its settings and the constraints are those of
1.1 apart from the hand-off SDC rule.

The mends
---------

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - item
     - cause
     - mend
   * - 1
     - In timeout_wheel an operation of the session in the cycle of a tick
       took the event branch and dropped the tick, and every operation of
       the session withdrew the skip request, which link_arbiter grants only
       a cycle after its registered credit check.
     - The tick counts whenever the operation neither stops nor restarts
       the count. Only an operation that leaves no hole or another head
       withdraws the request.
   * - 2
     - scoreboard_pipe loaded a session's export window start only for the
       first, unmerged request.
     - Every request loads it, and the export takes the value held when it
       starts. The per-session pending flop goes.
   * - 3
     - A close dropped the session's pending clears (clear_keep held low by
       the close) and wrote no row.
     - A close keeps the pending clears like any operation that does not
       write the row.
   * - 4
     - config_ring sent the response header whenever the input register
       held no forwarded word, and the data word in the next cycle whatever
       arrived.
     - The header also needs ring_in_valid low, so the response takes two
       free cycles in a row. The interface now names ring_in_valid as the
       one input that also feeds logic.
   * - 5
     - The release engine paused only while the pipe was drained, and a
       SESSION operation in P1 and P2 cleared that.
     - link_arbiter admits a session operation, like a skip, only outside
       the pause.
   * - 6
     - config_ring completed the select at once for a core in reset, and
       rate_switch's reset cleared rate_busy and loaded rate_high from the
       select.
     - rate_switch is reset only by the power-up reset (a new core_clk
       synchronizer), and the select takes the full handshake in reset.
   * - 7
     - Each mux side enabled from its own synchronized select and a
       synchronized copy of the other side's active flag, so after a
       write-back a side that had just started and the side selected again
       both saw the other inactive.
     - The select stages of the side that loses the select are cleared at
       once, and a third stage makes the newly selected side look at the
       other's flag only after that clear.
   * - 8
     - The mode SDC files source the sign-off tool's helper by an absolute
       path, and make views copied them.
     - make views writes each mode's SDC with write_sdc from the routed
       database, with every reference pin named, and check-handoff-sdc reads
       them in OpenSTA alone.

Tests
-----

Each mend has a case in the project's bench, written from the specification
by someone other than the mend's author. On the copy without
rtl_fixes.patch the cases fail as follows, and on the mended copy every run
passes (make bench, and sign-off's bench check):

.. list-table::
   :header-rows: 1
   :widths: 6 22 72

   * - item
     - run
     - on the copy without the mend
   * - 1
     - holes
     - ``hole under a duplicate every 1 cycles: timeout released sn 3002 at
       edge 21552, outside 20038 to 20128`` (with either half of the mend
       alone the case still fails)
   * - 2
     - bitmap
     - ``merged request after a window move: export of session 0 with window
       start 0 and sn 1030 clear, expected window start 101 and sn 1030 set``
   * - 3
     - bitmap
     - ``model: export of session 0 at edge 19679: beat 11 bit 30 (sn 1034)
       is set but not received`` (on the mended copy with only the close's
       hunk undone, since the case of item 2 stops the run first)
   * - 4
     - ring
     - ``ring packet 333bbbd5 has no data word``, then 15 more errors
   * - 5
     - lowrate
     - ``a release or bitmap beat is valid while rate_busy is high`` (three
       edges), and the SESSION write answered while rate_busy is high
   * - 6
     - reset
     - ``rate_busy fell on an edge that is not of mac_clk alone, after a
       core reset in a switch`` and the same for rate_high
   * - 7
     - switch bench (check-switching)
     - 36 of 564 write-back trials with the mac_clk and sys_clk gate
       enables high together, shortest core_clk phase 15 ps (``FIGURE
       min_core_clk_pulse_ps 15``); mended: 0 of 564, 555 ps
   * - 8
     - check-handoff-sdc-selftest
     - the check refuses a flow mode file, which sources the helper and
       calls at_mean_arrival

The reference model now checks a merged export against its latest request.
The bench no longer reaches inside the design: the case of item 6 tells the
running clock from the edges on which rate_busy and rate_high change.

Sign-off's mutants on the mended copy first caught 29 of 30 and 17 of 20 in
control logic, with survivors 13 (rate_switch's request flag), 90 (timer
15's first slot), 95 and 110 (timer 3's expired flag). Cases for 13 (a
power-up reset that cuts a switch in its drain), 90 (a fill that arrives
after a hole's skip time behind a held drain) and 110 (a stream after a core
reset that must see no skip) now catch them: 30 of 30 and 19 of 20. Survivor
95 cannot differ at the ports: release_engine's fill_second is 1 only when
the command has one slot left and owes its fill descriptor, and the branch
that clears current_fill_last runs only on an issued beat or in reset. A
beat issued with fill_second set ends the command on that edge, and
current_fill_last is read only while current_valid is 1, which it is not in
reset. Coverage is 98.6% of lines and 98.1% of branches.

Flow
----

The flow of commit fcd2a74 ran in a fresh clone with build/ empty and a
clean environment, at the Makefile's thread counts, from 01:40 to 04:01. The
timing ECO's first attempt stopped after its detailed route on a pin without
access (``[ERROR DRT-1231] Pin
u_descriptor_store.g_command\[14\].descriptor\[0\]$_DFF_P_/SE does not have
access point``); the stage listed that cell, as it is written to, and its
second attempt routed clean. The time of the first attempt, about 16
minutes, was overwritten by the second's in the stage's time file.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, scan, floorplan, grid
     - 160
     - 64,551 cells
   * - placement (global, then detailed)
     - 464
     - no overflow
   * - tree
     - 460
     -
   * - tree repair
     - 1,806
     - setup +3.4 ps (SS), hold +4.5 ps (FF)
   * - global route and repair
     - 903
     - no overflow; setup +2.8 ps, hold +5.0 ps, 18 slew misses
   * - detailed route
     - 1,025
     - 0 violations, 0 antenna violations
   * - finish
     - 272
     - setup +5.5 ps, hold -3.1 ps (FF, 8 endpoints), 69 slew misses
   * - leakage
     - 907
     -
   * - ECO (second attempt)
     - 1,322
     - setup +15.4 ps (SS), hold +1.9 ps (FF), no slew or capacitance miss
   * - GDS
     - 15
     -

Sign-off
--------

After the flow the clone was brought to commit 4346750, which changes only
the bench cases (tb_fixes.patch), the crossing entries, documents and the
hand-off SDC rule, so that no flow stage ran again, and ``make signoff``
ran there. ``signoff run signoff/murten_rob.toml -j 8 --record`` (1,426 s)::

   PASS  slack        69 of 69 items passed, 615 s
   PASS  clocks       21 of 21 items passed, 1424 s
   PASS  crossings    18 of 18 items passed, 96 s
   PASS  mutants      2 of 2 items passed, 1072 s
           note: survivor 95 (control): build/src/rtl/release_engine.sv:269: '~fill_second' stuck at 1, in the logic of u_release_engine.current_fill_last
   SIGNOFF PASS murten_rob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r29)
     - mended design (r35)
   * - setup slack, worst (high, SS)
     - +4.4 ps
     - +15.4 ps
   * - hold slack, worst (FF)
     - +2.7 ps
     - +1.9 ps
   * - setup slack, low and shift at SS
     - not read here
     - +202.9 ps, +170.6 ps
   * - insertion delay, high / low
     - 375.8 / 378.2 ps
     - 359.4 / 358.8 ps
   * - skew, SRAM clock pins in
     - 67.0 ps
     - 62.2 ps
   * - clock slew at TT
     - 47.2 ps
     - 49.2 ps
   * - static IR drop, VDD / VSS
     - 1.58 / 1.74%
     - 1.58 / 1.74%
   * - idle ratio, netlist activity, SS / TT
     - 12.29 / 7.67%
     - 12.91 / 7.83%
   * - SLVT share
     - 2.14%
     - 2.38%
   * - utilization, floorplan / end
     - 53.98 / 56.02%
     - 53.90 / 56.06%
   * - scan chains, longest
     - 56, 286
     - 56, 287
   * - synthesized cells (counted by size)
     - 64,723 (59,411)
     - 64,551 (59,353)
   * - cell area without macros
     - 11,072 um2
     - 11,081 um2
   * - mutants, all / control
     - 29 of 30, 17 of 20
     - 30 of 30, 19 of 20
   * - coverage, lines / branches
     - 98.6 / 97.7%
     - 98.6 / 98.1%
   * - throughput
     - 997.6 MPDU per 1000 cycles
     - 997.6 MPDU per 1000 cycles

Project checks
--------------

In that ``make signoff`` every project check passed but
check-switching-netlist, whose two SS runs ran on until their time-out with
the core's outputs unknown::

   ERROR 0.241 ns: core_clk went unknown
   NOTE 1962.867 ns: switch to sys_clk, 11 words waiting for a verdict
   ERROR 1995.086 ns: bm_valid is unknown

A dump of the netlist simulation showed the cause. The bench starts mac_clk
200 ps after time zero, and at SS the buffer tree of test_mode takes 259 ps
to leave the simulator's unknown start, so the mux's mac_clk gate latched an
unknown enable on the first edge and passed an unknown clock into the core.
1.1's netlist settled in time; the FF run passed. The bench of 1.1 gave the
same failure on this netlist, so the mended RTL is not the cause. On the
netlist the bench now starts the clocks 2 ns after time zero (0e0dd4f). The
clone was brought to 0e0dd4f, which changes only that bench, and ``make
signoff-checks`` ran again on the same database, every check passing:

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
     - 555 ps; the write-back sweep 0 of 564 failed
   * - check-switching-netlist
     - 529 ps at SS (203 s) and 542 ps at FF (186 s) at the mux, as in
       1.1; both faults fail at the mux as they must
   * - check-xcheck
     - pass
   * - check-handoff-sdc
     - the three files read alone; 1,084 of 1,216 port delays carry a
       reference pin in modes high and low (the ring ports count from
       ring_clk), 1,440 of 1,440 in shift
   * - check-handoff-sdc-selftest
     - refuses the flow's mode file (source, at_mean_arrival, /opt/)

At 0e0dd4f the sign-off run was made again on the same database (``make
signoff-run``, 1,435 s): ``SIGNOFF PASS murten_rob: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, with the
same 18 figures (runs/signoff.csv the same file). Its rtl check notes that
25 of 49,048 compare points rest on 20,000 random cycles, not on a proof
(bm_session[5] and bitmap_export's queue entries among them), and equiv and
rtl compare with scan_en and test_mode at 0.

Not run: ``signoff run --release``. The item 7 sweep runs on the RTL only.
No case sweeps a PLL start against a CLOCK_SELECT write made while the core
is in reset.
