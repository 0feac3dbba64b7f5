r20: shift references, SRAM clock branches and chains ordered by leaf
======================================================================

``make flow-backend`` with the flow of commit 476797a on the netlist of r18
(the RTL before the ready change of 9b7d46b), from global placement on, at 8
threads and 14 for detailed routing. Three causes from r18 and r19 were
addressed in the tree stage, hold repair and constraints.

Shift hold on the link inputs
-----------------------------

r19 failed hold in mode shift at FF by 4.7 ps on 72 link data inputs, while
the flow's own timing of the same paths read +6.0 ps. The flow's constraints
already reached these registers through core_scan_clk, the flow's name for
scan_clk behind the mux, so a missing reference was not the cause. Timing the
routed r18 database in OpenROAD with one corner loaded gave +6.1 ps with 9.7
ps of clock reconvergence pessimism credited between the reference pin of the
input delay and the capture register. Sign-off credits none on these paths:

::

   r19 sign-off, shift, FF, link0_data[0]
     clock reconvergence pessimism   0.0000
     slack (VIOLATED)               -0.0047
   OpenROAD, flow constraints, FF only
     clock reconvergence pessimism  -9.66
     slack (MET)                     6.14

Hold repair now holds paths from input ports to a further 12 ps
(port_hold_allowance). constraints/flow.sdc also gives every functional port
the shift mode's budgets against scan_clk's mean arrival, as the mode does. The
repair cannot put a cell in front of an output port, so misses there are
listed: ten ring_out_data ports read -1 to -13 ps in the flow, against
core_scan_clk. r19 passed these ports at sign-off with the same ring tree.

Hold delay cells
----------------

``make report-hold-classes`` counts the repair cells of the tree stage by the
endpoint that each delays (scripts/hold_classes.tcl). In r18, 7,500 of the
9,168 cells sat on scan shift paths between flops under different branches of
the tree. No link between flops of one leaf or of sibling leaves needed a cell,
while 58% of the links across branches did. The chains had been stitched by
location before the tree existed. The tree stage now orders the middle of each
chain by leaf (flow/scripts/scan_restitch.tcl), nearest leaf next with a 10 um
penalty for a change of parent, and keeps each chain's flops and ends.

::

   scan chains ordered by leaf: links between leaves 12405 before, 5340 after
   (3656 between parents), wire 20409 um to 47313 um

.. list-table::
   :header-rows: 1

   * - class
     - r18 cells
     - r20 cells
   * - scan shift, across branches
     - 7,500
     - 2,373
   * - scan shift, sibling leaves
     - 0
     - 9
   * - scan shift, from scan_in
     - 201
     - 81
   * - functional data, same leaf
     - 77
     - 84
   * - functional data, across branches
     - 349
     - 230
   * - functional data, from a port
     - 747
     - 857
   * - SRAM inputs
     - 294
     - 31
   * - total
     - 9,168
     - 3,665

The port class grew by the 12 ps allowance. The SRAM inputs fell with the new
SRAM clock branches below. No driver feeds eight or more delayed endpoints
directly, so a repair at shared drivers has nothing to gain here. The chains
carry 27,000 um more wire; global routing found no overflow, and its total
wire grew from 598,833 um to 633,768 um while the routed nets fell from 75,834
to 70,732.

SRAM clock branches
-------------------

In r18 each SRAM hung on an unbuffered wire of 70 to 100 um from a buffer
beside a leaf. After routing that wire alone took 57 to 95 ps, and the SRAM
pins arrived at 301 to 339 ps against 390 ps for the latest register. Each
SRAM now has a buffer at its pins, fed from two levels above the nearest leaf
through a driver and a repeater every 60 um, and the balance lifts the branch:

::

   u_scoreboard_pipe.g_bank\[0\].u_bank.u_macro: fed from trunk_2_pipe_clk_net,
     2 levels above clkbuf_4_11__f_trunk_2_pipe_clk_net, 91.6 um to the pins, 1 repeaters
   balanced: sinks from 357.0 to 416.9 ps

runs/clock_tree_r18.png and runs/clock_tree_r20.png show the tree stage's
buffers, the leaf clusters and the SRAM branches of both runs
(``make clock-tree-image``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - notes
   * - tree (4_1_tree)
     - 426
     - not repaired
     - not repaired
     - 2,090 hold misses at FF before repair, against 4,510 in r18
   * - timing repair (4_cts)
     - 1,309
     - +0.9
     - -9.8 (5 endpoints)
     - 3,665 hold cells; the misses are ring_out_data ports; 14,561 um2
       (r18: 14,802)
   * - global route (5_1_grt)
     - 1,500
     - +1.9
     - -13.5 (5 endpoints)
     - no overflow; 35 hold cells; the misses are ring_out_data ports
   * - detailed route (5_2_route)
     - 1,647
     - not timed
     - not timed
     - no marker
   * - finish (6_final)
     - 443
     - -10.0 (15 endpoints)
     - -11.0 (95 endpoints)
     - 13 slew violations

``signoff run --only slack`` on a copy of the finish stage (build/r20f) read
the same setup miss, -10.05 ps on
u_descriptor_store.g_write[1].oldest_onehot[15] to [18] in mode high at SS,
and hold misses that the ECO stage repairs: 44 endpoints at FF in modes high
and low (-4.4 ps), and 48 in mode shift at FF (-10.2 ps on scan_in[54]). No
link data input was among the worst shift paths.

The ECO stage stopped once on a pin without access (DRT-1231) on
u_descriptor_store.g_write[0].g_entry[15].descriptor[13], named it in
eco_stuck_cells.txt and started again with its nets rerouted, as the stage now
does. That second attempt was stopped by hand to give the machine to the run
from a clean checkout (r21), which builds the same flow on the current RTL.
Sign-off, skew and the project checks of this flow are therefore reported on
r21, not here.
