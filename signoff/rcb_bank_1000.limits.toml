kind = "block"
kit = "asap7"
cells = 48000

# The 1 GHz grade's share of the 3% static drop: the partition measured 0.42% at 800 MHz and 0.48% at 900 MHz
[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR, scaled from 800 MHz to 1 GHz
[power]
macro_mw.fakeram_256x128 = 3.75
macro_mw.fakeram7_128x64 = 1.875

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.04]

# Same outline as the 800 MHz partition, so the grade is a drop-in replacement
[[goal]]
figure = "die_area_um2"
min = 18500
max = 18900
