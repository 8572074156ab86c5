# hase_lane partition, compact derivative: the specification's limits at 60% starting utilization
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 2.5
macro_mw.fakeregfile_128x64 = 3.0

[timing]
max_delay_ns = 0.8462

[[timing.clock]]
name = "clk_line"
modes = ["func"]
period_ns = 0.8462
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 0.9035
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Outline of the compact derivative: 60% starting utilization, about 101.7 x 65.9 um
[[goal]]
figure = "die_area_um2"
max = 6700
