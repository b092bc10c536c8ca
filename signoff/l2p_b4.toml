include = "signoff/l2p_b4.limits.toml"
design = "designs/l2p_b4.json"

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

# The flow's build folder; another is given with -D build=FOLDER.
[vars]
build = "build/l2p_b4"

[files]
synth = "$build/synth/l2p_b4.v"
def = "$build/results/final.def"
gds = "$build/results/l2p_b4.gds"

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
# The lists are written by flow/ir_early.tcl into build/l2p_b4/reports/power_sources.toml and copied here.
[power]
sources.VDD = [["M9", 27.360, 13.000], ["M9", 27.360, 15.000], ["M9", 27.360, 17.000], ["M9", 27.360, 19.000], ["M9", 27.360, 21.000], ["M9", 27.360, 23.000], ["M9", 27.360, 25.000], ["M9", 27.360, 27.000], ["M9", 17.360, 13.000], ["M9", 17.360, 15.000], ["M9", 17.360, 17.000], ["M9", 17.360, 19.000], ["M9", 17.360, 21.000], ["M9", 17.360, 23.000], ["M9", 17.360, 25.000], ["M9", 17.360, 27.000], ["M9", 27.360, 53.000], ["M9", 27.360, 55.000], ["M9", 27.360, 57.000], ["M9", 27.360, 59.000], ["M9", 27.360, 61.000], ["M9", 27.360, 63.000], ["M9", 27.360, 65.000], ["M9", 27.360, 67.000], ["M9", 17.360, 53.000], ["M9", 17.360, 55.000], ["M9", 17.360, 57.000], ["M9", 17.360, 59.000], ["M9", 17.360, 61.000], ["M9", 17.360, 63.000], ["M9", 17.360, 65.000], ["M9", 17.360, 67.000], ["M9", 27.360, 93.000], ["M9", 27.360, 95.000], ["M9", 27.360, 97.000], ["M9", 27.360, 99.000], ["M9", 27.360, 101.000], ["M9", 27.360, 103.000], ["M9", 27.360, 105.000], ["M9", 27.360, 107.000], ["M9", 17.360, 93.000], ["M9", 17.360, 95.000], ["M9", 17.360, 97.000], ["M9", 17.360, 99.000], ["M9", 17.360, 101.000], ["M9", 17.360, 103.000], ["M9", 17.360, 105.000], ["M9", 17.360, 107.000], ["M9", 27.360, 133.000], ["M9", 27.360, 135.000], ["M9", 27.360, 137.000], ["M9", 27.360, 139.000], ["M9", 27.360, 141.000], ["M9", 27.360, 143.000], ["M9", 27.360, 145.000], ["M9", 27.360, 147.000], ["M9", 17.360, 133.000], ["M9", 17.360, 135.000], ["M9", 17.360, 137.000], ["M9", 17.360, 139.000], ["M9", 17.360, 141.000], ["M9", 17.360, 143.000], ["M9", 17.360, 145.000], ["M9", 17.360, 147.000], ["M9", 27.360, 173.000], ["M9", 27.360, 175.000], ["M9", 27.360, 177.000], ["M9", 17.360, 173.000], ["M9", 17.360, 175.000], ["M9", 17.360, 177.000], ["M9", 67.360, 13.000], ["M9", 67.360, 15.000], ["M9", 67.360, 17.000], ["M9", 67.360, 19.000], ["M9", 67.360, 21.000], ["M9", 67.360, 23.000], ["M9", 67.360, 25.000], ["M9", 67.360, 27.000], ["M9", 57.360, 13.000], ["M9", 57.360, 15.000], ["M9", 57.360, 17.000], ["M9", 57.360, 19.000], ["M9", 57.360, 21.000], ["M9", 57.360, 23.000], ["M9", 57.360, 25.000], ["M9", 57.360, 27.000], ["M9", 67.360, 53.000], ["M9", 67.360, 55.000], ["M9", 67.360, 57.000], ["M9", 67.360, 59.000], ["M9", 67.360, 61.000], ["M9", 67.360, 63.000], ["M9", 67.360, 65.000], ["M9", 67.360, 67.000], ["M9", 57.360, 53.000], ["M9", 57.360, 55.000], ["M9", 57.360, 57.000], ["M9", 57.360, 59.000], ["M9", 57.360, 61.000], ["M9", 57.360, 63.000], ["M9", 57.360, 65.000], ["M9", 57.360, 67.000], ["M9", 67.360, 93.000], ["M9", 67.360, 95.000], ["M9", 67.360, 97.000], ["M9", 67.360, 99.000], ["M9", 67.360, 101.000], ["M9", 67.360, 103.000], ["M9", 67.360, 105.000], ["M9", 67.360, 107.000], ["M9", 57.360, 93.000], ["M9", 57.360, 95.000], ["M9", 57.360, 97.000], ["M9", 57.360, 99.000], ["M9", 57.360, 101.000], ["M9", 57.360, 103.000], ["M9", 57.360, 105.000], ["M9", 57.360, 107.000], ["M9", 67.360, 133.000], ["M9", 67.360, 135.000], ["M9", 67.360, 137.000], ["M9", 67.360, 139.000], ["M9", 67.360, 141.000], ["M9", 67.360, 143.000], ["M9", 67.360, 145.000], ["M9", 67.360, 147.000], ["M9", 57.360, 133.000], ["M9", 57.360, 135.000], ["M9", 57.360, 137.000], ["M9", 57.360, 139.000], ["M9", 57.360, 141.000], ["M9", 57.360, 143.000], ["M9", 57.360, 145.000], ["M9", 57.360, 147.000], ["M9", 67.360, 173.000], ["M9", 67.360, 175.000], ["M9", 67.360, 177.000], ["M9", 57.360, 173.000], ["M9", 57.360, 175.000], ["M9", 57.360, 177.000], ["M9", 107.360, 13.000], ["M9", 107.360, 15.000], ["M9", 107.360, 17.000], ["M9", 107.360, 19.000], ["M9", 107.360, 21.000], ["M9", 107.360, 23.000], ["M9", 107.360, 25.000], ["M9", 107.360, 27.000], ["M9", 97.360, 13.000], ["M9", 97.360, 15.000], ["M9", 97.360, 17.000], ["M9", 97.360, 19.000], ["M9", 97.360, 21.000], ["M9", 97.360, 23.000], ["M9", 97.360, 25.000], ["M9", 97.360, 27.000], ["M9", 107.360, 53.000], ["M9", 107.360, 55.000], ["M9", 107.360, 57.000], ["M9", 107.360, 59.000], ["M9", 107.360, 61.000], ["M9", 107.360, 63.000], ["M9", 107.360, 65.000], ["M9", 107.360, 67.000], ["M9", 97.360, 53.000], ["M9", 97.360, 55.000], ["M9", 97.360, 57.000], ["M9", 97.360, 59.000], ["M9", 97.360, 61.000], ["M9", 97.360, 63.000], ["M9", 97.360, 65.000], ["M9", 97.360, 67.000], ["M9", 107.360, 93.000], ["M9", 107.360, 95.000], ["M9", 107.360, 97.000], ["M9", 107.360, 99.000], ["M9", 107.360, 101.000], ["M9", 107.360, 103.000], ["M9", 107.360, 105.000], ["M9", 107.360, 107.000], ["M9", 97.360, 93.000], ["M9", 97.360, 95.000], ["M9", 97.360, 97.000], ["M9", 97.360, 99.000], ["M9", 97.360, 101.000], ["M9", 97.360, 103.000], ["M9", 97.360, 105.000], ["M9", 97.360, 107.000], ["M9", 107.360, 133.000], ["M9", 107.360, 135.000], ["M9", 107.360, 137.000], ["M9", 107.360, 139.000], ["M9", 107.360, 141.000], ["M9", 107.360, 143.000], ["M9", 107.360, 145.000], ["M9", 107.360, 147.000], ["M9", 97.360, 133.000], ["M9", 97.360, 135.000], ["M9", 97.360, 137.000], ["M9", 97.360, 139.000], ["M9", 97.360, 141.000], ["M9", 97.360, 143.000], ["M9", 97.360, 145.000], ["M9", 97.360, 147.000], ["M9", 107.360, 173.000], ["M9", 107.360, 175.000], ["M9", 107.360, 177.000], ["M9", 97.360, 173.000], ["M9", 97.360, 175.000], ["M9", 97.360, 177.000], ["M9", 147.360, 13.000], ["M9", 147.360, 15.000], ["M9", 147.360, 17.000], ["M9", 147.360, 19.000], ["M9", 147.360, 21.000], ["M9", 147.360, 23.000], ["M9", 147.360, 25.000], ["M9", 147.360, 27.000], ["M9", 137.360, 13.000], ["M9", 137.360, 15.000], ["M9", 137.360, 17.000], ["M9", 137.360, 19.000], ["M9", 137.360, 21.000], ["M9", 137.360, 23.000], ["M9", 137.360, 25.000], ["M9", 137.360, 27.000], ["M9", 147.360, 53.000], ["M9", 147.360, 55.000], ["M9", 147.360, 57.000], ["M9", 147.360, 59.000], ["M9", 147.360, 61.000], ["M9", 147.360, 63.000], ["M9", 147.360, 65.000], ["M9", 147.360, 67.000], ["M9", 137.360, 53.000], ["M9", 137.360, 55.000], ["M9", 137.360, 57.000], ["M9", 137.360, 59.000], ["M9", 137.360, 61.000], ["M9", 137.360, 63.000], ["M9", 137.360, 65.000], ["M9", 137.360, 67.000], ["M9", 147.360, 93.000], ["M9", 147.360, 95.000], ["M9", 147.360, 97.000], ["M9", 147.360, 99.000], ["M9", 147.360, 101.000], ["M9", 147.360, 103.000], ["M9", 147.360, 105.000], ["M9", 147.360, 107.000], ["M9", 137.360, 93.000], ["M9", 137.360, 95.000], ["M9", 137.360, 97.000], ["M9", 137.360, 99.000], ["M9", 137.360, 101.000], ["M9", 137.360, 103.000], ["M9", 137.360, 105.000], ["M9", 137.360, 107.000], ["M9", 147.360, 133.000], ["M9", 147.360, 135.000], ["M9", 147.360, 137.000], ["M9", 147.360, 139.000], ["M9", 147.360, 141.000], ["M9", 147.360, 143.000], ["M9", 147.360, 145.000], ["M9", 147.360, 147.000], ["M9", 137.360, 133.000], ["M9", 137.360, 135.000], ["M9", 137.360, 137.000], ["M9", 137.360, 139.000], ["M9", 137.360, 141.000], ["M9", 137.360, 143.000], ["M9", 137.360, 145.000], ["M9", 137.360, 147.000], ["M9", 147.360, 173.000], ["M9", 147.360, 175.000], ["M9", 147.360, 177.000], ["M9", 137.360, 173.000], ["M9", 137.360, 175.000], ["M9", 137.360, 177.000], ["M9", 177.360, 13.000], ["M9", 177.360, 15.000], ["M9", 177.360, 17.000], ["M9", 177.360, 19.000], ["M9", 177.360, 21.000], ["M9", 177.360, 23.000], ["M9", 177.360, 25.000], ["M9", 177.360, 27.000], ["M9", 177.360, 53.000], ["M9", 177.360, 55.000], ["M9", 177.360, 57.000], ["M9", 177.360, 59.000], ["M9", 177.360, 61.000], ["M9", 177.360, 63.000], ["M9", 177.360, 65.000], ["M9", 177.360, 67.000], ["M9", 177.360, 93.000], ["M9", 177.360, 95.000], ["M9", 177.360, 97.000], ["M9", 177.360, 99.000], ["M9", 177.360, 101.000], ["M9", 177.360, 103.000], ["M9", 177.360, 105.000], ["M9", 177.360, 107.000], ["M9", 177.360, 133.000], ["M9", 177.360, 135.000], ["M9", 177.360, 137.000], ["M9", 177.360, 139.000], ["M9", 177.360, 141.000], ["M9", 177.360, 143.000], ["M9", 177.360, 145.000], ["M9", 177.360, 147.000], ["M9", 177.360, 173.000], ["M9", 177.360, 175.000], ["M9", 177.360, 177.000]]
sources.VSS = [["M9", 4.160, 3.000], ["M9", 4.160, 5.000], ["M9", 4.160, 7.000], ["M9", 4.160, 33.000], ["M9", 4.160, 35.000], ["M9", 4.160, 37.000], ["M9", 4.160, 39.000], ["M9", 4.160, 41.000], ["M9", 4.160, 43.000], ["M9", 4.160, 45.000], ["M9", 4.160, 47.000], ["M9", 4.160, 73.000], ["M9", 4.160, 75.000], ["M9", 4.160, 77.000], ["M9", 4.160, 79.000], ["M9", 4.160, 81.000], ["M9", 4.160, 83.000], ["M9", 4.160, 85.000], ["M9", 4.160, 87.000], ["M9", 4.160, 113.000], ["M9", 4.160, 115.000], ["M9", 4.160, 117.000], ["M9", 4.160, 119.000], ["M9", 4.160, 121.000], ["M9", 4.160, 123.000], ["M9", 4.160, 125.000], ["M9", 4.160, 127.000], ["M9", 4.160, 153.000], ["M9", 4.160, 155.000], ["M9", 4.160, 157.000], ["M9", 4.160, 159.000], ["M9", 4.160, 161.000], ["M9", 4.160, 163.000], ["M9", 4.160, 165.000], ["M9", 4.160, 167.000], ["M9", 44.160, 3.000], ["M9", 44.160, 5.000], ["M9", 44.160, 7.000], ["M9", 34.160, 3.000], ["M9", 34.160, 5.000], ["M9", 34.160, 7.000], ["M9", 44.160, 33.000], ["M9", 44.160, 35.000], ["M9", 44.160, 37.000], ["M9", 44.160, 39.000], ["M9", 44.160, 41.000], ["M9", 44.160, 43.000], ["M9", 44.160, 45.000], ["M9", 44.160, 47.000], ["M9", 34.160, 33.000], ["M9", 34.160, 35.000], ["M9", 34.160, 37.000], ["M9", 34.160, 39.000], ["M9", 34.160, 41.000], ["M9", 34.160, 43.000], ["M9", 34.160, 45.000], ["M9", 34.160, 47.000], ["M9", 44.160, 73.000], ["M9", 44.160, 75.000], ["M9", 44.160, 77.000], ["M9", 44.160, 79.000], ["M9", 44.160, 81.000], ["M9", 44.160, 83.000], ["M9", 44.160, 85.000], ["M9", 44.160, 87.000], ["M9", 34.160, 73.000], ["M9", 34.160, 75.000], ["M9", 34.160, 77.000], ["M9", 34.160, 79.000], ["M9", 34.160, 81.000], ["M9", 34.160, 83.000], ["M9", 34.160, 85.000], ["M9", 34.160, 87.000], ["M9", 44.160, 113.000], ["M9", 44.160, 115.000], ["M9", 44.160, 117.000], ["M9", 44.160, 119.000], ["M9", 44.160, 121.000], ["M9", 44.160, 123.000], ["M9", 44.160, 125.000], ["M9", 44.160, 127.000], ["M9", 34.160, 113.000], ["M9", 34.160, 115.000], ["M9", 34.160, 117.000], ["M9", 34.160, 119.000], ["M9", 34.160, 121.000], ["M9", 34.160, 123.000], ["M9", 34.160, 125.000], ["M9", 34.160, 127.000], ["M9", 44.160, 153.000], ["M9", 44.160, 155.000], ["M9", 44.160, 157.000], ["M9", 44.160, 159.000], ["M9", 44.160, 161.000], ["M9", 44.160, 163.000], ["M9", 44.160, 165.000], ["M9", 44.160, 167.000], ["M9", 34.160, 153.000], ["M9", 34.160, 155.000], ["M9", 34.160, 157.000], ["M9", 34.160, 159.000], ["M9", 34.160, 161.000], ["M9", 34.160, 163.000], ["M9", 34.160, 165.000], ["M9", 34.160, 167.000], ["M9", 84.160, 3.000], ["M9", 84.160, 5.000], ["M9", 84.160, 7.000], ["M9", 74.160, 3.000], ["M9", 74.160, 5.000], ["M9", 74.160, 7.000], ["M9", 84.160, 33.000], ["M9", 84.160, 35.000], ["M9", 84.160, 37.000], ["M9", 84.160, 39.000], ["M9", 84.160, 41.000], ["M9", 84.160, 43.000], ["M9", 84.160, 45.000], ["M9", 84.160, 47.000], ["M9", 74.160, 33.000], ["M9", 74.160, 35.000], ["M9", 74.160, 37.000], ["M9", 74.160, 39.000], ["M9", 74.160, 41.000], ["M9", 74.160, 43.000], ["M9", 74.160, 45.000], ["M9", 74.160, 47.000], ["M9", 84.160, 73.000], ["M9", 84.160, 75.000], ["M9", 84.160, 77.000], ["M9", 84.160, 79.000], ["M9", 84.160, 81.000], ["M9", 84.160, 83.000], ["M9", 84.160, 85.000], ["M9", 84.160, 87.000], ["M9", 74.160, 73.000], ["M9", 74.160, 75.000], ["M9", 74.160, 77.000], ["M9", 74.160, 79.000], ["M9", 74.160, 81.000], ["M9", 74.160, 83.000], ["M9", 74.160, 85.000], ["M9", 74.160, 87.000], ["M9", 84.160, 113.000], ["M9", 84.160, 115.000], ["M9", 84.160, 117.000], ["M9", 84.160, 119.000], ["M9", 84.160, 121.000], ["M9", 84.160, 123.000], ["M9", 84.160, 125.000], ["M9", 84.160, 127.000], ["M9", 74.160, 113.000], ["M9", 74.160, 115.000], ["M9", 74.160, 117.000], ["M9", 74.160, 119.000], ["M9", 74.160, 121.000], ["M9", 74.160, 123.000], ["M9", 74.160, 125.000], ["M9", 74.160, 127.000], ["M9", 84.160, 153.000], ["M9", 84.160, 155.000], ["M9", 84.160, 157.000], ["M9", 84.160, 159.000], ["M9", 84.160, 161.000], ["M9", 84.160, 163.000], ["M9", 84.160, 165.000], ["M9", 84.160, 167.000], ["M9", 74.160, 153.000], ["M9", 74.160, 155.000], ["M9", 74.160, 157.000], ["M9", 74.160, 159.000], ["M9", 74.160, 161.000], ["M9", 74.160, 163.000], ["M9", 74.160, 165.000], ["M9", 74.160, 167.000], ["M9", 124.160, 3.000], ["M9", 124.160, 5.000], ["M9", 124.160, 7.000], ["M9", 114.160, 3.000], ["M9", 114.160, 5.000], ["M9", 114.160, 7.000], ["M9", 124.160, 33.000], ["M9", 124.160, 35.000], ["M9", 124.160, 37.000], ["M9", 124.160, 39.000], ["M9", 124.160, 41.000], ["M9", 124.160, 43.000], ["M9", 124.160, 45.000], ["M9", 124.160, 47.000], ["M9", 114.160, 33.000], ["M9", 114.160, 35.000], ["M9", 114.160, 37.000], ["M9", 114.160, 39.000], ["M9", 114.160, 41.000], ["M9", 114.160, 43.000], ["M9", 114.160, 45.000], ["M9", 114.160, 47.000], ["M9", 124.160, 73.000], ["M9", 124.160, 75.000], ["M9", 124.160, 77.000], ["M9", 124.160, 79.000], ["M9", 124.160, 81.000], ["M9", 124.160, 83.000], ["M9", 124.160, 85.000], ["M9", 124.160, 87.000], ["M9", 114.160, 73.000], ["M9", 114.160, 75.000], ["M9", 114.160, 77.000], ["M9", 114.160, 79.000], ["M9", 114.160, 81.000], ["M9", 114.160, 83.000], ["M9", 114.160, 85.000], ["M9", 114.160, 87.000], ["M9", 124.160, 113.000], ["M9", 124.160, 115.000], ["M9", 124.160, 117.000], ["M9", 124.160, 119.000], ["M9", 124.160, 121.000], ["M9", 124.160, 123.000], ["M9", 124.160, 125.000], ["M9", 124.160, 127.000], ["M9", 114.160, 113.000], ["M9", 114.160, 115.000], ["M9", 114.160, 117.000], ["M9", 114.160, 119.000], ["M9", 114.160, 121.000], ["M9", 114.160, 123.000], ["M9", 114.160, 125.000], ["M9", 114.160, 127.000], ["M9", 124.160, 153.000], ["M9", 124.160, 155.000], ["M9", 124.160, 157.000], ["M9", 124.160, 159.000], ["M9", 124.160, 161.000], ["M9", 124.160, 163.000], ["M9", 124.160, 165.000], ["M9", 124.160, 167.000], ["M9", 114.160, 153.000], ["M9", 114.160, 155.000], ["M9", 114.160, 157.000], ["M9", 114.160, 159.000], ["M9", 114.160, 161.000], ["M9", 114.160, 163.000], ["M9", 114.160, 165.000], ["M9", 114.160, 167.000], ["M9", 164.160, 3.000], ["M9", 164.160, 5.000], ["M9", 164.160, 7.000], ["M9", 154.160, 3.000], ["M9", 154.160, 5.000], ["M9", 154.160, 7.000], ["M9", 164.160, 33.000], ["M9", 164.160, 35.000], ["M9", 164.160, 37.000], ["M9", 164.160, 39.000], ["M9", 164.160, 41.000], ["M9", 164.160, 43.000], ["M9", 164.160, 45.000], ["M9", 164.160, 47.000], ["M9", 154.160, 33.000], ["M9", 154.160, 35.000], ["M9", 154.160, 37.000], ["M9", 154.160, 39.000], ["M9", 154.160, 41.000], ["M9", 154.160, 43.000], ["M9", 154.160, 45.000], ["M9", 154.160, 47.000], ["M9", 164.160, 73.000], ["M9", 164.160, 75.000], ["M9", 164.160, 77.000], ["M9", 164.160, 79.000], ["M9", 164.160, 81.000], ["M9", 164.160, 83.000], ["M9", 164.160, 85.000], ["M9", 164.160, 87.000], ["M9", 154.160, 73.000], ["M9", 154.160, 75.000], ["M9", 154.160, 77.000], ["M9", 154.160, 79.000], ["M9", 154.160, 81.000], ["M9", 154.160, 83.000], ["M9", 154.160, 85.000], ["M9", 154.160, 87.000], ["M9", 164.160, 113.000], ["M9", 164.160, 115.000], ["M9", 164.160, 117.000], ["M9", 164.160, 119.000], ["M9", 164.160, 121.000], ["M9", 164.160, 123.000], ["M9", 164.160, 125.000], ["M9", 164.160, 127.000], ["M9", 154.160, 113.000], ["M9", 154.160, 115.000], ["M9", 154.160, 117.000], ["M9", 154.160, 119.000], ["M9", 154.160, 121.000], ["M9", 154.160, 123.000], ["M9", 154.160, 125.000], ["M9", 154.160, 127.000], ["M9", 164.160, 153.000], ["M9", 164.160, 155.000], ["M9", 164.160, 157.000], ["M9", 164.160, 159.000], ["M9", 164.160, 161.000], ["M9", 164.160, 163.000], ["M9", 164.160, 165.000], ["M9", 164.160, 167.000], ["M9", 154.160, 153.000], ["M9", 154.160, 155.000], ["M9", 154.160, 157.000], ["M9", 154.160, 159.000], ["M9", 154.160, 161.000], ["M9", 154.160, 163.000], ["M9", 154.160, 165.000], ["M9", 154.160, 167.000]]
