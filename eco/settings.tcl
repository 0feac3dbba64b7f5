# tie cells of the new cones take the flops' flavour
set eco_tie_tag $primary_tag

# placement of new cells: passes of pin-centre estimates, nets above this
# fanout left out of them (resets, enables) but in the last pass, and the
# legalizer's reach in um
set eco_place_passes 20
set eco_place_fanout_limit 16
set eco_max_displacement 40

# new flops join chains of this domain only
set eco_scan_domain core

# repair before routing, in ps: the new nets' wires are estimates there. No
# setup margin, since with one every path of 1.1 under it is taken up too,
# and the repair then stops on held nets (ODB-0372). The setup repair stalled
# on one timer bit for over 90 iterations in the first ECO run, so its passes
# are capped and routing goes on.
set eco_repair_setup_margin 0.0
set eco_repair_hold_margin 2.0
set eco_repair_passes 4

# cells within this distance of a new cell, in um, have their nets routed
# again with it
set eco_neighbour_margin 0.5
