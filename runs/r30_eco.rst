r30: release 1.2 ECO, first runs
================================

Run r30 builds the release 1.2 change (HOLE_TIMEOUT widened to 12 bits) as a
functional ECO on release 1.1's routed database. The start is r29's 7_eco,
the database of 1.1 built from a fresh clone of ecd81ad, moved into build/
unchanged (``make flow-backend`` found every stage up to date). The ECO ran
in build/eco_b from the scripts of this record's commit.

Function
--------

The patched copy (eco/rtl.patch, eco/tb.patch) passed ``signoff run
signoff/murten_rob_eco.toml --only lock,design,bench,coverage,mutants``:
12 runs, lines 98.6% and branches 97.7%, 29 of 30 mutants caught and 17 of
20 in control logic, with the same four survivors as 1.1 (13, 90, 95, 110),
and 997.6 MPDU per 1000 cycles. The new cases run inside the holes run. A
13th run named timeouts was refused first by sign-off's bench limit::

    FAIL  design       13 of 14 items passed, 24 s
            fail bench/runs: 13 runs (at most 12)

The testbench patch fails on 1.1's RTL (HOLE_TIMEOUT reads back 0x0FF and
the 256-tick hole is never skipped), and four deliberately wrong models
each failed against the 1.2 RTL. CI on a clean clone of 30728b5, with the
ECO's function checks beside the rest, passed in 22 minutes.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - stage
     - time
     - result
   * - synthesis
     - 252 s
     - 65,119 cells, 16,024 flops (1.1: 64,723 and 15,924)
   * - cones
     - 6 s
     - 100 new registers, 432 changed endpoints (288 ticks_left bits, 24
       each of timer_counting, timer_expired, timer_issued and the timers'
       clock gate enables, prescale, tick, the skip request, 4
       core_read_data bits, 4 HOLE_TIMEOUT bits), 3,249 cells to copy,
       282 nets taken from 1.1 by structure
   * - patch
     - 8 s
     - 3,349 cells added, 2,590 removed in 332 cones, 4,867 nets touched
   * - placement
     - 26 s
     - legalization moved the new cells 2.1 um on average, 9.5 um at most
   * - scan
     - 14 s
     - chains 17, 18, 19, 20, 21, 22, 25, 26 and 28 took 14, 14, 8, 10, 14,
       4, 12, 10 and 14 flops, and four of them hold 300
   * - repair
     - 902 s
     - 62 buffers, 2 hold delay cells, 7 start cells swapped in flavour, 2
       start-cell resizes taken back
   * - routing
     - stopped
     - global route of 7,682 nets in about 13 minutes, then STA-0562 (below)

The repair step's own timing, with placement estimates for the 4,872 new
and touched nets and 1.1's extraction for every other net::

    placed     setup slow WNS   -807.0 ps  TNS  -379677.2 ps  violating endpoints 584
    repaired   setup slow WNS      4.4 ps  TNS        0.0 ps  violating endpoints 0
    repaired   hold  slow WNS     -8.3 ps  TNS      -27.7 ps  violating endpoints 4
    repaired   hold  fast WNS     -7.9 ps  TNS      -84.6 ps  violating endpoints 22

The hold misses are new scan links (a new flop's output straight into the
next flop's scan input), at up to -8.3 ps. The bulk hold repair saw only two
misses when it ran, and the cause of the difference was not found. The
post-route round repairs hold on the extracted wires.

Misses on the way
-----------------

With 1.1's SPEF read over the estimates, the nets that the patch touched
kept their old parasitics, and the setup repair stalled at -16.3 ps on one
timer bit for over 90 iterations. A copy of the SPEF without the touched
nets (eco/scripts/spef_filter.py) fixed that. With placement estimates for
every net instead, 1.1's paths read up to -17.7 ps and the repair stopped on
a held net (ODB-0372). A setup margin made the repair take up 1.1's paths
under it, so the margin is 0, and hold is repaired also on held nets after
RSZ-3017 on an old scan link.

The first routing runs ended with 0 router violations but 3,413 nets
unrouted::

    router violations: 0
    Error: route.tcl, 117 some nets are not routed

Those nets were all made by the patch or the repair, in earlier sessions.
OpenROAD's incremental global router routes only nets that change in its own
session. Detaching and attaching a pin, moving a cell in place and
grt::add_net_to_route each left ``GRT-0009 rerouting 0 nets``. A net made
again inside the session (a fresh net takes the pins, type and rule, then
the name) was taken: 301 of 301 in a trial, in 9 seconds. A full global
route instead took 958 s and ended with congestion (GRT-0115).

Made again for every dirty net (7,682 with the neighbours' nets), the step
had not reached the router after 16 minutes with the libraries loaded, nor
after 5 minutes without them, and was stopped. The step now loads no timing
and makes again only the nets without a global route, since the nets of
1.1 keep the routes that the detailed router followed in the first runs.
That run made 3,413 nets again and routed all 7,682 dirty nets globally in
about 13 minutes (a stack trace in that time showed the maze router,
FastRouteCore::mazeRouteMSMD under GlobalRouter::updateDirtyRoutes). The
session then stopped before the detailed router::

    nets routed again: 7682, of them made again: 3413
    [ERROR STA-0562] detailed_route -output_drcfile is not a known keyword or flag.

The script holds no such word, and the same detailed_route line parsed and
started in a separate session on another database. The cause was not found,
and the global routes were lost with the session, since the step saves its
database only at its end.

Not run
-------

The ECO's routing to the end, its extraction, the repair round, the GDS,
the sign-off of the ECO configuration, the project's checks on the ECO
database, its views and the release run. The figures of the release table
for 1.2 come only from the stages above.
