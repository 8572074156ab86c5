# hase_lane partition, speed grade: the specification's limits with both functional clocks 15% faster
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
max_delay_ns = 0.7358

[[timing.clock]]
name = "clk_line"
modes = ["func"]
period_ns = 0.7358
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 0.7856
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Outline of release 1.4, kept by the speed grade: 106.164 x 72.090 um die, 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 7654
