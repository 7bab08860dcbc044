kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_256x32 = 1.0
macro_mw.fakeram7_128x64 = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.0272]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[goal]]
figure = "bench_sample_cycles"
max = 9.0

[[goal]]
figure = "bench_max_transform_cycles"
max = 9864

# Outline frozen with the RTL: 52% utilization at the projected routed area,
# 119.340 x 152.280 um.
[[goal]]
figure = "die_area_um2"
max = 18173.1
