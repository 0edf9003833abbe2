kind = "block"
kit = "asap7"
cells = 32000

# The 1 GHz grade's share of the 3% static drop: the top measured 1.70% at 800 MHz and 1.90% at 900 MHz
[limits]
ir_drop_pct = 2.3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR, scaled from 800 MHz to 1 GHz
[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_2048x39 = 5.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.01, 0.075]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.075]

[[timing.port]]
name = "rc_*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ldpc_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_positions_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_drain_latency_max_cycles"
max = 10

[[goal]]
figure = "drain_latency_spread_cycles"
value = "bench_max_drain_latency_max_cycles - bench_min_drain_latency_min_cycles"
max = 0

# Same outline as the 800 MHz top, so the grade is a drop-in replacement
[[goal]]
figure = "die_area_um2"
max = 103000
