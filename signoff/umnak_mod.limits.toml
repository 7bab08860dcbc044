kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_128x64 = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.0272]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.8084
uncertainty_ns = [0.008, 0.0543]

[[timing.clock]]
name = "dac_clk*"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.008, 0.2442]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.994]
output_ns = [0.0, 0.994]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 3.66]
against = "pin"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_sample_cycles"
max = 9.0

[[goal]]
figure = "bench_max_transform_cycles"
max = 9864

# Outline frozen with the RTL: two lane rows and three 12 um channels high,
# 2:1, 681.072 x 340.536 um.
[[goal]]
figure = "die_area_um2"
max = 231930
