# flops left out of the chains: the clock mux and reset synchronizers
set scan_exclude {*u_clock_control.*sync*}
set scan_enable_port scan_en

# Each scanned clock tree starts at the output of one clock mux. A flop
# clocked from anywhere else is left as it is.
set scan_domains {
  core u_clock_control.u_core_mux.u_or
  ring u_clock_control.u_ring_test_mux.u_or
}

# flops sharing one scan enable buffer, and one tie cell, until stitching
set scan_group_size 64
set scan_tie_group_size 16
set scan_enable_buffer BUFx2_ASAP7_75t_$primary_tag

# stitching
set scan_chain_limit 300
set scan_port_buffer BUFx2_ASAP7_75t_$primary_tag
set scan_column_width 2.0

# sync_2ff keeps the name of its first register, and the second is found
# from it through the netlist
set scan_sync_first_stage {*.stage1$*}
set scan_sync_end_margin 2
