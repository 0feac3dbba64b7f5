# Murten-ROB, flat in ASAP7: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x64 = 2.5

# high rate: core_clk from mac_clk
[[timing.clock]]
name = ["mac_clk", "core_clk"]
modes = ["high"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "sys_clk"
modes = ["high"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["high"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# low rate: core_clk from sys_clk
[[timing.clock]]
name = "mac_clk"
modes = ["low"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["sys_clk", "core_clk"]
modes = ["low"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "ring_clk"
modes = ["low"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# scan_clk outside shift feeds only the clock mux's test input
[[timing.clock]]
name = "scan_clk"
modes = ["high"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["low"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
uncertainty_ns = [0.008, 0.300]

# links, high rate
[[timing.port]]
name = ["link*_valid", "link*_data"]
modes = ["high"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["link*_ready", "link*_verdict*"]
modes = ["high"]
output_ns = [0.0, 0.445]

# release, bitmap and status, high rate
[[timing.port]]
name = "rel_tready"
modes = ["high"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "rel_t*"
modes = ["high"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["bm_*", "rate_*"]
modes = ["high"]
output_ns = [0.0, 0.445]

# low rate, the same fractions of the period
[[timing.port]]
name = ["link*_valid", "link*_data", "rel_tready"]
modes = ["low"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["link*_ready", "link*_verdict*", "bm_*", "rate_*"]
modes = ["low"]
output_pct = [0.0, 40.05]

[[timing.port]]
name = "rel_t*"
modes = ["low"]
output_pct = [0.0, 49.95]

# ring, both rate modes
[[timing.port]]
name = "ring_in*"
modes = ["high", "low"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out*"
modes = ["high", "low"]
output_ns = [0.0, 4.0]

# scan shift: every timed port against scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# sustained workload: one MPDU per core_clk cycle
[[goal]]
figure = "bench_mpdu_per_kcycle"
min = 990

# outline fixed at RTL freeze: 197.64 x 131.76 um (3:2), 54% utilization at floorplan
[[goal]]
figure = "die_area_um2"
max = 26042
