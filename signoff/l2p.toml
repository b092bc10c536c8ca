include = "signoff/l2p.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_256x34"
model = ["sim/models/fakeram7_256x34.v", "sim/models/single_port_ram.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.v", "sim/models/single_port_ram.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v", "sim/models/single_port_ram.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v", "sim/models/two_port_regfile.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.v", "sim/models/two_port_regfile.v"]
