r15: detailed route, fill and extraction
========================================

Detailed routing started from the global routes of r14 (no overflow, setup
+0.3 ps) on 14 threads, seed 7, with the trunk rule of r12 (twice the spacing
at the layer's own width). It reached zero markers in the seventh pass and
stopped there, after 1,199 s and 14.1 GB::

    [INFO DRT-0195] Start 0th optimization iteration.    Completing 100% with 13264 violations.
    [INFO DRT-0195] Start 3rd optimization iteration.    Completing 100% with 33 violations.
    [INFO DRT-0195] Start 6th stubborn tiles iteration.  Completing 100% with 0 violations.
    Total wire length = 471657 um.
    Total number of vias = 782244.

The trunk no longer leaves RECTONLY markers, which confirms the fix of r12.

Finish and a naming fault
-------------------------

The finish stage fills the rows, writes the database, netlist and DEF, and
extracts parasitics with OpenRCX. The first sign-off run on its database
stopped in every check that reads the netlist::

    ERROR: Cannot add cell `\clock_delay_0' because a signal with the same name was already created

The tree stage names each of its delay and trunk buffers and the net that the
buffer drives alike, and a Verilog reader refuses a wire and a cell of one
name. 268 nets clashed. The finish and ECO stages now rename such nets
(flow/scripts/net_names.tcl) before writing anything. The same clash had
also disturbed the finish stage's own SPEF reading, whose timing changed with
the rename.

.. list-table::
   :header-rows: 1

   * - figure, 6_final.odb
     - before the rename
     - after the rename
   * - setup WNS, slow corner
     - -5.4 ps (2 endpoints)
     - +4.9 ps
   * - setup WNS, fast corner
     - +277.6 ps
     - +274.0 ps
   * - hold WNS, slow corner
     - -1.0 ps (7 endpoints)
     - +12.2 ps
   * - hold WNS, fast corner
     - -15.1 ps (186 endpoints)
     - -1.9 ps (14 endpoints)
   * - slew and capacitance violations
     - 0
     - 0
   * - area with macros
     - 14,793 um2
     - 14,793 um2
   * - power, slow corner, stage's default activity
     - 21.7 mW, macros 20.2%
     - 21.7 mW

These are the flow's own figures, with OpenRCX parasitics at both corners in
one session and typical-only SRAM models. The sign-off figures come from the
command's own extraction and are in the sign-off record.
