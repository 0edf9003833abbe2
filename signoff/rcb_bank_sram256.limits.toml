kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# The specification gives no figure for the 256x256 sum memory. We take two 256x128 (3.0 mW each),
# the same power per bit, above the 5.0 mW that its 256x64 and 256x128 figures give when extended
# along the word width, so that the drop is not understated.
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram7_128x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.04]

# Outline at the partition utilization of 52%, from the frozen RTL's synthesis
[[goal]]
figure = "die_area_um2"
min = 18500
max = 18900
