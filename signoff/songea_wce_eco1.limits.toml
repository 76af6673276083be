kind = "block"
kit = "asap7"
cells = 24000

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = "clk"
modes = ["func", "pdoff"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "pdoff"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "in_*"
modes = ["func", "pdoff"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "out_*"
modes = ["func", "pdoff"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_in_*"
modes = ["func", "pdoff"]
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["func", "pdoff"]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0

[[goal]]
figure = "bench_throughput_mbps"
min = 5400

[[goal]]
figure = "bench_track_cycles"
max = 320

[[goal]]
figure = "die_area_um2"
max = 121200
