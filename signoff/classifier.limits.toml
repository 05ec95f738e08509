# Header-rule stage top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000                  # twice the planned 18,000 of the top's own cells, as a ceiling on synthesis

[limits]
ir_drop_pct = 2.4              # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_2048x39 = 10.0, fakeregfile_64x64 = 6.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941              # 1.0625 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0               # APB at 100 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_cycles_per_packet"
max = 4.0                      # sustained: 16 crossproducts a packet, 1% false positives

[[goal]]
figure = "bench_peak_cycles_per_packet"
max = 2.0

[[goal]]
figure = "die_area_um2"
max = 241400                   # outline at RTL freeze, 982.476 x 245.700 um: the 4:1 strip of two partition rows and the spine
