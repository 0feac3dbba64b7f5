# repair on the extracted routed database
# Rerouting the changed nets took 1.4 ps from a path that the repair had left
# at +1.0 ps (r21), so setup is repaired to a margin.
set eco_setup_margin 5.0
set eco_hold_margin 2.0
set eco_max_displacement 10
# cells within this distance of a changed cell, in um, have their nets
# routed again with it
set eco_neighbour_margin 0.5
# cells whose nets, and their neighbours' nets, are routed again in the eco
# because the router stopped on them with DRT-1231 (r18, 6_final of
# commit 5cba732's flow)
set eco_reroute_cells {
  {g_link\[0\].u_ingress.entry_sn\[6\]$_DFF_P_}
  {u_scoreboard_pipe.clear_row_q\[47\]$_DFF_P_}
}

# leakage recovery by threshold voltage: pairs of flavours, the setup slack
# in ps that a cell needs at each try, and the setup slack that a moved cell
# must keep, as room for the repair and rerouting that follow. On r22's
# finish stage a second try at 40 ps moved 820 SLVT cells and 5,235 LVT ones,
# and moved back 682 and 5,129 of them, so only one try is made.
set leakage_steps {SL L L R}
set leakage_thresholds {80}
set leakage_setup_floor 20.0
set leakage_max_reverts 6
