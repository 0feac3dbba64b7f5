include = ["signoff/murten_rob.limits.toml", "signoff/murten_rob.timing.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/7_eco.odb"
gds = "build/flow/7_eco.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
