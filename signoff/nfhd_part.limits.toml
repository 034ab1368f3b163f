# Narbonne-FHD partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[power]
macro_mw = { fakeram_256x64 = 3.0 }

# Partition outline fixed at RTL freeze: 53% starting utilization at about 5:3
# (core 175.824 x 104.76 um, die 177.984 x 106.92 um)
[[goal]]
figure = "die_area_um2"
min = 19029
max = 19031
