# Top-level limits
kind = "block"
kit = "asap7"
cells = 54000                        # ceiling: twice the 27,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.2                    # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"                     # the top routes signals up to M7
top_supply_layer = "M9"              # M8 and M9 carry power

[timing]
max_delay_ns = 0.689                 # bound on core/fabric crossings and asynchronous resets

# Clocks: functional periods, then scan shift for every clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.689                    # 1.45 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.0                      # 1.0 GHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.020]

# Ports: clock drivers, fabric port and sequencer budgets, then everything else
[[timing.port]]
name = ["core_clk", "fabric_clk"]
driver = "BUFx8_ASAP7_75t_L"         # chip clock spine buffer

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.450]              # fabric port, on fabric_clk
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 0.345]              # chip sequencer, on core_clk, each way
output_ns = [0.0, 0.345]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.345]              # any other port is held to the sequencer's budget
output_ns = [0.0, 0.345]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]                # tester budget at 100 MHz: 40% of the period each way
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput: one smeared link per 120 cycles per partition at four multipliers, 240 at two
[[goal]]
figure = "link_multiplier_cycles"
value = "bench_cycles_per_link * bench_multipliers"
max = 480

# Outline at RTL freeze: six partitions at their outline goal, two rows about 3:2 with the spine and channels
[[goal]]
figure = "die_area_um2"
max = 315000
