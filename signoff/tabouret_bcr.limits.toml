# tabouret_bcr: the specification's limits for the flat block

kind = "block"
kit = "ihp-sg13g2"
cells = 210000

[limits]
# 2% static drop at 1.25 times the heavier workload is 1.6% at the workload's own power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk_core"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "hclk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# west edge: transition input and trigger flags
[[timing.port]]
name = ["tr_*", "trig_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 2.7]

# east edge: record output
[[timing.port]]
name = ["rec_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# south edge: AHB-Lite
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["func", "bist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

# south edge: TAP
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 20.0]

# drivers and loads
[[timing.port]]
name = ["clk_core", "hclk", "tck"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 30.0

# sustained full-rate search: records accepted per thousand core cycles, lowest lane
[[goal]]
figure = "bench_accept_permille"
min = 1000

# outline frozen with the RTL: core 3,953.76 x 1,976.94 um at 62% utilization, die 3,973.92 x 2,044.98 um
[[goal]]
figure = "die_area_um2"
min = 8126000
max = 8127000
