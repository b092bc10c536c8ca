kind = "block"
kit = "asap7"
cells = 114000                 # twice the estimated 57,000 at four banks, a ceiling for synthesis settings

[limits]
ir_drop_pct = 2                # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 for power

[power]
macro_mw.fakeram7_256x34 = 2.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram_256x64 = 2.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# PORTS
[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "seg_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_sustained_commits_per_kcycle"
min = 1200

[[goal]]
figure = "bench_uncontended_latency_cycles"
max = 8

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 0.9091
max = 1.1

# Outline frozen at the derivative's RTL freeze: die 180.9 um square, core sized at 57% starting utilization
[[goal]]
figure = "die_area_um2"
min = 32720
max = 32730
