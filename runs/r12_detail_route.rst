r12: detailed route and the trunk's non-default rule
====================================================

The first detailed route of build/flow ran from the global routes of r11
(no overflow, setup slack +0.5 ps) on eight threads, seed 7, up to 64
iterations. The clock trunk, the 19 nets of the core_clk tree that carry more
than 1,000 sinks, had a non-default rule of twice the width and twice the
spacing on M4 to M7, built with create_ndr and assign_ndr after the tree.

The router's markers fell from 21,233 after the first pass to 112 after the
fourth and 23 after the seventh, and then stayed between 3 and 21 for the
remaining 57 iterations. Every marker left was of one kind, on one trunk net::

    violation type: Rect Only
        srcs: net:clknet_0_export_clk
        bbox = (94.9440, 35.8560) - (94.9680, 35.8830) on Layer M5

    router violations after 64 iterations: 3
    Error: detail_route.tcl, 37 3 routing violations remain, see 5_2_route_drc.rpt

The stage failed as it must, and wrote 5_2_route_failed.odb. It took 77
minutes and 11.5 GB.

Cause
-----

ASAP7's technology LEF allows only rectangles on M4 and above (RECTONLY). A
wire of twice the width meets the vias and the minimum-width stubs at the
trunk's branch points with a notch, which no rerouting removes. The
platform's KLayout deck also rejects widths of an even multiple of the
minimum on M4 to M7 (M4.W.3 to M7.W.3) in short pieces, and those rules are
not among the markers that stock blocks leave, so the wider wire would have
failed at sign-off as well.

Fix
---

The trunk rule keeps twice the spacing and takes the layer's own width
(flow/settings/cts.tcl, trunk_width_factor 1). The clock tree, global route
and detailed route were run again from the same placement; their figures
are in r13.

.. list-table::
   :header-rows: 1

   * - trunk rule
     - markers after 64 iterations
     - result
   * - twice width, twice spacing
     - 3 (Rect Only, M5)
     - stage failed
   * - own width, twice spacing
     - see r13
     - see r13
