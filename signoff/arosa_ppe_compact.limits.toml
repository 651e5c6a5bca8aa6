kind = "block"
kit = "asap7"
cells = 164000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram_256x128 = 2.5 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.78125
uncertainty_ns = [0.008, 0.023]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.023]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.023]

[[timing.port]]
name = "sb_in_*"
modes = ["func"]
input_ns = [0.0, 0.312]
output_ns = [0.0, 0.312]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "sb_out_*"
modes = ["func"]
input_ns = [0.0, 0.312]
output_ns = [0.0, 0.312]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pk_*"
modes = ["func"]
input_ns = [0.0, 0.508]
output_ns = [0.0, 0.508]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12.0

[[timing.port]]
name = "cfg_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_out_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "subband_overrun_cycles"
value = "bench_subband_cycles - (24576 / bench_lanes + 5400)"
max = 0

# Compact derivative: the same function on at most 85% of the block's die (47,536.8 um2)
[[goal]]
figure = "die_area_um2"
max = 40406.3
