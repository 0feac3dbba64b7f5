r10: clock tree structure and latency balance
============================================

The clock tree was developed on two placed databases in a scratch folder:
first the 32-session placement, then the first 24-session one. Every figure
below is from scripts/clock_report.tcl at the slow corner, mode high unless
stated, with parasitics estimated from the placement (clock wires on M5). The
insertion delay is the latest arrival of core_clk at any register or SRAM
clock pin, counted from the mac_clk pin; the skew is the spread of those
arrivals. The specification's limits are 420 ps and 80 ps.

Stock builder
-------------

With the mux placed beside the clock pins, the SRAM clock pins taken off the
tree and hung beside the nearest leaf buffer afterwards, the builder gave::

    FIGURE clock_insertion_high_ps 764.4
    FIGURE clock_skew_high_ps 111.9

The latest registers sat behind 25 of the builder's own delay buffers::

    45.99 ^ u_clock_control.u_core_mux.u_or/Y (OR3x2_ASAP7_75t_L)
    65.29 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
    80.30 ^ delaybuf_156_core_clk/Y (BUFx12f_ASAP7_75t_L)
    ...
   415.81 ^ delaybuf_151_core_clk/Y (BUFx12f_ASAP7_75t_L)
   440.11 ^ clkbuf_leaf_5_core_clk/Y (BUFx8_ASAP7_75t_L)
   467.86 ^ u_match_table.g_entry[13].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

The builder treats every clock gate as a macro sink, builds a separate tree
for the gates of each net and pads the shallow trees towards the deepest one.
The deepest was the gated one: the root gates hung on an H-tree that spanned
the die although they stand beside the mux, each root gate drove an unbuffered
wire to the middle of its loads (99 ps of slew at an ICGx2), and every fine
gate (ICGx1, RVT) started a tree of its own.

Structure
---------

These changes followed, in cts.tcl and settings/cts.tcl:

- The ungated loads of core_clk move behind one buffer in the root gates' row,
  so that the mux output feeds four gates and that buffer within 13 um.
- The tree builder's buffers between the clock pins and the mux gates, and
  between the mux and the root gates, are taken out again after the build.
- Each branch gets a repeater halfway to the middle of its loads, where the
  builder puts its root.
- The mux, the root gates (ICGx4), the fine gates (ICGx2) and the tree buffers
  are SLVT.
- The builder's balancing is off (-no_insertion_delay). Instead, delay buffers
  go in at the highest net whose sinks all lie more than 60 ps under the
  latest sink, by the timer at the slow corner, in up to eight passes.
- SRAM clock pins are hung only on their own register tree. One early version
  took the nearest leaf of any tree below the SRAM's branch, which put a
  scoreboard bank behind a fine gate of another register group.

Results
-------

.. list-table::
   :header-rows: 1

   * - version
     - insertion high (ps)
     - insertion low (ps)
     - skew (ps)
   * - stock builder (32 sessions)
     - 764.4
     - 765.8
     - 111.9
   * - mux feeds the root gates, LVT gates, repeaters (24 sessions)
     - 522.2
     - not run
     - 149.3
   * - own balance, builder's off, SLVT tree, repeater at the far end
     - 419.0
     - 421.1
     - 59.9
   * - repeater halfway, after timing repair
     - 379.4
     - 382.1
     - 59.4
   * - the same scripts on build/flow/3_place.odb
     - 392.0
     - 392.6
     - 57.8

In the build/flow run the balance went in seven passes from 213.3 to 413.9 ps
to 350.5 to 409.4 ps in the stage's own view (both corners loaded), and the
SRAM clock pins arrive between 341.7 and 385.9 ps in mode high. The stage
placed 1,995 tree buffers, 220 balance buffers, 3 repeaters and 651 hold
buffers, and SLVT cells are 12.8% of the standard cells. After the stage's
repair, setup slack at the slow corner was +4.2 ps and hold slack at the fast
corner +7.1 ps. The stage took 855 s on four threads.

The figures rest on placement estimates and typical-only SRAM models, and the
routed figures are in r13. The reference paper's multi-tap top tree was not
built, since the branch trees met the budget without it.
