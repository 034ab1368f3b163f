# Narbonne-FHD top: the specification's limits
kind = "block"
kit = "asap7"
cells = 33000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["mac_clk"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["rx*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["eq_ready"]
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = ["eq_*"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 2.6

[power]
macro_mw = { fakeram7_256x256 = 9.0 }
