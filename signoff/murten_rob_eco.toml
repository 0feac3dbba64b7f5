include = ["signoff/murten_rob.limits.toml", "signoff/murten_rob.timing.toml", "signoff/murten_rob_eco.frozen.toml"]
name = "murten_rob_eco"
design = "$eco/design.json"
patience = 4

# release 1.2: the hole timeout ECO on 1.1's routed database; eco names the
# folder that holds it
[vars]
eco = "build/eco"

[files]
synth = "$eco/synth/1_synth.v"
odb = "$eco/8_eco.odb"
gds = "$eco/8_eco.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["$eco/src/rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["$eco/src/rtl/macros/fakeram_256x64.sv"]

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
