include = "signoff/l2p.limits.toml"
# The patched copy that make writes from the change in eco/, with its RTL, bench, specification and model.
design = "$eco/design.json"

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

# PORTS OUTSIDE THE LOCKED BUDGETS
# The south-edge ports share the segment stream's 455 ps, since they come from the same clocked controller logic.
[[timing.port]]
name = "clk"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Shift mode keeps the functional budgets on the functional ports and gives the scan ports 2 ns of the 5 ns cycle.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rel_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "seg_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The base's build folder and the change's, others given with -D build=FOLDER and -D eco=FOLDER.
[vars]
build = "build/flow"
eco = "build/eco"

# The patched copy's synthesis, and the base's routed database after the metal-only stage.
[files]
synth = "$eco/synth/l2p.v"
def = "$eco/results/final.def"
gds = "$eco/results/l2p.gds"

# UNREAD INPUTS
# No inbound segment type carries a field in bits 111:106, a line address names its line with bits 8:3 zero, and
# every beat is a whole packet, so these inputs are ignored as the specification states.
[[allow]]
what = "unread_input"
names = ["seg_in_tdata[111]", "seg_in_tdata[110]", "seg_in_tdata[109]", "seg_in_tdata[108]", "seg_in_tdata[107]",
         "seg_in_tdata[106]", "seg_in_tdata[72]", "seg_in_tdata[71]", "seg_in_tdata[70]", "seg_in_tdata[69]",
         "seg_in_tdata[68]", "seg_in_tdata[67]", "seg_in_tlast"]
reason = "fields that no inbound packet type uses, and the ignored tlast of one-beat packets"

[[mode]]
name = "func"
sdc = ["constraints/l2p_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2p_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and are stitched into chains after global placement"

# Bumps on a 40 um grid for each rail, VSS offset by half a pitch, each a 16 um pad of points on the M9 straps.
# The lists are written by flow/ir_early.tcl into build/flow/reports/power_sources.toml and copied here.
[power]
sources.VDD = [["M9", 27.360, 13.000], ["M9", 27.360, 15.000], ["M9", 27.360, 17.000], ["M9", 27.360, 19.000], ["M9", 27.360, 21.000], ["M9", 27.360, 23.000], ["M9", 27.360, 25.000], ["M9", 27.360, 27.000], ["M9", 17.360, 13.000], ["M9", 17.360, 15.000], ["M9", 17.360, 17.000], ["M9", 17.360, 19.000], ["M9", 17.360, 21.000], ["M9", 17.360, 23.000], ["M9", 17.360, 25.000], ["M9", 17.360, 27.000], ["M9", 27.360, 53.000], ["M9", 27.360, 55.000], ["M9", 27.360, 57.000], ["M9", 27.360, 59.000], ["M9", 27.360, 61.000], ["M9", 27.360, 63.000], ["M9", 27.360, 65.000], ["M9", 27.360, 67.000], ["M9", 17.360, 53.000], ["M9", 17.360, 55.000], ["M9", 17.360, 57.000], ["M9", 17.360, 59.000], ["M9", 17.360, 61.000], ["M9", 17.360, 63.000], ["M9", 17.360, 65.000], ["M9", 17.360, 67.000], ["M9", 27.360, 93.000], ["M9", 27.360, 95.000], ["M9", 27.360, 97.000], ["M9", 27.360, 99.000], ["M9", 27.360, 101.000], ["M9", 27.360, 103.000], ["M9", 27.360, 105.000], ["M9", 27.360, 107.000], ["M9", 17.360, 93.000], ["M9", 17.360, 95.000], ["M9", 17.360, 97.000], ["M9", 17.360, 99.000], ["M9", 17.360, 101.000], ["M9", 17.360, 103.000], ["M9", 17.360, 105.000], ["M9", 17.360, 107.000], ["M9", 27.360, 133.000], ["M9", 27.360, 135.000], ["M9", 27.360, 137.000], ["M9", 27.360, 139.000], ["M9", 27.360, 141.000], ["M9", 27.360, 143.000], ["M9", 27.360, 145.000], ["M9", 27.360, 147.000], ["M9", 17.360, 133.000], ["M9", 17.360, 135.000], ["M9", 17.360, 137.000], ["M9", 17.360, 139.000], ["M9", 17.360, 141.000], ["M9", 17.360, 143.000], ["M9", 17.360, 145.000], ["M9", 17.360, 147.000], ["M9", 27.360, 173.000], ["M9", 27.360, 175.000], ["M9", 27.360, 177.000], ["M9", 27.360, 179.000], ["M9", 27.360, 181.000], ["M9", 27.360, 183.000], ["M9", 27.360, 185.000], ["M9", 27.360, 187.000], ["M9", 17.360, 173.000], ["M9", 17.360, 175.000], ["M9", 17.360, 177.000], ["M9", 17.360, 179.000], ["M9", 17.360, 181.000], ["M9", 17.360, 183.000], ["M9", 17.360, 185.000], ["M9", 17.360, 187.000], ["M9", 27.360, 213.000], ["M9", 27.360, 215.000], ["M9", 27.360, 217.000], ["M9", 27.360, 219.000], ["M9", 27.360, 221.000], ["M9", 27.360, 223.000], ["M9", 27.360, 225.000], ["M9", 27.360, 227.000], ["M9", 17.360, 213.000], ["M9", 17.360, 215.000], ["M9", 17.360, 217.000], ["M9", 17.360, 219.000], ["M9", 17.360, 221.000], ["M9", 17.360, 223.000], ["M9", 17.360, 225.000], ["M9", 17.360, 227.000], ["M9", 67.360, 13.000], ["M9", 67.360, 15.000], ["M9", 67.360, 17.000], ["M9", 67.360, 19.000], ["M9", 67.360, 21.000], ["M9", 67.360, 23.000], ["M9", 67.360, 25.000], ["M9", 67.360, 27.000], ["M9", 57.360, 13.000], ["M9", 57.360, 15.000], ["M9", 57.360, 17.000], ["M9", 57.360, 19.000], ["M9", 57.360, 21.000], ["M9", 57.360, 23.000], ["M9", 57.360, 25.000], ["M9", 57.360, 27.000], ["M9", 67.360, 53.000], ["M9", 67.360, 55.000], ["M9", 67.360, 57.000], ["M9", 67.360, 59.000], ["M9", 67.360, 61.000], ["M9", 67.360, 63.000], ["M9", 67.360, 65.000], ["M9", 67.360, 67.000], ["M9", 57.360, 53.000], ["M9", 57.360, 55.000], ["M9", 57.360, 57.000], ["M9", 57.360, 59.000], ["M9", 57.360, 61.000], ["M9", 57.360, 63.000], ["M9", 57.360, 65.000], ["M9", 57.360, 67.000], ["M9", 67.360, 93.000], ["M9", 67.360, 95.000], ["M9", 67.360, 97.000], ["M9", 67.360, 99.000], ["M9", 67.360, 101.000], ["M9", 67.360, 103.000], ["M9", 67.360, 105.000], ["M9", 67.360, 107.000], ["M9", 57.360, 93.000], ["M9", 57.360, 95.000], ["M9", 57.360, 97.000], ["M9", 57.360, 99.000], ["M9", 57.360, 101.000], ["M9", 57.360, 103.000], ["M9", 57.360, 105.000], ["M9", 57.360, 107.000], ["M9", 67.360, 133.000], ["M9", 67.360, 135.000], ["M9", 67.360, 137.000], ["M9", 67.360, 139.000], ["M9", 67.360, 141.000], ["M9", 67.360, 143.000], ["M9", 67.360, 145.000], ["M9", 67.360, 147.000], ["M9", 57.360, 133.000], ["M9", 57.360, 135.000], ["M9", 57.360, 137.000], ["M9", 57.360, 139.000], ["M9", 57.360, 141.000], ["M9", 57.360, 143.000], ["M9", 57.360, 145.000], ["M9", 57.360, 147.000], ["M9", 67.360, 173.000], ["M9", 67.360, 175.000], ["M9", 67.360, 177.000], ["M9", 67.360, 179.000], ["M9", 67.360, 181.000], ["M9", 67.360, 183.000], ["M9", 67.360, 185.000], ["M9", 67.360, 187.000], ["M9", 57.360, 173.000], ["M9", 57.360, 175.000], ["M9", 57.360, 177.000], ["M9", 57.360, 179.000], ["M9", 57.360, 181.000], ["M9", 57.360, 183.000], ["M9", 57.360, 185.000], ["M9", 57.360, 187.000], ["M9", 67.360, 213.000], ["M9", 67.360, 215.000], ["M9", 67.360, 217.000], ["M9", 67.360, 219.000], ["M9", 67.360, 221.000], ["M9", 67.360, 223.000], ["M9", 67.360, 225.000], ["M9", 67.360, 227.000], ["M9", 57.360, 213.000], ["M9", 57.360, 215.000], ["M9", 57.360, 217.000], ["M9", 57.360, 219.000], ["M9", 57.360, 221.000], ["M9", 57.360, 223.000], ["M9", 57.360, 225.000], ["M9", 57.360, 227.000], ["M9", 107.360, 13.000], ["M9", 107.360, 15.000], ["M9", 107.360, 17.000], ["M9", 107.360, 19.000], ["M9", 107.360, 21.000], ["M9", 107.360, 23.000], ["M9", 107.360, 25.000], ["M9", 107.360, 27.000], ["M9", 97.360, 13.000], ["M9", 97.360, 15.000], ["M9", 97.360, 17.000], ["M9", 97.360, 19.000], ["M9", 97.360, 21.000], ["M9", 97.360, 23.000], ["M9", 97.360, 25.000], ["M9", 97.360, 27.000], ["M9", 107.360, 53.000], ["M9", 107.360, 55.000], ["M9", 107.360, 57.000], ["M9", 107.360, 59.000], ["M9", 107.360, 61.000], ["M9", 107.360, 63.000], ["M9", 107.360, 65.000], ["M9", 107.360, 67.000], ["M9", 97.360, 53.000], ["M9", 97.360, 55.000], ["M9", 97.360, 57.000], ["M9", 97.360, 59.000], ["M9", 97.360, 61.000], ["M9", 97.360, 63.000], ["M9", 97.360, 65.000], ["M9", 97.360, 67.000], ["M9", 107.360, 93.000], ["M9", 107.360, 95.000], ["M9", 107.360, 97.000], ["M9", 107.360, 99.000], ["M9", 107.360, 101.000], ["M9", 107.360, 103.000], ["M9", 107.360, 105.000], ["M9", 107.360, 107.000], ["M9", 97.360, 93.000], ["M9", 97.360, 95.000], ["M9", 97.360, 97.000], ["M9", 97.360, 99.000], ["M9", 97.360, 101.000], ["M9", 97.360, 103.000], ["M9", 97.360, 105.000], ["M9", 97.360, 107.000], ["M9", 107.360, 133.000], ["M9", 107.360, 135.000], ["M9", 107.360, 137.000], ["M9", 107.360, 139.000], ["M9", 107.360, 141.000], ["M9", 107.360, 143.000], ["M9", 107.360, 145.000], ["M9", 107.360, 147.000], ["M9", 97.360, 133.000], ["M9", 97.360, 135.000], ["M9", 97.360, 137.000], ["M9", 97.360, 139.000], ["M9", 97.360, 141.000], ["M9", 97.360, 143.000], ["M9", 97.360, 145.000], ["M9", 97.360, 147.000], ["M9", 107.360, 173.000], ["M9", 107.360, 175.000], ["M9", 107.360, 177.000], ["M9", 107.360, 179.000], ["M9", 107.360, 181.000], ["M9", 107.360, 183.000], ["M9", 107.360, 185.000], ["M9", 107.360, 187.000], ["M9", 97.360, 173.000], ["M9", 97.360, 175.000], ["M9", 97.360, 177.000], ["M9", 97.360, 179.000], ["M9", 97.360, 181.000], ["M9", 97.360, 183.000], ["M9", 97.360, 185.000], ["M9", 97.360, 187.000], ["M9", 107.360, 213.000], ["M9", 107.360, 215.000], ["M9", 107.360, 217.000], ["M9", 107.360, 219.000], ["M9", 107.360, 221.000], ["M9", 107.360, 223.000], ["M9", 107.360, 225.000], ["M9", 107.360, 227.000], ["M9", 97.360, 213.000], ["M9", 97.360, 215.000], ["M9", 97.360, 217.000], ["M9", 97.360, 219.000], ["M9", 97.360, 221.000], ["M9", 97.360, 223.000], ["M9", 97.360, 225.000], ["M9", 97.360, 227.000], ["M9", 147.360, 13.000], ["M9", 147.360, 15.000], ["M9", 147.360, 17.000], ["M9", 147.360, 19.000], ["M9", 147.360, 21.000], ["M9", 147.360, 23.000], ["M9", 147.360, 25.000], ["M9", 147.360, 27.000], ["M9", 137.360, 13.000], ["M9", 137.360, 15.000], ["M9", 137.360, 17.000], ["M9", 137.360, 19.000], ["M9", 137.360, 21.000], ["M9", 137.360, 23.000], ["M9", 137.360, 25.000], ["M9", 137.360, 27.000], ["M9", 147.360, 53.000], ["M9", 147.360, 55.000], ["M9", 147.360, 57.000], ["M9", 147.360, 59.000], ["M9", 147.360, 61.000], ["M9", 147.360, 63.000], ["M9", 147.360, 65.000], ["M9", 147.360, 67.000], ["M9", 137.360, 53.000], ["M9", 137.360, 55.000], ["M9", 137.360, 57.000], ["M9", 137.360, 59.000], ["M9", 137.360, 61.000], ["M9", 137.360, 63.000], ["M9", 137.360, 65.000], ["M9", 137.360, 67.000], ["M9", 147.360, 93.000], ["M9", 147.360, 95.000], ["M9", 147.360, 97.000], ["M9", 147.360, 99.000], ["M9", 147.360, 101.000], ["M9", 147.360, 103.000], ["M9", 147.360, 105.000], ["M9", 147.360, 107.000], ["M9", 137.360, 93.000], ["M9", 137.360, 95.000], ["M9", 137.360, 97.000], ["M9", 137.360, 99.000], ["M9", 137.360, 101.000], ["M9", 137.360, 103.000], ["M9", 137.360, 105.000], ["M9", 137.360, 107.000], ["M9", 147.360, 133.000], ["M9", 147.360, 135.000], ["M9", 147.360, 137.000], ["M9", 147.360, 139.000], ["M9", 147.360, 141.000], ["M9", 147.360, 143.000], ["M9", 147.360, 145.000], ["M9", 147.360, 147.000], ["M9", 137.360, 133.000], ["M9", 137.360, 135.000], ["M9", 137.360, 137.000], ["M9", 137.360, 139.000], ["M9", 137.360, 141.000], ["M9", 137.360, 143.000], ["M9", 137.360, 145.000], ["M9", 137.360, 147.000], ["M9", 147.360, 173.000], ["M9", 147.360, 175.000], ["M9", 147.360, 177.000], ["M9", 147.360, 179.000], ["M9", 147.360, 181.000], ["M9", 147.360, 183.000], ["M9", 147.360, 185.000], ["M9", 147.360, 187.000], ["M9", 137.360, 173.000], ["M9", 137.360, 175.000], ["M9", 137.360, 177.000], ["M9", 137.360, 179.000], ["M9", 137.360, 181.000], ["M9", 137.360, 183.000], ["M9", 137.360, 185.000], ["M9", 137.360, 187.000], ["M9", 147.360, 213.000], ["M9", 147.360, 215.000], ["M9", 147.360, 217.000], ["M9", 147.360, 219.000], ["M9", 147.360, 221.000], ["M9", 147.360, 223.000], ["M9", 147.360, 225.000], ["M9", 147.360, 227.000], ["M9", 137.360, 213.000], ["M9", 137.360, 215.000], ["M9", 137.360, 217.000], ["M9", 137.360, 219.000], ["M9", 137.360, 221.000], ["M9", 137.360, 223.000], ["M9", 137.360, 225.000], ["M9", 137.360, 227.000], ["M9", 187.360, 13.000], ["M9", 187.360, 15.000], ["M9", 187.360, 17.000], ["M9", 187.360, 19.000], ["M9", 187.360, 21.000], ["M9", 187.360, 23.000], ["M9", 187.360, 25.000], ["M9", 187.360, 27.000], ["M9", 177.360, 13.000], ["M9", 177.360, 15.000], ["M9", 177.360, 17.000], ["M9", 177.360, 19.000], ["M9", 177.360, 21.000], ["M9", 177.360, 23.000], ["M9", 177.360, 25.000], ["M9", 177.360, 27.000], ["M9", 187.360, 53.000], ["M9", 187.360, 55.000], ["M9", 187.360, 57.000], ["M9", 187.360, 59.000], ["M9", 187.360, 61.000], ["M9", 187.360, 63.000], ["M9", 187.360, 65.000], ["M9", 187.360, 67.000], ["M9", 177.360, 53.000], ["M9", 177.360, 55.000], ["M9", 177.360, 57.000], ["M9", 177.360, 59.000], ["M9", 177.360, 61.000], ["M9", 177.360, 63.000], ["M9", 177.360, 65.000], ["M9", 177.360, 67.000], ["M9", 187.360, 93.000], ["M9", 187.360, 95.000], ["M9", 187.360, 97.000], ["M9", 187.360, 99.000], ["M9", 187.360, 101.000], ["M9", 187.360, 103.000], ["M9", 187.360, 105.000], ["M9", 187.360, 107.000], ["M9", 177.360, 93.000], ["M9", 177.360, 95.000], ["M9", 177.360, 97.000], ["M9", 177.360, 99.000], ["M9", 177.360, 101.000], ["M9", 177.360, 103.000], ["M9", 177.360, 105.000], ["M9", 177.360, 107.000], ["M9", 187.360, 133.000], ["M9", 187.360, 135.000], ["M9", 187.360, 137.000], ["M9", 187.360, 139.000], ["M9", 187.360, 141.000], ["M9", 187.360, 143.000], ["M9", 187.360, 145.000], ["M9", 187.360, 147.000], ["M9", 177.360, 133.000], ["M9", 177.360, 135.000], ["M9", 177.360, 137.000], ["M9", 177.360, 139.000], ["M9", 177.360, 141.000], ["M9", 177.360, 143.000], ["M9", 177.360, 145.000], ["M9", 177.360, 147.000], ["M9", 187.360, 173.000], ["M9", 187.360, 175.000], ["M9", 187.360, 177.000], ["M9", 187.360, 179.000], ["M9", 187.360, 181.000], ["M9", 187.360, 183.000], ["M9", 187.360, 185.000], ["M9", 187.360, 187.000], ["M9", 177.360, 173.000], ["M9", 177.360, 175.000], ["M9", 177.360, 177.000], ["M9", 177.360, 179.000], ["M9", 177.360, 181.000], ["M9", 177.360, 183.000], ["M9", 177.360, 185.000], ["M9", 177.360, 187.000], ["M9", 187.360, 213.000], ["M9", 187.360, 215.000], ["M9", 187.360, 217.000], ["M9", 187.360, 219.000], ["M9", 187.360, 221.000], ["M9", 187.360, 223.000], ["M9", 187.360, 225.000], ["M9", 187.360, 227.000], ["M9", 177.360, 213.000], ["M9", 177.360, 215.000], ["M9", 177.360, 217.000], ["M9", 177.360, 219.000], ["M9", 177.360, 221.000], ["M9", 177.360, 223.000], ["M9", 177.360, 225.000], ["M9", 177.360, 227.000], ["M9", 227.360, 13.000], ["M9", 227.360, 15.000], ["M9", 227.360, 17.000], ["M9", 227.360, 19.000], ["M9", 227.360, 21.000], ["M9", 227.360, 23.000], ["M9", 227.360, 25.000], ["M9", 227.360, 27.000], ["M9", 217.360, 13.000], ["M9", 217.360, 15.000], ["M9", 217.360, 17.000], ["M9", 217.360, 19.000], ["M9", 217.360, 21.000], ["M9", 217.360, 23.000], ["M9", 217.360, 25.000], ["M9", 217.360, 27.000], ["M9", 227.360, 53.000], ["M9", 227.360, 55.000], ["M9", 227.360, 57.000], ["M9", 227.360, 59.000], ["M9", 227.360, 61.000], ["M9", 227.360, 63.000], ["M9", 227.360, 65.000], ["M9", 227.360, 67.000], ["M9", 217.360, 53.000], ["M9", 217.360, 55.000], ["M9", 217.360, 57.000], ["M9", 217.360, 59.000], ["M9", 217.360, 61.000], ["M9", 217.360, 63.000], ["M9", 217.360, 65.000], ["M9", 217.360, 67.000], ["M9", 227.360, 93.000], ["M9", 227.360, 95.000], ["M9", 227.360, 97.000], ["M9", 227.360, 99.000], ["M9", 227.360, 101.000], ["M9", 227.360, 103.000], ["M9", 227.360, 105.000], ["M9", 227.360, 107.000], ["M9", 217.360, 93.000], ["M9", 217.360, 95.000], ["M9", 217.360, 97.000], ["M9", 217.360, 99.000], ["M9", 217.360, 101.000], ["M9", 217.360, 103.000], ["M9", 217.360, 105.000], ["M9", 217.360, 107.000], ["M9", 227.360, 133.000], ["M9", 227.360, 135.000], ["M9", 227.360, 137.000], ["M9", 227.360, 139.000], ["M9", 227.360, 141.000], ["M9", 227.360, 143.000], ["M9", 227.360, 145.000], ["M9", 227.360, 147.000], ["M9", 217.360, 133.000], ["M9", 217.360, 135.000], ["M9", 217.360, 137.000], ["M9", 217.360, 139.000], ["M9", 217.360, 141.000], ["M9", 217.360, 143.000], ["M9", 217.360, 145.000], ["M9", 217.360, 147.000], ["M9", 227.360, 173.000], ["M9", 227.360, 175.000], ["M9", 227.360, 177.000], ["M9", 227.360, 179.000], ["M9", 227.360, 181.000], ["M9", 227.360, 183.000], ["M9", 227.360, 185.000], ["M9", 227.360, 187.000], ["M9", 217.360, 173.000], ["M9", 217.360, 175.000], ["M9", 217.360, 177.000], ["M9", 217.360, 179.000], ["M9", 217.360, 181.000], ["M9", 217.360, 183.000], ["M9", 217.360, 185.000], ["M9", 217.360, 187.000], ["M9", 227.360, 213.000], ["M9", 227.360, 215.000], ["M9", 227.360, 217.000], ["M9", 227.360, 219.000], ["M9", 227.360, 221.000], ["M9", 227.360, 223.000], ["M9", 227.360, 225.000], ["M9", 227.360, 227.000], ["M9", 217.360, 213.000], ["M9", 217.360, 215.000], ["M9", 217.360, 217.000], ["M9", 217.360, 219.000], ["M9", 217.360, 221.000], ["M9", 217.360, 223.000], ["M9", 217.360, 225.000], ["M9", 217.360, 227.000]]
sources.VSS = [["M9", 4.160, 3.000], ["M9", 4.160, 5.000], ["M9", 4.160, 7.000], ["M9", 4.160, 33.000], ["M9", 4.160, 35.000], ["M9", 4.160, 37.000], ["M9", 4.160, 39.000], ["M9", 4.160, 41.000], ["M9", 4.160, 43.000], ["M9", 4.160, 45.000], ["M9", 4.160, 47.000], ["M9", 4.160, 73.000], ["M9", 4.160, 75.000], ["M9", 4.160, 77.000], ["M9", 4.160, 79.000], ["M9", 4.160, 81.000], ["M9", 4.160, 83.000], ["M9", 4.160, 85.000], ["M9", 4.160, 87.000], ["M9", 4.160, 113.000], ["M9", 4.160, 115.000], ["M9", 4.160, 117.000], ["M9", 4.160, 119.000], ["M9", 4.160, 121.000], ["M9", 4.160, 123.000], ["M9", 4.160, 125.000], ["M9", 4.160, 127.000], ["M9", 4.160, 153.000], ["M9", 4.160, 155.000], ["M9", 4.160, 157.000], ["M9", 4.160, 159.000], ["M9", 4.160, 161.000], ["M9", 4.160, 163.000], ["M9", 4.160, 165.000], ["M9", 4.160, 167.000], ["M9", 4.160, 193.000], ["M9", 4.160, 195.000], ["M9", 4.160, 197.000], ["M9", 4.160, 199.000], ["M9", 4.160, 201.000], ["M9", 4.160, 203.000], ["M9", 4.160, 205.000], ["M9", 4.160, 207.000], ["M9", 4.160, 233.000], ["M9", 4.160, 235.000], ["M9", 4.160, 237.000], ["M9", 4.160, 239.000], ["M9", 4.160, 241.000], ["M9", 4.160, 243.000], ["M9", 44.160, 3.000], ["M9", 44.160, 5.000], ["M9", 44.160, 7.000], ["M9", 34.160, 3.000], ["M9", 34.160, 5.000], ["M9", 34.160, 7.000], ["M9", 44.160, 33.000], ["M9", 44.160, 35.000], ["M9", 44.160, 37.000], ["M9", 44.160, 39.000], ["M9", 44.160, 41.000], ["M9", 44.160, 43.000], ["M9", 44.160, 45.000], ["M9", 44.160, 47.000], ["M9", 34.160, 33.000], ["M9", 34.160, 35.000], ["M9", 34.160, 37.000], ["M9", 34.160, 39.000], ["M9", 34.160, 41.000], ["M9", 34.160, 43.000], ["M9", 34.160, 45.000], ["M9", 34.160, 47.000], ["M9", 44.160, 73.000], ["M9", 44.160, 75.000], ["M9", 44.160, 77.000], ["M9", 44.160, 79.000], ["M9", 44.160, 81.000], ["M9", 44.160, 83.000], ["M9", 44.160, 85.000], ["M9", 44.160, 87.000], ["M9", 34.160, 73.000], ["M9", 34.160, 75.000], ["M9", 34.160, 77.000], ["M9", 34.160, 79.000], ["M9", 34.160, 81.000], ["M9", 34.160, 83.000], ["M9", 34.160, 85.000], ["M9", 34.160, 87.000], ["M9", 44.160, 113.000], ["M9", 44.160, 115.000], ["M9", 44.160, 117.000], ["M9", 44.160, 119.000], ["M9", 44.160, 121.000], ["M9", 44.160, 123.000], ["M9", 44.160, 125.000], ["M9", 44.160, 127.000], ["M9", 34.160, 113.000], ["M9", 34.160, 115.000], ["M9", 34.160, 117.000], ["M9", 34.160, 119.000], ["M9", 34.160, 121.000], ["M9", 34.160, 123.000], ["M9", 34.160, 125.000], ["M9", 34.160, 127.000], ["M9", 44.160, 153.000], ["M9", 44.160, 155.000], ["M9", 44.160, 157.000], ["M9", 44.160, 159.000], ["M9", 44.160, 161.000], ["M9", 44.160, 163.000], ["M9", 44.160, 165.000], ["M9", 44.160, 167.000], ["M9", 34.160, 153.000], ["M9", 34.160, 155.000], ["M9", 34.160, 157.000], ["M9", 34.160, 159.000], ["M9", 34.160, 161.000], ["M9", 34.160, 163.000], ["M9", 34.160, 165.000], ["M9", 34.160, 167.000], ["M9", 44.160, 193.000], ["M9", 44.160, 195.000], ["M9", 44.160, 197.000], ["M9", 44.160, 199.000], ["M9", 44.160, 201.000], ["M9", 44.160, 203.000], ["M9", 44.160, 205.000], ["M9", 44.160, 207.000], ["M9", 34.160, 193.000], ["M9", 34.160, 195.000], ["M9", 34.160, 197.000], ["M9", 34.160, 199.000], ["M9", 34.160, 201.000], ["M9", 34.160, 203.000], ["M9", 34.160, 205.000], ["M9", 34.160, 207.000], ["M9", 44.160, 233.000], ["M9", 44.160, 235.000], ["M9", 44.160, 237.000], ["M9", 44.160, 239.000], ["M9", 44.160, 241.000], ["M9", 44.160, 243.000], ["M9", 34.160, 233.000], ["M9", 34.160, 235.000], ["M9", 34.160, 237.000], ["M9", 34.160, 239.000], ["M9", 34.160, 241.000], ["M9", 34.160, 243.000], ["M9", 84.160, 3.000], ["M9", 84.160, 5.000], ["M9", 84.160, 7.000], ["M9", 74.160, 3.000], ["M9", 74.160, 5.000], ["M9", 74.160, 7.000], ["M9", 84.160, 33.000], ["M9", 84.160, 35.000], ["M9", 84.160, 37.000], ["M9", 84.160, 39.000], ["M9", 84.160, 41.000], ["M9", 84.160, 43.000], ["M9", 84.160, 45.000], ["M9", 84.160, 47.000], ["M9", 74.160, 33.000], ["M9", 74.160, 35.000], ["M9", 74.160, 37.000], ["M9", 74.160, 39.000], ["M9", 74.160, 41.000], ["M9", 74.160, 43.000], ["M9", 74.160, 45.000], ["M9", 74.160, 47.000], ["M9", 84.160, 73.000], ["M9", 84.160, 75.000], ["M9", 84.160, 77.000], ["M9", 84.160, 79.000], ["M9", 84.160, 81.000], ["M9", 84.160, 83.000], ["M9", 84.160, 85.000], ["M9", 84.160, 87.000], ["M9", 74.160, 73.000], ["M9", 74.160, 75.000], ["M9", 74.160, 77.000], ["M9", 74.160, 79.000], ["M9", 74.160, 81.000], ["M9", 74.160, 83.000], ["M9", 74.160, 85.000], ["M9", 74.160, 87.000], ["M9", 84.160, 113.000], ["M9", 84.160, 115.000], ["M9", 84.160, 117.000], ["M9", 84.160, 119.000], ["M9", 84.160, 121.000], ["M9", 84.160, 123.000], ["M9", 84.160, 125.000], ["M9", 84.160, 127.000], ["M9", 74.160, 113.000], ["M9", 74.160, 115.000], ["M9", 74.160, 117.000], ["M9", 74.160, 119.000], ["M9", 74.160, 121.000], ["M9", 74.160, 123.000], ["M9", 74.160, 125.000], ["M9", 74.160, 127.000], ["M9", 84.160, 153.000], ["M9", 84.160, 155.000], ["M9", 84.160, 157.000], ["M9", 84.160, 159.000], ["M9", 84.160, 161.000], ["M9", 84.160, 163.000], ["M9", 84.160, 165.000], ["M9", 84.160, 167.000], ["M9", 74.160, 153.000], ["M9", 74.160, 155.000], ["M9", 74.160, 157.000], ["M9", 74.160, 159.000], ["M9", 74.160, 161.000], ["M9", 74.160, 163.000], ["M9", 74.160, 165.000], ["M9", 74.160, 167.000], ["M9", 84.160, 193.000], ["M9", 84.160, 195.000], ["M9", 84.160, 197.000], ["M9", 84.160, 199.000], ["M9", 84.160, 201.000], ["M9", 84.160, 203.000], ["M9", 84.160, 205.000], ["M9", 84.160, 207.000], ["M9", 74.160, 193.000], ["M9", 74.160, 195.000], ["M9", 74.160, 197.000], ["M9", 74.160, 199.000], ["M9", 74.160, 201.000], ["M9", 74.160, 203.000], ["M9", 74.160, 205.000], ["M9", 74.160, 207.000], ["M9", 84.160, 233.000], ["M9", 84.160, 235.000], ["M9", 84.160, 237.000], ["M9", 84.160, 239.000], ["M9", 84.160, 241.000], ["M9", 84.160, 243.000], ["M9", 74.160, 233.000], ["M9", 74.160, 235.000], ["M9", 74.160, 237.000], ["M9", 74.160, 239.000], ["M9", 74.160, 241.000], ["M9", 74.160, 243.000], ["M9", 124.160, 3.000], ["M9", 124.160, 5.000], ["M9", 124.160, 7.000], ["M9", 114.160, 3.000], ["M9", 114.160, 5.000], ["M9", 114.160, 7.000], ["M9", 124.160, 33.000], ["M9", 124.160, 35.000], ["M9", 124.160, 37.000], ["M9", 124.160, 39.000], ["M9", 124.160, 41.000], ["M9", 124.160, 43.000], ["M9", 124.160, 45.000], ["M9", 124.160, 47.000], ["M9", 114.160, 33.000], ["M9", 114.160, 35.000], ["M9", 114.160, 37.000], ["M9", 114.160, 39.000], ["M9", 114.160, 41.000], ["M9", 114.160, 43.000], ["M9", 114.160, 45.000], ["M9", 114.160, 47.000], ["M9", 124.160, 73.000], ["M9", 124.160, 75.000], ["M9", 124.160, 77.000], ["M9", 124.160, 79.000], ["M9", 124.160, 81.000], ["M9", 124.160, 83.000], ["M9", 124.160, 85.000], ["M9", 124.160, 87.000], ["M9", 114.160, 73.000], ["M9", 114.160, 75.000], ["M9", 114.160, 77.000], ["M9", 114.160, 79.000], ["M9", 114.160, 81.000], ["M9", 114.160, 83.000], ["M9", 114.160, 85.000], ["M9", 114.160, 87.000], ["M9", 124.160, 113.000], ["M9", 124.160, 115.000], ["M9", 124.160, 117.000], ["M9", 124.160, 119.000], ["M9", 124.160, 121.000], ["M9", 124.160, 123.000], ["M9", 124.160, 125.000], ["M9", 124.160, 127.000], ["M9", 114.160, 113.000], ["M9", 114.160, 115.000], ["M9", 114.160, 117.000], ["M9", 114.160, 119.000], ["M9", 114.160, 121.000], ["M9", 114.160, 123.000], ["M9", 114.160, 125.000], ["M9", 114.160, 127.000], ["M9", 124.160, 153.000], ["M9", 124.160, 155.000], ["M9", 124.160, 157.000], ["M9", 124.160, 159.000], ["M9", 124.160, 161.000], ["M9", 124.160, 163.000], ["M9", 124.160, 165.000], ["M9", 124.160, 167.000], ["M9", 114.160, 153.000], ["M9", 114.160, 155.000], ["M9", 114.160, 157.000], ["M9", 114.160, 159.000], ["M9", 114.160, 161.000], ["M9", 114.160, 163.000], ["M9", 114.160, 165.000], ["M9", 114.160, 167.000], ["M9", 124.160, 193.000], ["M9", 124.160, 195.000], ["M9", 124.160, 197.000], ["M9", 124.160, 199.000], ["M9", 124.160, 201.000], ["M9", 124.160, 203.000], ["M9", 124.160, 205.000], ["M9", 124.160, 207.000], ["M9", 114.160, 193.000], ["M9", 114.160, 195.000], ["M9", 114.160, 197.000], ["M9", 114.160, 199.000], ["M9", 114.160, 201.000], ["M9", 114.160, 203.000], ["M9", 114.160, 205.000], ["M9", 114.160, 207.000], ["M9", 124.160, 233.000], ["M9", 124.160, 235.000], ["M9", 124.160, 237.000], ["M9", 124.160, 239.000], ["M9", 124.160, 241.000], ["M9", 124.160, 243.000], ["M9", 114.160, 233.000], ["M9", 114.160, 235.000], ["M9", 114.160, 237.000], ["M9", 114.160, 239.000], ["M9", 114.160, 241.000], ["M9", 114.160, 243.000], ["M9", 164.160, 3.000], ["M9", 164.160, 5.000], ["M9", 164.160, 7.000], ["M9", 154.160, 3.000], ["M9", 154.160, 5.000], ["M9", 154.160, 7.000], ["M9", 164.160, 33.000], ["M9", 164.160, 35.000], ["M9", 164.160, 37.000], ["M9", 164.160, 39.000], ["M9", 164.160, 41.000], ["M9", 164.160, 43.000], ["M9", 164.160, 45.000], ["M9", 164.160, 47.000], ["M9", 154.160, 33.000], ["M9", 154.160, 35.000], ["M9", 154.160, 37.000], ["M9", 154.160, 39.000], ["M9", 154.160, 41.000], ["M9", 154.160, 43.000], ["M9", 154.160, 45.000], ["M9", 154.160, 47.000], ["M9", 164.160, 73.000], ["M9", 164.160, 75.000], ["M9", 164.160, 77.000], ["M9", 164.160, 79.000], ["M9", 164.160, 81.000], ["M9", 164.160, 83.000], ["M9", 164.160, 85.000], ["M9", 164.160, 87.000], ["M9", 154.160, 73.000], ["M9", 154.160, 75.000], ["M9", 154.160, 77.000], ["M9", 154.160, 79.000], ["M9", 154.160, 81.000], ["M9", 154.160, 83.000], ["M9", 154.160, 85.000], ["M9", 154.160, 87.000], ["M9", 164.160, 113.000], ["M9", 164.160, 115.000], ["M9", 164.160, 117.000], ["M9", 164.160, 119.000], ["M9", 164.160, 121.000], ["M9", 164.160, 123.000], ["M9", 164.160, 125.000], ["M9", 164.160, 127.000], ["M9", 154.160, 113.000], ["M9", 154.160, 115.000], ["M9", 154.160, 117.000], ["M9", 154.160, 119.000], ["M9", 154.160, 121.000], ["M9", 154.160, 123.000], ["M9", 154.160, 125.000], ["M9", 154.160, 127.000], ["M9", 164.160, 153.000], ["M9", 164.160, 155.000], ["M9", 164.160, 157.000], ["M9", 164.160, 159.000], ["M9", 164.160, 161.000], ["M9", 164.160, 163.000], ["M9", 164.160, 165.000], ["M9", 164.160, 167.000], ["M9", 154.160, 153.000], ["M9", 154.160, 155.000], ["M9", 154.160, 157.000], ["M9", 154.160, 159.000], ["M9", 154.160, 161.000], ["M9", 154.160, 163.000], ["M9", 154.160, 165.000], ["M9", 154.160, 167.000], ["M9", 164.160, 193.000], ["M9", 164.160, 195.000], ["M9", 164.160, 197.000], ["M9", 164.160, 199.000], ["M9", 164.160, 201.000], ["M9", 164.160, 203.000], ["M9", 164.160, 205.000], ["M9", 164.160, 207.000], ["M9", 154.160, 193.000], ["M9", 154.160, 195.000], ["M9", 154.160, 197.000], ["M9", 154.160, 199.000], ["M9", 154.160, 201.000], ["M9", 154.160, 203.000], ["M9", 154.160, 205.000], ["M9", 154.160, 207.000], ["M9", 164.160, 233.000], ["M9", 164.160, 235.000], ["M9", 164.160, 237.000], ["M9", 164.160, 239.000], ["M9", 164.160, 241.000], ["M9", 164.160, 243.000], ["M9", 154.160, 233.000], ["M9", 154.160, 235.000], ["M9", 154.160, 237.000], ["M9", 154.160, 239.000], ["M9", 154.160, 241.000], ["M9", 154.160, 243.000], ["M9", 204.160, 3.000], ["M9", 204.160, 5.000], ["M9", 204.160, 7.000], ["M9", 194.160, 3.000], ["M9", 194.160, 5.000], ["M9", 194.160, 7.000], ["M9", 204.160, 33.000], ["M9", 204.160, 35.000], ["M9", 204.160, 37.000], ["M9", 204.160, 39.000], ["M9", 204.160, 41.000], ["M9", 204.160, 43.000], ["M9", 204.160, 45.000], ["M9", 204.160, 47.000], ["M9", 194.160, 33.000], ["M9", 194.160, 35.000], ["M9", 194.160, 37.000], ["M9", 194.160, 39.000], ["M9", 194.160, 41.000], ["M9", 194.160, 43.000], ["M9", 194.160, 45.000], ["M9", 194.160, 47.000], ["M9", 204.160, 73.000], ["M9", 204.160, 75.000], ["M9", 204.160, 77.000], ["M9", 204.160, 79.000], ["M9", 204.160, 81.000], ["M9", 204.160, 83.000], ["M9", 204.160, 85.000], ["M9", 204.160, 87.000], ["M9", 194.160, 73.000], ["M9", 194.160, 75.000], ["M9", 194.160, 77.000], ["M9", 194.160, 79.000], ["M9", 194.160, 81.000], ["M9", 194.160, 83.000], ["M9", 194.160, 85.000], ["M9", 194.160, 87.000], ["M9", 204.160, 113.000], ["M9", 204.160, 115.000], ["M9", 204.160, 117.000], ["M9", 204.160, 119.000], ["M9", 204.160, 121.000], ["M9", 204.160, 123.000], ["M9", 204.160, 125.000], ["M9", 204.160, 127.000], ["M9", 194.160, 113.000], ["M9", 194.160, 115.000], ["M9", 194.160, 117.000], ["M9", 194.160, 119.000], ["M9", 194.160, 121.000], ["M9", 194.160, 123.000], ["M9", 194.160, 125.000], ["M9", 194.160, 127.000], ["M9", 204.160, 153.000], ["M9", 204.160, 155.000], ["M9", 204.160, 157.000], ["M9", 204.160, 159.000], ["M9", 204.160, 161.000], ["M9", 204.160, 163.000], ["M9", 204.160, 165.000], ["M9", 204.160, 167.000], ["M9", 194.160, 153.000], ["M9", 194.160, 155.000], ["M9", 194.160, 157.000], ["M9", 194.160, 159.000], ["M9", 194.160, 161.000], ["M9", 194.160, 163.000], ["M9", 194.160, 165.000], ["M9", 194.160, 167.000], ["M9", 204.160, 193.000], ["M9", 204.160, 195.000], ["M9", 204.160, 197.000], ["M9", 204.160, 199.000], ["M9", 204.160, 201.000], ["M9", 204.160, 203.000], ["M9", 204.160, 205.000], ["M9", 204.160, 207.000], ["M9", 194.160, 193.000], ["M9", 194.160, 195.000], ["M9", 194.160, 197.000], ["M9", 194.160, 199.000], ["M9", 194.160, 201.000], ["M9", 194.160, 203.000], ["M9", 194.160, 205.000], ["M9", 194.160, 207.000], ["M9", 204.160, 233.000], ["M9", 204.160, 235.000], ["M9", 204.160, 237.000], ["M9", 204.160, 239.000], ["M9", 204.160, 241.000], ["M9", 204.160, 243.000], ["M9", 194.160, 233.000], ["M9", 194.160, 235.000], ["M9", 194.160, 237.000], ["M9", 194.160, 239.000], ["M9", 194.160, 241.000], ["M9", 194.160, 243.000], ["M9", 234.160, 3.000], ["M9", 234.160, 5.000], ["M9", 234.160, 7.000], ["M9", 234.160, 33.000], ["M9", 234.160, 35.000], ["M9", 234.160, 37.000], ["M9", 234.160, 39.000], ["M9", 234.160, 41.000], ["M9", 234.160, 43.000], ["M9", 234.160, 45.000], ["M9", 234.160, 47.000], ["M9", 234.160, 73.000], ["M9", 234.160, 75.000], ["M9", 234.160, 77.000], ["M9", 234.160, 79.000], ["M9", 234.160, 81.000], ["M9", 234.160, 83.000], ["M9", 234.160, 85.000], ["M9", 234.160, 87.000], ["M9", 234.160, 113.000], ["M9", 234.160, 115.000], ["M9", 234.160, 117.000], ["M9", 234.160, 119.000], ["M9", 234.160, 121.000], ["M9", 234.160, 123.000], ["M9", 234.160, 125.000], ["M9", 234.160, 127.000], ["M9", 234.160, 153.000], ["M9", 234.160, 155.000], ["M9", 234.160, 157.000], ["M9", 234.160, 159.000], ["M9", 234.160, 161.000], ["M9", 234.160, 163.000], ["M9", 234.160, 165.000], ["M9", 234.160, 167.000], ["M9", 234.160, 193.000], ["M9", 234.160, 195.000], ["M9", 234.160, 197.000], ["M9", 234.160, 199.000], ["M9", 234.160, 201.000], ["M9", 234.160, 203.000], ["M9", 234.160, 205.000], ["M9", 234.160, 207.000], ["M9", 234.160, 233.000], ["M9", 234.160, 235.000], ["M9", 234.160, 237.000], ["M9", 234.160, 239.000], ["M9", 234.160, 241.000], ["M9", 234.160, 243.000]]

# FROZEN BASE
# The change is made in metal alone on the routed base. Cells, their places, fill, the clock tree, pins and the
# outline stay as the base has them, and M8 and M9 with the vias between them are not touched.
[frozen]
start = "$build/results/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a functional change on spare cells, routed on M2 to M7 alone"

# THE CHANGE'S OWN TARGETS
# No cell is added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Every rerouted net is one that the edit changed: 223 on R16, as make eco_route counts them.
[[goal]]
figure = "nets_rerouted"
min = 223
max = 223
