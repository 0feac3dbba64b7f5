# modes
[[mode]]
name = "high"
sdc = ["constraints/murten_rob_high.sdc"]

[[mode]]
name = "low"
sdc = ["constraints/murten_rob_low.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/murten_rob_shift.sdc"]

# clock mux
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.mac_active_reg", "u_clock_control.sys_active_reg", "u_clock_control.scan_active_reg"]
to = ["u_clock_control.u_mac_seen_by_sys.stage1", "u_clock_control.u_mac_seen_by_scan.stage1", "u_clock_control.u_sys_seen_by_mac.stage1", "u_clock_control.u_sys_seen_by_scan.stage1", "u_clock_control.u_scan_seen_by_mac.stage1", "u_clock_control.u_scan_seen_by_sys.stage1"]
reason = "Each source's active flag enters the other two clocks through two stages, so that one source's gate stays closed until the last one has stopped. test_mode, which also gates the flags, is static."

[[crossing]]
scheme = "synchroniser"
from = ["clock_select"]
to = ["u_config_ring.u_select_sync.stage1"]
reason = "CLOCK_SELECT is a ring register, which rate_switch takes through two stages in core_clk."

[[crossing]]
scheme = "reset"
from = ["clock_select"]
reason = "For each side of the mux, CLOCK_SELECT clears that side's three select stages at once when the select leaves it, and the side takes a new select through those stages in its own clock, like a reset synchronizer. test_mode and the power-up reset, which also gate the clear, are static or asynchronous resets."

# ring and core
[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.core_request", "u_config_ring.switch_pending"]
to = ["u_config_ring.u_request_sync.stage1", "u_config_ring.u_switch_request_sync.stage1"]
reason = "The ring node's access request and rate switch request are levels of four-phase handshakes, taken into core_clk through two stages."

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.core_ack", "switch_grant"]
to = ["u_config_ring.u_ack_sync.stage1", "u_config_ring.u_grant_sync.stage1"]
reason = "The core's acknowledge and rate_switch's grant close the same handshakes, taken into the ring clock through two stages."

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.mac_enable_reg", "u_clock_control.sys_enable_reg"]
to = ["u_config_ring.g_enable_sync[*].u_sync.stage1"]
reason = "CLOCK_STATUS shows the mux gate enables, each a level taken into the ring clock through two stages."

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.request_*", "u_config_ring.core_index*", "u_config_ring.target_*", "u_config_ring.select_next"]
reason = "Address, write flag and data of a ring access are held in the ring node from before the request rises until the acknowledge is seen, and the core register bank loads them only once the synchronized request is up."

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.core_read_data*"]
to = ["u_config_ring.response_data*"]
reason = "Core read data is loaded before the acknowledge rises and held until the request falls, and the ring node takes it only once the synchronized acknowledge is up."

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_control.u_core_reset_sync.stage1", "u_clock_control.core_reset_release", "u_config_ring.u_core_reset_sync.stage1", "u_config_ring.core_running"]
modes = ["high", "low"]
reason = "The core reset asserts at once and is released through two stages in core_clk, and in the ring clock for the ring node's view of it."

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_clock_control.u_ring_reset_sync.stage1", "u_clock_control.ring_reset_release"]
modes = ["high", "low"]
reason = "The ring reset asserts at once and is released through two stages in the ring clock."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_clock_control.u_power_up_reset_sync.stage1"]
modes = ["high", "low"]
reason = "The power-up reset, both resets together, asserts rate_switch's reset at once and is released through two stages in core_clk."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["high", "low"]
reason = "Only both resets together (power-up) clear the clock mux flops, its synchronizers and CLOCK_SELECT, asynchronously. At the release every flop but the first stage of each synchronizer sees its data at its reset value, so only first stages can go metastable, and their second stages resolve it."

# test inputs
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is set before a test and kept, and case analysis holds it in every mode."

[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "scan_en changes only between shift and capture, with scan_clk stopped, and case analysis holds it in every mode."

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched after global placement, so the synthesized netlist has neither chains nor driven scan ports."
