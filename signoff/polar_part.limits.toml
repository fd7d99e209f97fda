kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "bench_max_frame_cycles"
max = 8000

# Outline at RTL freeze: near square at 54% utilization of the placed
# standard cells and macros (about 9,620 um2 after routing), on the
# partition's 1.08 um grid with its 1.08 um margin.
[[goal]]
figure = "die_area_um2"
min = 17700
max = 18600
