# Bloom-filter bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                  # twice the planned 22,000, as a ceiling on synthesis

[limits]
ir_drop_pct = 0.6              # the partition's share of the 3% static drop per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 5.0, fakeram_256x128 = 8.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941              # 1.0625 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "die_area_um2"
max = 10370                    # outline at RTL freeze, 93.852 x 110.430 um: 52% utilization of the area left by the SRAMs
