# clock structure at the south edge
set clock_control u_clock_control
set clock_pins {mac_clk sys_clk}

# rows above the core's south edge
set mux_row 0
set root_gate_row 2
set root_gate_spacing 1.0

# The mux, the root gates, the trunks and the builder's levels above the
# leaves are SLVT, because the insertion budget leaves no room for slower
# cells there.
set clock_tag SL
set mux_or_master OR3x4_ASAP7_75t_$clock_tag
set root_gate_master ICGx4_ASAP7_75t_$clock_tag
# Fine gates and leaf buffers are LVT, sized to their load (see Clocks and
# modes in the specification): the insertion budget needs SLVT only from the
# mux to the builder's last level above the leaves.
set gate_masters {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
  ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set fine_gate_master [lindex $gate_masters 1]
set leaf_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# leaf clusters: sinks and span (width plus height of their box, um)
set leaf_cluster_size 24
set leaf_cluster_span 30.0
set gate_direct_sinks 24
set gate_direct_span 30.0
set gate_max_leaves 6
# largest slew at a register clock pin at the slow corner, ps
set leaf_slew_target 45.0

# registers on the clock ports' own nets, each port's behind one buffer
set port_clock_nets {mac_clk sys_clk scan_clk}
set port_register_masters {DFF* SDF* DHL* DLL*}
set port_register_buffer BUFx4_ASAP7_75t_$clock_tag

# tree
set clock_wire_layer M5
set trunk_buffer BUFx16f_ASAP7_75t_$clock_tag
set trunk_segment 60.0
set root_buffer BUFx12f_ASAP7_75t_$clock_tag
set clock_buffers [list BUFx4_ASAP7_75t_$clock_tag BUFx8_ASAP7_75t_$clock_tag BUFx12f_ASAP7_75t_$clock_tag]

# SRAM clock branches
set macro_clock_levels_up 2
set macro_clock_driver BUFx12f_ASAP7_75t_$clock_tag

# far sinks: a buffer for a register this far from its leaf, in um
set far_sink_distance 60.0
set far_sink_segment 40.0
set far_sink_buffer BUFx8_ASAP7_75t_$clock_tag
set far_sink_masters $port_register_masters

# scan chains ordered by leaf, in um
set scan_parent_penalty 10.0

# latency balance
set latency_window 60.0
# The delay buffers only add delay, so they are LVT: at the slow corner an
# SLVT BUFx12f leaks 0.49 uW and the LVT one 0.077 uW. One LVT step is about
# 22 ps there (the balance's passes in a tree-stage trial on r21's placement
# ended on the same window as 16 ps SLVT steps).
set delay_buffer BUFx12f_ASAP7_75t_L
set delay_step 22.0
set ring_delay_buffer BUFx12f_ASAP7_75t_$clock_tag
set ring_delay_step 16.0

# Nets above this many sinks form the trunk. They get twice the spacing at
# the layer's own width, because wires of twice the width left RECTONLY
# markers at their vias that the detailed router could not clear.
set trunk_min_sinks 1000
set trunk_rule clock_trunk
set trunk_layers {M4 M5 M6 M7}
set trunk_width_factor 1
set trunk_spacing_factor 2

# repair after the tree
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*}
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set cts_setup_margin 0.0
set cts_hold_margin 8.0
# further hold margin in ps on paths from input ports: the flow reads them
# up to 17.0 ps above sign-off (flow/scripts/hold_fix.tcl), and 3 ps more
# cover the rerouting after a repair. 12 ps, the largest difference with
# release 1.0's tree, left one scan port 0.5 ps short at sign-off in r26.
set port_hold_allowance 20.0
# hold repair by delay cells: the cell for a miss down to each limit in ps,
# and the setup slack that each needs at the pin
set bulk_hold_rounds 5
set bulk_hold_steps [list -15 HB1xp67_ASAP7_75t_$primary_tag -35 HB2xp67_ASAP7_75t_$primary_tag \
  -60 HB3xp67_ASAP7_75t_$primary_tag -1000 HB4xp67_ASAP7_75t_$primary_tag]
set bulk_hold_setup_room [dict create HB1xp67_ASAP7_75t_$primary_tag 60.0 HB2xp67_ASAP7_75t_$primary_tag 90.0 \
  HB3xp67_ASAP7_75t_$primary_tag 120.0 HB4xp67_ASAP7_75t_$primary_tag 150.0]
set cts_tns_end_percent 100
set cts_max_displacement 20
