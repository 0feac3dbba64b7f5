# cells added to eco_reroute_cells (flow/settings/eco.tcl) after release 1.0:
# the router stopped on a pin of each with DRT-1231 in the ECO's first attempt
# (r27, commit 10c716d). A file of its own, so that the leakage stage, which
# reads flow/settings/eco.tcl, is not run again for it.
lappend eco_reroute_cells {u_bitmap_export.g_row\[14\].row\[56\]$_DFF_P_}
