# clocks
create_clock -name mac_clk -period 1111 [get_ports mac_clk]
create_clock -name sys_clk -period 2500 [get_ports sys_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# The test and scan ports are timed against a virtual clock, because an
# unclocked port leaves its endpoints unconstrained even under set_max_delay.
create_clock -name tester -period 10000

# core_clk is the clock mux output, running from mac_clk at high rate
create_generated_clock -name core_clk -combinational -source [get_ports mac_clk] -master_clock mac_clk [get_pins u_clock_control.u_core_mux.u_or/Y]

# Once the tree is built, scan_clk through the mux is added as a second clock
# on the same pin, so that hold repair sees the shift paths between the ring
# node and the core. The tree builder stops on two generated clocks at one pin
# (CTS-0114).
set test_clocks [list scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name core_scan_clk -combinational -add -source [get_ports scan_clk] -master_clock scan_clk [get_pins u_clock_control.u_core_mux.u_or/Y]
  lappend test_clocks core_scan_clk
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional and test clocks never run together, since test_mode hands the
# core and ring registers from one set to the other.
set_clock_groups -name test_clocks -logically_exclusive -group [get_clocks {core_clk ring_clk}] -group [get_clocks $test_clocks]

# clock mux
# the sys_clk gate of the mux is closed while the select rests on mac_clk
set_case_analysis 0 [get_pins u_clock_control.u_core_mux.u_or/B]

source [file join [file dirname [file normalize [info script]]] common.tcl]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# links
set_input_delay {*}$core -max 500 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 445 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# release
set_input_delay {*}$core -max 500 $release_ready
set_input_delay {*}$core -min 0 $release_ready
set_output_delay {*}$core -max 555 $release_outputs
set_output_delay {*}$core -min 0 $release_outputs

# bitmap and status
set_output_delay {*}$core -max 445 [concat $bitmap_outputs $status_outputs]
set_output_delay {*}$core -min 0 [concat $bitmap_outputs $status_outputs]

# ring
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# test and scan ports
# test_mode and scan_en stay free, unlike in the sign-off modes. Held at 1,
# they would stop every rising edge at the clock gates in OpenSTA, and hold
# repair would miss the shift paths behind them.
set_input_delay -clock tester 0 [get_ports {test_mode scan_en}]
# Bound them like asynchronous ports: they are static through a test phase.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks tester]
# no hold relation to any clock
set_false_path -hold -from [get_clocks tester]
# shift references
# Mode shift times every port against scan_clk at the mean arrival of all
# registers. Here that clock reaches the core as core_scan_clk once the tree
# is built, so the ports take that reference, and hold repair sees the shift
# paths as sign-off does. The functional ports keep their core_clk and
# ring_clk budgets above as well (-add_delay).
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set scan [at_mean_arrival core_scan_clk]
} else {
  set scan [at_mean_arrival scan_clk]
}
set functional_inputs [concat $link_inputs $release_ready $ring_inputs]
set functional_outputs [concat $link_outputs $release_outputs $bitmap_outputs $status_outputs $ring_outputs]
set_input_delay {*}$scan -max 4000 -add_delay $functional_inputs
set_input_delay {*}$scan -min 0 -add_delay $functional_inputs
set_output_delay {*}$scan -max 4000 -add_delay $functional_outputs
set_output_delay {*}$scan -min 0 -add_delay $functional_outputs
set_input_delay {*}$scan -max 4000 $scan_inputs
set_input_delay {*}$scan -min 0 $scan_inputs
set_output_delay {*}$scan -max 4000 $scan_outputs
set_output_delay {*}$scan -min 0 $scan_outputs
# The scan ports carry shift data only while test_mode hands every register
# to scan_clk; in functional mode nothing reads scan_in and scan_out is not
# sampled. Without these, the crossing bounds below, which name whole clocks,
# would time the ports against the functional clocks.
set_false_path -from $scan_inputs -to [get_clocks {core_clk mac_clk sys_clk ring_clk}]
set_false_path -from [get_clocks {core_clk mac_clk sys_clk ring_clk}] -to $scan_outputs

# crossings
# Every path between asynchronous clocks ends in the first stage of a
# synchronizer or in a register loaded under a synchronized handshake. Each
# is bounded by the mac_clk period, with no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks {core_clk mac_clk sys_clk}]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {core_clk mac_clk sys_clk}]
# handshake, read data and mux flags out of the core_clk and mac_clk domain
set_max_delay 1111 -ignore_clock_latency -from [get_clocks {core_clk mac_clk}] -to [get_clocks {ring_clk sys_clk scan_clk}]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks {core_clk mac_clk}] -to [get_clocks {ring_clk sys_clk scan_clk}]
# mux flags out of the sys_clk domain
set_max_delay 1111 -ignore_clock_latency -from [get_clocks sys_clk] -to [get_clocks {ring_clk mac_clk scan_clk}]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks sys_clk] -to [get_clocks {ring_clk mac_clk scan_clk}]
# the scan_clk active flag, live here because test_mode is free
set_max_delay 1111 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {mac_clk sys_clk}]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {mac_clk sys_clk}]

# resets
# core_rst_n and ring_rst_n are asynchronous, and with test_mode free they
# also reach every register through the synchronizer bypass
set_max_delay 1111 -ignore_clock_latency -from $reset_inputs
# no hold relation to any clock
set_false_path -hold -from $reset_inputs

