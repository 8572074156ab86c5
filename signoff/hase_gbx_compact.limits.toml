# hase_gbx top level, compact derivative: the specification's limits at 60% starting utilization
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 2.5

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
name = "clk_axi"
modes = ["func"]
period_ns = 1.6924
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "host_data_*"
modes = ["func"]
input_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "line_data_*"
modes = ["func"]
output_ns = [0.0, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.93]
output_ns = [0.0, 0.93]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_host_words_per_frame"
min = 340
max = 340

# Outline of the compact derivative with the four partitions: 60% starting utilization
[[goal]]
figure = "die_area_um2"
max = 44300
