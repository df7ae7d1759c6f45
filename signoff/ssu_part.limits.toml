# Partition limits
kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 0.8                    # the partition's share of the 3% static drop per rail

[routing]
top_layer = "M6"                     # partitions route M1 to M6
top_supply_layer = "M6"              # M7 is the top's signal layer, M8 and M9 its power

[power]
macro_mw = { fakeram_256x128 = 1.6, fakeram_256x64 = 1.0, fakeram7_64x256 = 1.4 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.689                    # 1.45 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

# Outline at RTL freeze: the 11 SRAMs and the routed cell area at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 42000
