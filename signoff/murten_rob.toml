include = ["signoff/murten_rob.limits.toml", "signoff/murten_rob.timing.toml"]
design = "build/design.json"
patience = 4

# the stage signed off: 7_eco, or 6_final with -D stage=6_final;
# flow names the folder that holds it (a copy kept for a long run: -D flow=build/r17);
# src is the patched copy of the RTL and testbench that make prepares
[vars]
stage = "7_eco"
flow = "build/flow"
src = "build/src"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/$stage.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["$src/rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["$src/rtl/macros/fakeram_256x64.sv"]

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

[[allow]]
what = "constant_output"
names = ["rel_tkeep[0]", "rel_tkeep[1]", "rel_tkeep[2]", "rel_tkeep[3]", "rel_tkeep[4]", "rel_tkeep[5]", "rel_tkeep[6]", "rel_tkeep[7]"]
reason = "Every beat carries at least the first descriptor, so the interface fixes the low byte lanes of rel_tkeep at 1 (16'h00FF or 16'hFFFF)."

[[allow]]
what = "unread_input"
names = ["link*_data[94]", "link*_data[95]"]
reason = "The interface leaves flag bits 94 and 95 of the link word unused, and the block ignores them."
