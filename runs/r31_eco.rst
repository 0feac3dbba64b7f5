r31: release 1.2 ECO, routing and the repair rounds
===================================================

Run r31 continues r30: the ECO of release 1.2 (HOLE_TIMEOUT widened to 12
bits) on release 1.1's routed database. The start is again r29's 7_eco in
build/flow, and the ECO ran in build/eco_b (``make eco-flow
ECO_OUT=build/eco_b``) from the scripts of commit f59c4a5. Synthesis, cones
and patch were up to date from r30 and did not run again; their figures are
r30's (3,349 cells added, 2,590 removed in 332 cones).

Beside it, a fresh clone of fbcbab5 with build/ empty ran ``make
flow-backend`` (1.1's flow to its GDS) in 13,895 s of stage time. Its 7_eco
database, DEF, netlist and scan chain list are byte for byte those of r29
(md5); its SPEF and GDS differ only in their files' headers, which were not
compared further.

Why the earlier routing step stopped
------------------------------------

OpenROAD reads a script while it runs it, a command at a time
(sta::sourceTclFile). In r30 the routing script was edited and committed
ten minutes into its run, and the session then read a command put together
from both versions (``detailed_route -output_drcfile``, STA-0562). In this
run an edit of repair.tcl during its run stopped that step the same way
(STA-0341, incomplete command at end of file). A script is no longer edited
while its stage runs.

Placement
---------

Legalized straight from the mean places of their pins, the new cone packed
into a blob: its densest 5 um bins held 94% cell area, where 1.1's densest
hold 85%, and the incremental global routing of its nets ran for 2,526 s in
the maze router and ended with congestion (GRT-0115). The placement step now
runs the global placer on the new cells alone, with every start cell
locked, at 1.1's placement density of 0.60, and then legalizes them. On
r30's patch database that gave densest bins of 77%, and the design's wire
length fell from 451,754 to 413,618 um (legalized). Global routing then took
29 s with no congestion warning, and the detailed router ended with 0
violations after 1,575 s (14 threads, one attempt).

Repair before routing
---------------------

That routed database, extracted, missed setup::

    8_6_extract setup slow WNS    -50.5 ps  TNS    -2014.1 ps  violating endpoints 78
    8_6_extract hold  fast WNS      0.6 ps  TNS        0.0 ps  violating endpoints 0
    8_6_extract slew violations 127, capacitance violations 0

The worst path runs through event_head[4], whose net took 20 new XOR gates
of the copied compare logic, strung from y = 6 to 38 um while the flop sits
at y = 59 um: 33 loads, 24.5 fF of wire and 401 ps of slew, where the limit
is 320 ps. Cones are copied without buffers, so new loads join a driver's
own net. The repair before routing had not seen this: it read 1.1's SPEF
over the placement estimates, and a net that the SPEF lacks then carries
no wire at all (the touched net read 0 fF, and the placed database 669 pins
over the slew limit). Placement estimates alone gave that database 127 pins
over the limit and -29.7 ps; read after them, the ECO's own SPEF gave the
resizer 5 nets to mend and no setup miss, where the same SPEF gave STA 78
endpoints under 0.

The repair step now works on placement estimates alone before routing,
repairs slew and capacitance on every net (33 nets, 96 buffers on r31's
placement), keeps a start cell's new size only where it fits in place, and
leaves hold to the round after routing, where the ECO's own extraction
serves every net.

Stages of this run
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - stage
     - time
     - result
   * - placement
     - 53 s
     - 3,349 new cells spread by the global placer and legalized, 9.1 um
       on average from their pin centres, 52.4 um at most
   * - scan
     - 18 s
     - the 100 new flops in nine chains, none over 300
   * - repair
     - 684 s
     - 96 buffers in 33 nets for slew (14 resizes); setup on the touched
       nets to +0.4 ps; 15 start cells swapped in flavour, 11 cells resized
       in place (3 of them start cells), 5 start-cell resizes taken back
   * - routing
     - 19 s global, 990 s detailed
     - 7,851 nets routed again (4,984 made again, 6,823 cells beside a new
       one); 0 router violations in one attempt, 0 antenna violations
   * - extraction
     - 415 s
     - setup -16.8 ps at SS (30 endpoints), hold -1.9 ps at FF (10
       endpoints), 13 pins over the slew limit
   * - repair round
     - 762 s
     - on the extraction: 2 buffers for slew, 8 hold delay cells, 1 flavour
       swap; its own report +2.2 ps setup at SS, +2.0 ps hold at FF, 5 pins
       over the slew limit, with the new nets read as pins only
   * - routing again, finish, GDS
     - not finished
     - the session ended during the detailed router of 8_8

The repair step's own report on placement estimates after it::

    repaired   setup slow WNS    -22.5 ps  TNS     -274.8 ps  violating endpoints 31
    repaired   hold  slow WNS    -20.0 ps  TNS      -94.7 ps  violating endpoints 8
    repaired   hold  fast WNS    -26.2 ps  TNS     -641.0 ps  violating endpoints 116
    repaired   slew violations 0, capacitance violations 0

The worst of those paths is one of 1.1's timer paths (event_head[2] to
timer 15's first[0]) whose nets the setup repair may not change. On the
estimates its launch clock arrives at 401 ps; on the first routed
database's extraction, event_head[4] of the same register launched at
361 ps. Which of the two is right for event_head[2] is read only after
routing. The setup
repair had ended at +0.4 ps before the start-cell resizes were taken back
and the cells legalized.

Extraction of the routed ECO
----------------------------

With the slew repair before routing, the routed database's extraction
(8_6_extract) read::

    8_6_extract setup slow WNS    -16.8 ps  TNS     -277.8 ps  violating endpoints 30
    8_6_extract setup fast WNS    211.2 ps  TNS        0.0 ps  violating endpoints 0
    8_6_extract hold  slow WNS      7.6 ps  TNS        0.0 ps  violating endpoints 0
    8_6_extract hold  fast WNS     -1.9 ps  TNS       -9.5 ps  violating endpoints 10
    8_6_extract slew violations 13, capacitance violations 0

against -50.5 ps, 78 endpoints and 127 pins in the first routed database.
The repair round on that extraction reported::

    repaired   setup slow WNS      2.2 ps  TNS        0.0 ps  violating endpoints 0
    repaired   hold  fast WNS      2.0 ps  TNS        0.0 ps  violating endpoints 0
    repaired   slew violations 5, capacitance violations 0

Its ten new cells' nets carry no wire in that report (EST-0027: the resizer
falls back to wire load models), so the figures are optimistic until the
round's nets are routed and extracted (8_8_route, 8_eco). Five pins stay
over the slew limit after the round; which nets they are was not read.

Not run
-------

The second routing, the finish stage and GDS, the [frozen] comparison by
sign-off, the sign-off of the ECO configuration, the project's checks on the
ECO database, its views, ``make signoff`` in a fresh clone and the release
run. The sign-off figures of the first routed database were not read by
``signoff``; all timing above is OpenROAD's, in the ECO's own reports.
