set utilization 0.54
set aspect_ratio 1.5
set core_margin 1.08

# The outline sized at 54% from the frozen netlist, fixed at RTL freeze.
# Empty, it is sized again from the netlist.
set core_size {194.400 129.600}

# Macro row along the north edge, scoreboard banks then descriptor banks.
# Neighbours pair up across a pin channel, so the count must be even.
set macro_groups {*u_scoreboard_pipe.*u_bank* *u_descriptor_store.*u_bank*}
set pair_orientations {R180 MX}
set pin_channel 10.0
set macro_halo 2.0
set macro_track 0.048

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins, listed west to east and north to south
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_length 0.240
set pin_edge_clearance 2.0
set pin_group_gap 2.0
set west_pins {link0_* link1_* link2_*}
set east_pins {rel_* bm_*}
set south_pins_west {scan_in* scan_out* scan_en test_mode}
set south_pins_centre {core_rst_n mac_clk sys_clk ring_clk scan_clk ring_rst_n}
set centre_pin_pitch 0.192
set south_pins_east {ring_in_* ring_out_* rate_*}
