# repair on the extracted routed database
set eco_setup_margin 0.0
set eco_hold_margin 2.0
set eco_max_displacement 10
